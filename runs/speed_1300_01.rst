Release 1.2's block at 1.3 GHz
==============================

Release 1.2's routed block was timed with the constraints of the 1.3 GHz
grade, unchanged, to find what binds before any change. Sign-off's timing
groups ran on it with ``signoff run signoff/heliotrope_sce_1300.toml --only
timing -D block=eco_metal`` at commit 83ded3f, in 11 minutes. All eight
checks passed (parasitics, electrical, slack, corners, exceptions,
constrained, clocks and sdc, the last in all three modes), so release 1.2's
block already meets 1.3 GHz at zero margin, but not the grade's +10 ps goal:

.. code-block:: text

   figures: period_ns=0.76923 setup_slack_ns=0.003984 hold_slack_ns=0.007193 timed_endpoints=1.152e+05 exceptions=7 excepted_endpoints=48088 max_delays_ns=12.019
   SIGNOFF PARTIAL heliotrope_sce_1300 (not signed off): 8 passed; not run: ...

Slack by mode and corner
------------------------

Sign-off's endpoint lists (``timing/MODE/CORNER/sta.tsv``), one worst slack
an endpoint. No endpoint fails in any mode, so the total negative slack is
0 throughout.

===== ====== ============ ================ ============ ================
mode  corner setup worst  setup below +10  hold worst   hold below +10
===== ====== ============ ================ ============ ================
FULL  SS     +4.0 ps      7                +38.6 ps     0
FULL  FF     +130.5 ps    0                +7.2 ps      144
LOW   SS     +259.4 ps    0                +38.6 ps     0
LOW   FF     +431.5 ps    0                +7.2 ps      144
SHIFT SS     +574.9 ps    0                +21.2 ps     0
SHIFT FF     +678.0 ps    0                +7.2 ps      158
===== ====== ============ ================ ============ ================

LOW and SHIFT keep their 1.2 GHz figures, since the core runs on clk_b and
scan_clk there and clk_a's tighter crossing bounds have room. Hold does not
depend on the period.

Classes of the tight paths
--------------------------

``make path-classes`` (``scripts/path_classes.tcl``) timed the block in one
session for each mode, on sign-off's SS parasitics, and grouped every FULL
endpoint by the class of its worst path. Its worst slack, +3.5 ps, reads
0.5 ps below sign-off's. Depth counts the cells of the data path. A macro's
own clock-to-output delay is in neither column.

======================= ============== ========= ===== ========= =========
class                   below +10 ps   worst     depth cell      wire
======================= ============== ========= ===== ========= =========
realigner guard and tag 2              +3.5 ps   13    483.8 ps  45.3 ps
inside the control unit 1              +5.3 ps   18    585.5 ps  3.3 ps
inside the command unit 1              +6.5 ps   19    599.3 ps  2.7 ps
input ports             1              +8.7 ps   8     295.0 ps  9.2 ps
inside the realigner    2              +9.0 ps   12    462.7 ps  119.2 ps
packer                  0              +40.0 ps  18    571.3 ps  3.9 ps
inside the reorder unit 0              +38.6 ps  6     425.4 ps  76.2 ps
between units           0              +52.4 ps  8     457.0 ps  60.9 ps
output ports            0              +58.6 ps  4     212.2 ps  17.3 ps
macro reads             0              +66.9 ps  1     99.6 ps   302.6 ps
return-end lookup       0              +101.5 ps 9     488.8 ps  2.9 ps
release decision        0              +120.8 ps 8     452.4 ps  3.4 ps
macro writes            0              +126.4 ps 8     429.8 ps  20.0 ps
======================= ============== ========= ===== ========= =========

The seven endpoints below +10 ps are:

