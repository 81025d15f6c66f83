Output ports: the reference pin of the port budgets
===================================================

The flow's final timing read setup at the output ports up to 27 ps below
sign-off in FULL and LOW and up to 46 ps below it in SHIFT, with sign-off's
parasitics too (``correlation_01``). This record traces the term, changes
how the flow's timing sessions read the output delays, and compares both
readings with sign-off on the same routed block.

Run
---

The flow was built to the routed block with ``make flow-layout``, and
sign-off's timing ran on it with ``signoff run signoff/heliotrope_sce.toml
--only slack --out build/signoff/porttrace`` (PASS, 72 of 72 items, worst
setup +49.2 ps and hold +12.0 ps). After the change the flow was rebuilt from
the floorplan and sign-off's timing ran again (``porttrace_after``, the same
figures). Each output port's worst setup and hold path was timed in a session
that reads the final block as ``flow/final_timing.tcl`` does, every mode at SS
and FF on the flow's own extraction (the session's script was not kept),
before the change on the first block and after it on the rebuilt one. Each was
compared with the slack that sign-off lists for that port in
``timing/MODE/CORNER/sta.tsv`` of its own run. The full paths of sign-off come
from a session of one mode and corner on sign-off's DEF, parasitics and SDC,
which gives sign-off's slack to the femtosecond.

Cause
-----

Every term of the path agrees but the capture side. The port budgets count
from the clock arrival at a reference pin, the register clock pin nearest the
mean arrival. Sign-off's timer takes that pin's arrival on the data's own
side, the late arrival for setup and the early one for hold, and gives no
reconvergence credit. The flow's timer reads the reference pin like the clock
pin of a capturing register, with the early arrival for setup and the late
one for hold, and credits the tree that the pin shares with the launching
register. The early and late arrivals of a pin in the tree stand about 42 ps
apart at SS in FULL, and the credit gives back only the shared part, so the
flow read every output port low, in setup and in hold alike. Input delays
read alike in both (seen on ``rret_tag[0]``), because both timers take a
launching reference on the data's side.

``mupd_valid`` in FULL at SS, launched by ``u_control.u_core_reset.reset``,
with both reference pins in ``u_realigner.u_context_queue.g_entry[0]``:

========================================= ======================= =======================
Term                                      Flow, before            Sign-off
========================================= ======================= =======================
clock arrival at the launching register   295.06 ps               295.13 ps
data path to the port                     338.75 ps               338.87 ps
output load, port driver                  5 fF, BUFx3             5 fF, BUFx3
output delay                              375.00 ps               375.00 ps
reference pin                             ``stored[136]/CLK``     ``stored[13]/CLK``
arrival at the reference pin              250.23 ps, early        291.59 ps, late
derate on that arrival                    0.95                    1.05
reconvergence credit                      +24.86 ps               0
uncertainty                               25 ps                   25 ps
slack                                     +74.61 ps               +90.93 ps
========================================= ======================= =======================

``scan_out[10]`` in SHIFT at SS, launched by
``u_reorder.pair[3].u_pair.read_data[6]``:

.. code-block:: text

   flow     10437.7920 ^ u_realigner.u_context_queue.g_entry[0].stored[88]$_DFF_P_/CLK
             -300.0000 10137.7920   clock uncertainty
               38.8689 10176.6609   clock reconvergence pessimism
            -4000.0000  6176.6609   output external delay
                        4954.0059   slack (MET)

   sign-off 10504.5225 ^ u_command.u_splitter.entry[103]$_DFFE_PP_/CLK
             -300.0000 10204.5225   clock uncertainty
                0.0000 10204.5225   clock reconvergence pessimism
            -4000.0000  6204.5225   output external delay
                        4981.6738   slack (MET)

The scan clock's tree is longer in SHIFT, so the gap between early and late
arrival, and the error, is larger there.

Change
------

``read_routed`` in ``flow/setup.tcl``, which the final timing, the hold ECO
and ``make correlate`` use, now gives each scene a mode of its own and reads
the constraints a second time per scene through ``read_sdc_at_scene``. There,
an output delay with a reference pin is set against the clock edge instead,
less the pin's late latency in that scene for ``-max`` and its early latency
for ``-min``. That is sign-off's reading, and a capture at the port on the
ideal clock edge has no reconvergence credit. The latency differs by corner,
hence a mode for each scene. The reference session of ``make correlate`` (one
mode and corner) reads its constraints the same way. A reference pin on a
falling clock edge, a delay without a named clock, or a pin that the clock
does not reach stops the session with an error, and each of the three was
seen to fail once on such an input.

The reference pin itself is still the one that ``at_mean_arrival`` picks in
the flow's session, nearest the mean at both corners, where sign-off picks the
one nearest the mean at its single corner. That leaves up to 1.5 ps.

Results
-------

The same paths, flow before and after the change against sign-off:

