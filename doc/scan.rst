Scan chains
===========

Every flop of Heliotrope-SCE except the clock-root control flops and the reset
synchronizers is a kit scan flop (SDFHx1_ASAP7_75t_R and its larger sizes),
and these flops form 16 chains between ``scan_in[i]`` and ``scan_out[i]``. The
flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement, by the stitch script
of the layout flow. The chains shift on ``scan_clk`` in SHIFT mode
(``scan_mode`` and ``scan_en`` high), in which the clock root passes
``scan_clk`` to both the core tree and the APB tree.

Shift operation
---------------

The kit's scan flop has an inverted output only, so each flop takes its shift
input from the inverted output of the flop before it. The data is therefore
inverted at every stage. A bit applied at ``scan_in[i]`` before the rising
edge ``k`` of ``scan_clk`` appears at ``scan_out[i]`` after edge
``k + L - 1``, where ``L`` is the length of chain ``i``, and it is inverted
when ``L`` is odd. After edge ``k`` the flop at position ``p`` of a chain
(position 0 next to ``scan_in``) holds in its true state the bit applied
before edge ``k - p``, inverted when ``p`` is odd. A test pattern for the chain
is loaded with these inversions taken into account.

``scan_en`` reaches the shift enable of every scan flop through a buffer tree
without inversion, and it is also the test enable of every data clock gate, so
gated registers shift as well. ``scan_in`` and ``scan_out`` carry chain data
only in SHIFT. The last flop of each chain reaches ``scan_out`` through an AND
with ``scan_mode`` and a port buffer, both placed at the west edge, so
``scan_out`` is low outside scan mode and FULL and LOW have no path to it.

Chains
------

Chain 0 holds the APB domain, the flops clocked from the APB clock root (the
APB registers and their synchronizers), so no chain crosses from the core tree
to the APB tree. Chains 1 to 15 hold the core domain and are numbered from west
to east. The core flops are divided along the strip into 15 regions of equal
flop count. Within a region the flops of each clock gate stay together,
because each gate drives a subtree of its own and a shift hop between two
subtrees meets tens of ps of skew, which costs hold buffers. The gates' groups
in the lower half of the region run east and those in the upper half back
west, each column by column, so that both ends of the chain lie at the west
side of the region, nearest the scan ports on the west edge of the block.

A synchronizer's first stage is always followed in its chain by its own second
stage, so that it drives that stage alone, and no chain starts or ends on a
synchronizer stage or on a flop that drives an output port. The first and
last flops of each chain become port registers of ``scan_in`` and
``scan_out``.

