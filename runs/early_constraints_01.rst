Sign-off early run: unmatched scan exceptions and scan_clk
==========================================================

Run
---

``signoff run signoff/heliotrope_sce.toml --early`` on the DEF of a placement
with a placeholder realigner, in a scratch copy of the project with the same
configuration. It judged lock, placement (taps), constraints and exceptions in
FULL, LOW and SHIFT.

What failed
-----------

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 7 exceptions match no path in any mode: set_max_delay at
           constraints/heliotrope_sce_ports.sdc:73, set_false_path at constraints/heliotrope_sce_ports.sdc:74
   FAIL  sdc          30 of 32 items passed
           fail input_delay/FULL: scan_clk: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
           fail input_delay/LOW: scan_clk: no [[timing.port]] gives input_ns

The two exceptions bounded scan_out outside SHIFT. The RTL drives scan_out low
until the chains are stitched in the layout, so no path reaches the port yet.
scan_clk had an input delay in FULL and LOW, where it is no clock, to keep it
from the list of ports without a delay, but the limits give it no budget there.

Fix
---

Outside SHIFT, scan_out has an output delay of 0 on the core clock and no
exception. scan_clk is held at 0 by case analysis in FULL and LOW, which is
what the tester does, so it needs no delay.

Result
------

The same early run on the full RTL after global placement
(``build/flow/global_place.def`` of the run recorded as the first placement of
the full RTL, 34,565 cells):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
           note: only taps were judged, by the rows and by the 33355 of 34565 cells that lie on one
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n, scan_mode
   PASS  sdc          32 of 32 items passed
   figures: timed_endpoints=1.1908e+05 exceptions=6 excepted_endpoints=50552 max_delays_ns=12.083
   SIGNOFF PARTIAL heliotrope_sce (not signed off): 5 passed

Open
----

When the chains are stitched, scan_out will carry the last flop of each chain
in FULL and LOW. Those 16 flops then count as port registers for sign-off's
port skew window, so the stitching has to end the chains on flops near the
west edge, or the scan_out constraint outside SHIFT must change.