======================== ======== ========== ========== ==========
Port                     Check    Before     After      Sign-off
======================== ======== ========== ========== ==========
``mupd_valid``           FULL SS  +74.6 ps   +91.0 ps   +90.9 ps
``rreq_data[46]``        FULL SS  +81.1 ps   +97.5 ps   +97.5 ps
``rreq_data[18]``        FULL SS  +144.6 ps  +160.9 ps  +160.9 ps
``cmd_ready``            FULL SS  +93.9 ps   +110.3 ps  +110.4 ps
``prog_data[6]``         FULL SS  +118.7 ps  +145.4 ps  +145.5 ps
``apb_prdata[1]``        FULL SS  +2580.6 ps +2584.6 ps +2584.5 ps
``mupd_valid``           LOW SS   +286.3 ps  +306.4 ps  +307.4 ps
``scan_out[10]``         SHIFT SS +4954.0 ps +4980.7 ps +4981.7 ps
``prog_data[118]`` hold  FULL SS  +95.6 ps   +122.2 ps  +122.5 ps
``prog_data[74]`` hold   FULL FF  +41.3 ps   +58.2 ps   +59.0 ps
======================== ======== ========== ========== ==========

Flow minus sign-off over every output port that sign-off lists (451 in FULL
and LOW, 467 in SHIFT), lowest and highest, in ps:

============== ================= =================
Scene          Before            After
============== ================= =================
FULL SS setup  -26.93 / -0.05    -0.27 / +0.10
FULL SS hold   -27.06 / +0.16    -0.45 / +0.16
FULL FF setup  -17.82 / +0.04    -0.97 / +0.10
FULL FF hold   -17.77 / +0.00    -0.92 / +0.08
LOW SS setup   -26.48 / -0.05    -1.31 / +0.03
LOW SS hold    -26.64 / +0.16    -1.52 / +0.16
LOW FF setup   -17.26 / +0.04    -1.15 / +0.10
LOW FF hold    -16.92 / +0.00    -0.81 / +0.08
SHIFT SS setup -46.43 / -17.46   -1.46 / -0.90
SHIFT SS hold  -46.59 / -17.74   -1.48 / -1.11
SHIFT FF setup -29.20 / -10.60   -0.69 / -0.40
SHIFT FF hold  -29.21 / -10.48   -0.56 / -0.33
============== ================= =================

``make correlate SIGNOFF_RUN=build/signoff/porttrace_after`` then ran on the
rebuilt block. Its column "reference to sign-off", the largest distance of the
single-scene reading from sign-off's slack over the 20 worst paths of each
scene, is 1.60 ps for setup in SHIFT at SS and 0.77 ps at FF, where
``correlation_01`` had 27.59 and 18.11 ps on an earlier layout. The 1.60 ps
come from the four significant digits of paths over 1 ns. FULL and LOW at SS
show 5.91 and 6.71 ps, each from one input-port path with one slower cell in
the flow, the term described under "Not checked".

The block's worst slacks in the final report do not move, because no output
port is the worst endpoint of any scene: FULL at SS stays at +47.9 ps on
``u_reorder.port_outstanding`` and hold at FF at +12.1 ps. The final timing
step takes 100 s in place of 37 s, and the ECO stage about a minute longer as
well, since the constraints are read once per scene and every reading measures
the mean arrival again.

Not checked
-----------

- A path under ``set_max_delay -ignore_clock_latency`` into an output port now
  counts the reference latency as budget, which sign-off ignores on such a
  path. The only such paths run from ``scan_mode`` to ``scan_out`` in SHIFT,
  read at +6368.1 ps in the flow against +5864.6 ps in sign-off
  (``scan_out[6]``). The flow is optimistic there by about 0.5 ns, on paths
  with 5.9 ns of slack.
- The hold ECO reads its output ports through the same change. Output hold had
  41 ps of slack or more at FF before it and 58 ps after, so the ECO repairs
  none of them either way. In the rebuild every stage up to the detailed route
  gave the same database as before, and the ECO added the same 229 hold
  buffers and resized the same 39 cells, at the same places. The final DEF
  differs in the wiring of one net between two of those buffers (``_14683_``,
  a jog on M5 moved by 64 nm). Whether the change or the router caused that
  was not traced.
- The flow's worst setup endpoint in FULL at SS, ``rret_tag[0]`` to
  ``u_reorder.port_outstanding`` at +47.9 ps, stands 5.5 ps below sign-off's
  +53.4 ps for that path (sign-off's worst, +49.2 ps, is another). That term
  is a cell delay, not the reference pin: the flow's timer takes the inputs of
  ``_50440_`` (AO33x2) that carry one signal as switching together and reads
  67.5 ps where sign-off reads 62.3 ps. Timed one input at a time, the flow
  reads +53.5 ps. The same holds for ``mupd_ready`` to
  ``u_packer.u_update.frame[1]`` in LOW at SS (``_38990_``, AO32x1, 6.3 ps
  slower, +290.6 ps against +297.2 ps). It errs on the safe side and was not
  changed.
- The hand-off constraints advise a tool that cannot name the reference pin to
  subtract the early arrival from a ``-max`` output delay, and explain the
  loss by the credit for the shared tree. Sign-off's reading is the late
  arrival for ``-max`` and the early one for ``-min``, without credit, so that
  form reads the outputs low by the gap between the pin's early and late
  arrival (about 42 ps at SS in FULL). The hand-off files, their generator and
  the integration notes were not changed here.
- The per-port figures come from the flow's own extraction of the final DEF,
  which equals sign-off's (``correlation_01``). TT, recovery and removal were
  not compared.