The chains of the layout of release 1.6 are listed below, 11,665 scan flops in
all. The wire figure is the sum of the Manhattan distances between
consecutive flops and to both ports, 53,829 um in all. On the layout on which
the order by clock gate was introduced, keeping each gate's flops together
doubled the wire against the order by location alone and took about 4,400
hold buffers off the shift hops (run record "Hold buffers by cause: scan
order by clock gate").

===== ============= ====== ============= ==================== ===========
Chain Clock root    Length scan_out      Region (x, um)       Wire (um)
===== ============= ====== ============= ==================== ===========
0     APB           58     not inverted  83.0 to 145.6        391
1     core          774    not inverted  12.4 to 37.4         1,361
2     core          774    not inverted  37.4 to 58.9         2,746
3     core          773    inverted      59.0 to 79.2         2,471
4     core          774    not inverted  79.2 to 110.1        3,193
5     core          774    not inverted  109.0 to 148.9       4,191
6     core          774    not inverted  149.0 to 182.1       3,439
7     core          774    not inverted  182.2 to 221.1       3,278
8     core          773    inverted      221.1 to 259.0       5,444
9     core          774    not inverted  259.1 to 268.6       3,675
10    core          774    not inverted  268.6 to 276.7       3,028
11    core          774    not inverted  276.7 to 284.2       3,479
12    core          774    not inverted  284.2 to 315.9       3,886
13    core          773    inverted      316.4 to 390.3       5,190
14    core          774    not inverted  390.4 to 435.3       4,512
15    core          774    not inverted  435.3 to 477.1       3,545
===== ============= ====== ============= ==================== ===========

The specification allows 800 flops in a chain, and the longest holds 774.

Flops outside the chains
------------------------

The stitch report lists 63 flops outside the chains: the 48 spare flops and
the 15 flops below, which keep their plain kit cells.

=========================================== =============================================
Flops                                       Reason
=========================================== =============================================
``u_control.u_clock_root.u_sync_a`` (2)     enable synchronizer of the ``clk_a`` gate,
                                            clocked by ``clk_a`` ahead of the root
``u_control.u_clock_root.u_sync_b`` (2)     enable synchronizer of the ``clk_b`` gate,
                                            clocked by ``clk_b``, asynchronous reset
``u_control.u_clock_root.u_b_por`` (2)      power-on reset synchronizer of the
                                            ``clk_b`` side, asynchronous reset
``u_control.u_clock_root.u_select_por`` (2) power-on reset synchronizer of the clock
                                            selection, asynchronous reset
``u_control.u_clock_root.select_low`` (1)   clock selection, asynchronous reset
``u_control.u_core_reset`` (2)              core reset synchronizer, asynchronous reset
``u_control.u_core_por`` (2)                core power-on reset synchronizer,
                                            asynchronous reset
``u_control.u_apb_por`` (2)                 APB power-on reset synchronizer,
                                            asynchronous reset
=========================================== =============================================

No scan flop of the kit has a reset pin, and the enable synchronizers of the
root gates are clocked by ``clk_a`` and ``clk_b`` ahead of the root, so these
flops stay out.

The 48 spare flops (``spare_*_flop_*``, two in each cluster of spare cells)
are kit scan flops kept for a metal-only change, and none of them is in use.
They are on no chain and are not counted in the chain lengths. The ``CLK``,
``D``, ``SE`` and ``SI`` inputs of each are tied low by a tie cell of its
cluster, so it has no clock and holds no state that a test could load or
observe.

=============== ======== ===========
Unit            Clusters Spare flops
=============== ======== ===========
control         2        4
command unit    4        8
reorder buffer  6        12
realigner       6        12
packer          4        8
map update      2        4
=============== ======== ===========

The registers of the reorder buffer's port stage that follow the framing of a
map unit (``unit_tag_high``, ``port_other`` and ``beat_final_n``) are
ordinary scan flops on chain 5.

Stitch report
-------------

The stitch script writes ``scan_chains.rpt`` into the flow's report folder. It
gives the chain count, the longest chain against the limit, a table of the
chains (length, inversion, region, wire and clock root), the flops outside the
chains with their reasons, the shift enables checked, the cells removed with
the ties of ``scan_out``, the ``scan_out`` gates, and then every member, one
line each, as chain, position and instance, from ``scan_in`` to ``scan_out``.
This member list is the chain description for pattern generation and for the
shift simulation.

The script stops with an error, and writes no database, if a chain is broken
after stitching, if a flop is left unstitched, if a synchronizer first stage
drives other than one flop of its own clock, if no flop is clocked from the
APB root, or if the ``scan_out`` ports are no longer tied, which means the
database was stitched already.

Shift simulation
----------------

``make scan-shift`` simulates the stitched netlist in SHIFT. ``scan_mode`` and
``scan_en`` are high, ``clk_a``, ``clk_b`` and ``pclk`` are held low, the
resets are released, and ``scan_clk`` runs at 100 MHz from a start in which
every flop is unknown. A random bit stream enters each chain for the length of
the longest chain plus 32 cycles. Each ``scan_out`` is compared with its input
delayed by the chain's length, with the chain's inversion, from the first cycle
in which the first bit arrives. During the last 32 cycles the inverted output
of every member is also compared with the bit expected at its position in the
member list, so that a chain in another order than the report's fails as well
as a broken one. The bench also fails when the chain count differs from the
number of ``scan_in`` ports or a chain is longer than 800 flops.

The kit's RVT cell models are used as they lie in the platform. LVT and SLVT
cells get models, generated at run time, that pass their pins to the RVT cell
of the same name stem, and the macros use the project's fakeram models. The
check passes only on a last line of ``BENCH PASS``.

Results on the stitch of the first full placement:

============================================== ================================
Run                                            Result
============================================== ================================
stitched netlist                               no shift mismatch in 1,279
                                               output and 386,592 member
                                               checks; BENCH FAIL on the
                                               length limit (801 and 802)
the same, two flops' shift inputs swapped      14,253 mismatches on chain 5,
                                               BENCH FAIL
the same report, two members listed in         26 mismatches on chain 3,
swapped order                                  BENCH FAIL
============================================== ================================
