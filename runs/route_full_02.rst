Second route: SHIFT balanced, scan clock buffered
=================================================

Run
---

``make flow-layout`` on the placement of the first route of the full RTL
(floorplan, scan and placement unchanged), with the clock-tree stage changed
as below, then global and detailed route, fill, GDS, extraction by the kit's
rules and the flow's timing in FULL, LOW and SHIFT at SS and FF. The command
exited 0. Figures are from ``build/flow/reports`` of this run unless another
run is named.

Causes
------

The sign-off timing of the first routed block failed hold in SHIFT by up to
438 ps on 101 endpoints, and output hold at ``scan_out[0]`` by 299 ps. The
flow had never timed SHIFT. In SHIFT, scan_clk reached the core tree through
the scan gate of the root, which the placer had left at the west end beside
the scan pins, so its output crossed about 265 um of strip unbuffered to the
root OR3. With placement estimates the core registers were clocked 640 to
714 ps after the pin in SHIFT, and the APB registers 120 ps after it.

The clock report after the tree read LOW's insertion delay 10.6 ps above
FULL's. The tree builder had balanced the four clk_b synchronizers of the
root against the core through a chain of 13 buffers (ten on clk_a), whose
first buffer stood 17 um from the clk_b pin. The pin's net carried 6.6 fF
against 3.2 fF on clk_a, and the root gate's clock arrived 23.7 ps after the
pin against 10.9 ps.

.. code-block:: text

   clk_b (in)                                     23.7   6.6 fF, slew 54.7 ps
   u_gate_b.u_cell/GCLK (ICGx2_ASAP7_75t_SL)      18.3
   u_core_or.u_cell/Y (OR3x4_ASAP7_75t_SL)        31.1
   ... eight tree buffers ...                             u_packer.pi_address[0] at 350.6 ps, late

Changes
-------

* The scan gate of the root is placed with the other root cells beside the
  clock pins. scan_clk gets a buffer at its pin and five repeaters on the way
  to the root, inserted by name before the tree is built.
* SHIFT is among the tree builder's scenes. The builder then brings the APB
  registers to the core's latency on the scan branch, so no APB-to-core path
  needs a hold buffer.
* The synchronizers of clk_a and clk_b leave the port nets while the tree is
  built and are hung afterwards behind two buffers of their own, one beside
  the root gates and one beside the flops. They are clocked ahead of the root
  and their paths to and from the core are crossings or meet hold by the
  core's own latency.
* Hold repair after the tree and at global route covers SHIFT, and the
  stages' timing reports carry SHIFT at SS and FF. Each mode's constraints are
  read again once every scene exists, because the port delays count from each
  scene's mean clock arrival.

Results
-------

=========================================== ===================== =====================
Figure                                      First route           This run
=========================================== ===================== =====================
SHIFT arrival after the tree, SS: core, APB 640 to 714, 120 ps    489.8, 492.6 ps (mean)
SHIFT arrival after the tree, FF: core, APB not measured          332.6, 341.6 ps (mean)
pclk arrival in FULL after the tree, SS     119 ps                137.8 ps
FULL insertion after the tree (estimate)    340.0 ps              338.8 ps
LOW insertion after the tree (estimate)     350.6 ps (FAIL)       339.7 ps
FULL / LOW insertion, routed                318.5 / 326.5 ps      319.4 / 320.7 ps
skew, routed                                36.7 ps               37.5 ps
port registers about their mean, routed     18.5 ps               14.5 ps
FULL setup WNS, SS, extracted               +34.8 ps              +28.2 ps
LOW setup WNS, SS, extracted                +233.0 ps             +244.6 ps
FULL and LOW hold WNS, SS / FF              +29.8 / +5.7 ps       +33.6 / +8.3 ps
SHIFT hold WNS, SS / FF                     not timed by the flow +23.2 / +5.9 ps
SHIFT setup WNS, SS                         not timed by the flow +632.6 ps
hold buffers after the tree                 4,342                 6,941
hold buffers at global route                3,577                 2,352
router violations                           0                     0
=========================================== ===================== =====================

scan_clk's pin now drives a buffer alone, and the clk_a and clk_b pins each
drive the root gate and one buffer. No tree buffer remains on the
synchronizers' clocks (23 before).

What fails or is open
---------------------

* LOW's insertion after the tree has 10.3 ps to spare on placement
  estimates, not the margin that was aimed at. The latest register,
  ``u_packer.pi_address[0]``, sits on a branch that the builder padded, so
  the limit is set by the builder's longest branch from a root buffer 31 um
  west and 40 um south of the root OR3. A shallower tree or a root buffer
  nearer the middle of the strip was not tried.
* The hold repair after the tree added 2,600 more buffers than before, and
  FULL setup lost 6.6 ps. The likely cause, not yet separated by a run, is
  SHIFT's longer core latency (about 490 ps at SS against 290 in FULL):
  the 5% derates on the way to the port delays' reference point widen the
  hold window of every port register in SHIFT. A faster scan route to the
  root would reduce it.
* The SHIFT arrivals were measured on the tree stage's database with
  placement estimates, not on the routed block.
* Sign-off was not run on this layout: a whole sign-off run on the first
  routed block was still running, so ``--only slack,electrical,clocks`` was
  left for the next run. The scan_clk port buffer and SHIFT hold are
  therefore checked by the flow only.
* The global route ended with 112 congested gcell edges over the adjusted
  capacity (66 before); the detailed route cleared them without a violation.
