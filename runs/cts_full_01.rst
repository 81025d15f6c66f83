Clock tree of the full RTL
==========================

Runs
----

``flow/cts.tcl`` on the placed block, first in a scratch build of the RTL
before the realigner's nine-entry context queue and the packer's rework
(12,050 tree sinks), then in ``make flow-layout`` on the current RTL (11,614
sinks). The tree builder ran on the clock sources of FULL and LOW, with SLVT
buffers, the root cells moved beside the clock pins at the north end of the
clock gap, the trunk's layers set to M5 and M6, and the macros' clock pins
disconnected while the tree was built. Figures are at SS with the
constraints' derates, from placement estimates, by ``scripts/clock_report.tcl``
unless the tree builder is named.

First tree: too deep
--------------------

With the builder's defaults and a skew bound of 30 ps, the tree was 10 to 14
levels deep and its latency, by the builder, 331 to 347 ps. The latest
register was clocked 364 ps after the pin (late derate included), over the
350 ps limit before any routing.

.. code-block:: text

   clk_a (in)                                  12.6
   clkbuf_0_clk_a/Y (BUFx24_ASAP7_75t_SL)      27.0   buffer on the port for the synchronizers
   u_gate_a.u_cell/GCLK (ICGx2_ASAP7_75t_SL)   14.2
   u_core_or.u_cell/Y (OR3x4_ASAP7_75t_SL)     28.6   root output at 82.4 ps
   ... three buffers ...                                unit clock gate reached at 192.8 ps
   u_realigner.u_input_gate.u_cell/GCLK        43.6   ICGx2_ASAP7_75t_R, 260 registers behind it
   ... three buffers ...                                register at 355.4 ps

Of the 12,050 sinks, 9,507 sit behind 55 clock gates of the units (16 to 521
registers each), so the gated branches set the latency. Three changes were
made:

* The unit clock gates take ICGx4_ASAP7_75t_SL in place of ICGx2_ASAP7_75t_R
  (same pins and function), before the tree is built.
* The builder's buffer on each clock port, which only served the
  synchronizers ahead of the root, is removed after the build, so the port
  drives the root gate directly.
* The skew bound is 60 ps, which the builder named as the bound that leaves
  room for routing. At 30 ps it added levels (depth 11 to 15, 1,275 buffers);
  at 60 ps the tree had 746 buffers, depth 9 to 12 and a latency of 299 to
  330 ps by the builder before the port buffer came out.

Macro clocks on the register tree
---------------------------------

Each macro's clock pin was first joined to the nearest leaf net of the
register tree. The packer's protection macro lies at the east end, where
every register is gated, and its nearest ungated leaf was 128 um away. Later
tries with the nets one level above the leaves put all nine packer macros on
one net. A fakeram clock pin is 25 fF, as much as 40 flops:

================================ ===================== =====================
Figure                           Nearest leaf          Nets above the leaves
================================ ===================== =====================
packer PI macro clock, SS late   851.7 ps              374.9 ps
hold buffers                     18,359, then the      not run
                                 repair ran out of
                                 buffers
================================ ===================== =====================

Each macro now has two buffers of its own (BUFx16f and BUFx12f, SLVT), fed
from the net one level above the nearest such net: the first stands beside
that net's driver, the second below the macro, so no tree net carries a long
branch. A macro more than 40 um from the tree starts one level higher. In
the scratch build that gave 50.1 ps of skew and 334.7 ps of insertion, with
the latest sink a register again, and the repairs after it needed 4,263 hold
buffers (FULL +26.5 ps, hold met at SS and FF).

Result on the current RTL
-------------------------

From ``make flow-layout`` (``build/flow/reports/clock_cts.rpt``,
``cts_timing.rpt``):

==================================== ================= =================
Figure                               FULL (clk_a)      LOW (clk_b)
==================================== ================= =================
skew, midpoint arrivals              32.1 ps           32.1 ps
insertion delay from the pin, late   313.3 ps          323.9 ps
port registers about their mean      11.9 ps (1,143)   11.9 ps (1,143)
setup WNS after repair, SS           +33.2 ps          +254.4 ps
hold WNS after repair, SS / FF       +20.4 / +0.6 ps   +20.4 / +0.6 ps
==================================== ================= =================

The tree has 746 buffers in the core clock and 4,342 hold buffers were
added, with a hold margin of 10 ps that the repair could not reach everywhere,
so the least hold slack at FF is +0.6 ps at this stage.

Open
----

* The trunk's rule was first double width and spacing, on 282 nets. The
  router wrote 17,922 um of it back at the plain width without the spacing
  (TAPER), because the kit's vias are as narrow as the plain wires. The rule
  is now double spacing at the plain width, which a trial route on the
  scratch build kept but for 45 um next to pins, with no violation. The
  figures above are from the run before that change; the record of the first
  route gives those after it.
* The synchronizer flops on clk_b are balanced by the builder to the core's
  latency through a chain of 13 buffers; they are crossing registers and
  need no balance.
* The clock report measures arrivals at SS only; the fast corner is seen by
  sign-off's clocks check alone.
