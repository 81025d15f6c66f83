Layout for 1.3 GHz on release 1.2's pins
========================================

The hand-off check of the first 1.3 GHz layout (build folder t13a, commit
1e76601) failed on the pin order:

.. code-block:: text

   handoff-check-pins: the committed pin order differs from build/flow/final.def

Of the 949 signal pins, 831 had moved, 223 of 306 on the north edge, 519 of
525 on the south edge and 89 of 118 on the west edge. Each stayed in its
region, but the floorplan placed the pins with the pin placer, which orders
them by the netlist that it is given, and the new RTL gave it a different
netlist. The faster grade must fit a chip floorplanned for release 1.2, so no
pin may move.

The floorplan (commit b1c8f2f) now gives every pin the shape that the
committed pin order files record: the centre along the edge, the layer and
the width, at the die edge, with release 1.2's depth of 0.084 um on M4 and M5
and 0.069 um on M7. It stops if a port is missing from the files or lies
outside its region. On the current netlist the floorplan reproduced all three
files byte for byte, and the LEF of the routed block came out equal to
release 1.2's (SHA-256 fe18927c...), so ``handoff/heliotrope_sce.lef`` and
the pin order files did not change.

Flow figures
------------

``make FLOW_BUILD=build/t13b release-layout`` at commit b1c8f2f took 9 min
12 s at 4 and 8 threads, from the synthesis of t13a, which the same RTL and
constraints give.

================ ========================= =========================
step             t13a (pins placed anew)   t13b (release 1.2's pins)
================ ========================= =========================
placement, FULL  +28.0 ps                  +3.2 ps
clock tree, FULL +28.8 ps                  +21.9 ps
global route     +18.2 ps                  -0.8 ps
final, FULL SS   +25.7 ps                  +36.6 ps
final, LOW SS    +293.0 ps                 +304.7 ps
final, SHIFT SS  +528.0 ps                 +524.3 ps
hold, FF         +7.3 ps                   +7.2 ps
SLVT cells       7.5%                      8.4%
================ ========================= =========================

Slack is at 769.231 ps in FULL. The fixed pins cost setup at placement,
where the input and output paths of the pins that moved most had to reach
release 1.2's positions, and the repairs behind the tree and at global route
recovered it. The -0.8 ps at global route is on placement-based parasitics
and was repaired in the same step. The routed block's worst FULL endpoints
are the realigner's guard contributions (+36.6 ps), a realigner input beat
register (+38.9 ps) and the splitter's destination LBA (+46.8 ps).

================ ========== ========== ========== =========
Clock, SS        Skew       Insertion  Port group Limit
================ ========== ========== ========== =========
t13a, routed     51.1 ps    337.1 ps   20.5 ps    80/350/30
t13b, tree       57.9 ps    344.6 ps   21.9 ps    80/350/30
t13b, routed     53.4 ps    321.3 ps   17.0 ps    80/350/30
================ ========== ========== ========== =========

The insertion delay behind the tree, on placement estimates, now reads
344.6 ps, within the limit, where t13a's read 357.6 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit 68b2999, in a shallow clone
with an empty build folder and an empty HOME, rebuilt the same layout (GDS
SHA-256 f75a4c20..., equal to t13b's) and judged it in both grades:

.. code-block:: text

   SIGNOFF PASS heliotrope_sce: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS heliotrope_sce_1300: 29 passed; not applicable: lock, frozen, antenna, levels, record

=================== =========== ============ ============ ===================
Figure              t13a, 1.3   t13b, 1.3    t13b, 1.2    Goal
=================== =========== ============ ============ ===================
FULL setup, SS      +28.4 ps    +36.7 ps     +90.0 ps     +10 ps, +40 ps
LOW setup, SS       +293.6 ps   +304.6 ps    +304.6 ps    +200 ps
SHIFT setup, SS     +528.0 ps   +524.4 ps    +588.5 ps    positive
hold, FF            +7.2 ps     +6.8 ps      +6.8 ps      +6 ps
cell area           6,887.6 um2 6,860.8 um2  6,860.8 um2  recorded
power (estimate)    181.1 mW    181.1 mW     167.5 mW     recorded
IR drop (estimate)  2.27%       2.28%        2.10%        3%
=================== =========== ============ ============ ===================

The least hold slack is now SHIFT's at FF (+6.8 ps); FULL and LOW hold at
+7.2 ps there. The lock check is not applicable in a clone without the
locked limits beside it, and ``signoff lock`` passed in the project's own
checkout.
