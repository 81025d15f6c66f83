First synthesis, reorder depth and flip-flop count
==================================================

Run
---

The first synthesis of the whole RTL at full size, with all 20 macros, at the
slow corner with registers kept (``make flow-synth``), followed by unit
syntheses of the reworked units.

Cell count and reorder depth
----------------------------

===================================== ================= =================
Figure                                First synthesis   After the rework
===================================== ================= =================
synthesized cells                     33,357            30,211
registers                             14,622            12,096
cell area (without macros)            5,453 um2         5,279 um2
placed standard cells                 not placed        36,049
placed instances with taps            not placed        45,766
===================================== ================= =================

The specification plans about 50,000 placed instances. The placed design
holds 45,766 instances before the clock tree and hold repair, which the plan
estimates at about 600 tree buffers and up to 9,000 hold buffers at the macro
inputs. Eight reorder slots come nearest to that size, and eight is also the
only accepted depth that fills the twenty macros exactly (two banks of four
256x128 macros hold eight 4 KiB slots). Six slots would leave a quarter of the
reorder macros empty and lower the return rate that the slots can cover. The
depth stays at eight.

Flip-flop count
---------------

Scan is 16 chains of at most 800 flops, and only the clock-root control flops
and the reset synchronizers stay outside the chains, so the block may hold at
most about 12,800 flops. The first synthesis had 14,622. The registers that
only padded latency or held a second copy of data were removed:

=================== ====== ====== ===========================================
Unit                Before After  Removed
=================== ====== ====== ===========================================
realigner           5,557  3,747  input skid entry, one guard stage and its
                                  data delay, one output stage, the second
                                  block information set
reorder buffer      4,035  3,306  first-half line register, protection read
                                  register, output queue sized in beats (5)
                                  instead of lines (3)
packer              3,339  3,063  even-beat and line registers, one output
                                  queue entry; eight field registers added by
                                  the fix of the protection-field order
command unit        1,366  1,366  none
control             330    330    none
=================== ====== ====== ===========================================

The unit figures are unit syntheses with registers kept. The realigner's
first beat now leaves 3 cycles earlier, and the reorder buffer's release
takes 6 cycles instead of 7. The workload figure fell from 1,000 to 997 beats
per 1,000 cycles with the packer's change (bench run ``test=workload``), which
still meets the specification's 990.