.. code-block:: text

   0.003984  u_realigner.u_guard.contribution[0]/D        from u_realigner.input_beat[122]
   0.004349  u_realigner.u_guard.contribution[15]/D       from u_realigner.input_beat[11]
   0.005367  u_control.u_core_registers.commands[31]/D    from u_control.u_core_registers.commands[1]
   0.006587  u_command.u_intake.dest_low[23]/D            from u_command.u_intake.head_data[48]
   0.009196  u_packer.u_update.count[2]/D                 from mupd_ready
   0.009533  u_realigner.u_context_queue.head[73]/D       from u_realigner.u_context_queue.stored_count[2]
   0.009860  u_realigner.u_context_queue.head[78]/D       from u_realigner.u_context_queue.stored_count[2]

The port path of 1.2 GHz
------------------------

``mupd_ready`` into ``u_packer.u_update.count[2]`` was release 1.2's worst
FULL path (+43.5 ps) and is +9.2 ps here. Its budget counts from the mean
clock arrival of the port registers (293.8 ps), and the capturing register is
clocked at 249 ps, so 45 ps of the cycle go to the tree. The data path is
the input buffer, an inverter, the AO21 that forms the map update port's
load enable (``~mupd_valid | mupd_ready``), an OR2, and then the record
count's add and subtract, ``count + push - record_done``, built as two full
adders, an XOR and the reset's AND:

.. code-block:: text

   0.3462  0.6400 ^ input external delay
   0.0114  0.6513 ^ mupd_ready (in)
   0.0277  0.6790 ^ input7624/Y (BUFx3_ASAP7_75t_SL)
   0.0106  0.6896 v _34683_/Y (INVx2_ASAP7_75t_SL)
   0.0390  0.7287 v remap9747/Y (AO21x2_ASAP7_75t_SL)
   0.0401  0.7688 v _38982_/Y (OR2x2_ASAP7_75t_SL)
   0.0794  0.8482 v _50210_/SN (FAx1_ASAP7_75t_L)
   0.0514  0.8995 ^ _50212_/CON (FAx1_ASAP7_75t_L)
   0.0318  0.9313 ^ _50214_/Y (XOR2x1_ASAP7_75t_L)
   0.0235  0.9549 ^ _50215_/Y (AND2x2_ASAP7_75t_L)
   0.0092  slack (MET)

The two full adders carry 131 ps after the late handshake. The count moves
by one at most in a cycle, so its next values can be formed from ``push``
and the count alone, and the handshake can select between them.

Plan
----

Every class that binds was built by a synthesis that aimed at 833 ps, and
none misses by more than 6.5 ps. The fixes, by cause:

- Depth of the record counts behind ``mupd_ready`` (input ports): RTL. The
  packer's map update queue forms ``count`` and ``released`` one up and one
  down ahead of the handshake, and ``record_done`` selects. This takes the
  two adders off the port path without a change of function or latency.
- Depth of the guard's XOR trees (13 levels), the register map's command
  counter (an increment over 32 bits, 18 levels) and the intake's
  destination sum (three operands over 25 bits, 19 levels): synthesis and
  repair against the 1.3 GHz grade's FULL mode, whose period is the one these
  paths miss. Their structure is a plain XOR tree, an increment and an add,
  which synthesis rebuilds for a shorter period at some cost in area. RTL
  changes follow for any of them that a placement at 1.3 GHz leaves below the
  goal.
- Wire on the realigner's context queue (119 ps of 582 ps): placement
  driven by the 1.3 GHz constraints.
- Margin: the flow repairs setup to +12 ps rather than 0 at placement, behind
  the tree and at global route, since the goal is +10 ps at sign-off and the
  flow's extracted slack read within 1 ps of sign-off's on release 1.1. Hold
  repair may take setup down to +20 ps, not +50 ps, which at 1.3 GHz would
  leave hold misses on paths that have the setup to spare.
- No useful skew is planned. No pin moves.

Not run here: hold classes (FULL and LOW hold at FF is +7.2 ps, above the
+6 ps goal, on 144 endpoints below +10 ps), and power and IR drop at 1.3 GHz.
