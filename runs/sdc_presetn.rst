Constraints: presetn on the APB budget
=======================================

Run
---

Synthesis (``make flow-synth``) with the full control unit and a placeholder
realigner from a scratch folder, timed by the flow's constraints (FULL, with a
10% late derate on cells).

What failed
-----------

presetn was first constrained as an APB input, 2.0 ns after pclk. It also
forms the power-on reset with rst_n, which sets the reset synchronizers of the
core clock asynchronously. That path crossed from pclk to clk_a and fell under
the crossing bound of 833 ps, which the 2.0 ns of input delay alone exceeds.
Synthesis reported a worst slack of -1278.7 ps and a total negative slack of
-17,146 ps, with the latest path from presetn to the set pin of
``u_control.u_core_reset.reset``, and aimed its logic at that path, so clk_b
was reported missed by 668 ps as well.

Fix
---

presetn is now an asynchronous input like rst_n: an input delay of 0 on the
core clock, a bound of one core period from the port and no hold check. The
limits give presetn no budget in FULL and LOW, and in SHIFT the bound takes
the place of the 4 ns budget, which sign-off accepts for a port that a
set_max_delay covers.

============================== ================= ===================
Figure                         Before            After
============================== ================= ===================
worst slack at synthesis       -1278.7 ps        -88.7 ps (full RTL)
clocks reported as missed      clk_a, clk_b      clk_a only
============================== ================= ===================

The remaining miss at synthesis rests on the extra 10% late derate of the
flow's constraints. Placement with the sign-off derates meets FULL, as the
record of the first placement of the full RTL shows.
