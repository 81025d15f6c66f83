Hold margins of the tree and global-route steps
===============================================

The flow repairs hold three times: after the clock tree on placement
estimates, after global routing on global-route estimates, and in the hold
ECO on the extraction of the routed block, which reads hold within 0.2 ps of
sign-off (``correlation_01``). The tree and global-route steps kept a margin
of 10 ps that had never been measured, against 6 ps in the ECO. This record
measures how far each estimate reads hold above the routed figure and derives
the margins from it. No layout was rebuilt.

Method
------

``make hold-estimate-error`` runs ``scripts/hold_estimate_error.tcl`` on one
routed netlist, the final database of the ``correlation_01`` rebuild (ECO at
6 ps, flow timing +47.9 ps FULL setup and +12.1 ps hold at FF), with its
extraction. One session times hold in FULL, LOW and SHIFT at SS and FF three
ways:

- routed, with the extraction read for every scene as the routed timing
  reads it;
- on placement estimates with the tree wires priced as M5 and M6, as the tree
  step has them;
- on global-route estimates, after the global routing of the global-route
  step (trunk rule at double spacing, layer adjustments of 0.25, and 0.15 on
  M6).

The port delays are read again after each change of parasitics, so clock
arrivals and port budgets follow each estimate, and the difference includes
the tree's wires. The routed figures equal the flow's final timing report
(+12.1 ps at FF and +43.1 ps at SS in every mode). The extraction is read
first and checked for a net with loads that it leaves out, because the
estimates replace every net's parasitics while a parasitics file leaves a
missing net on its estimate. Timing the estimates first gave the same figures
to the hundredth of a ps.

Every endpoint whose routed hold slack at FF is below 40 ps in a mode is a
sample: 14,591 in FULL, 14,591 in LOW and 15,179 in SHIFT, each mode counted
apart. The difference is the estimate's slack less the routed slack, so a
positive difference is optimism. Paths are classed as port registers (a port
at either end, which below 40 ps are the scan ports in SHIFT alone), macro
inputs, scan hops (a scan input fed by a register) and other. Two subsets are
counted apart: the endpoints that a hold buffer serves (2,760 samples), and
the endpoints near the margin, whose slack at FF in that estimate is below 20
ps. The script takes about 1.5 minutes on 4 threads (86 s in the last run, 73
s of it timing) and 6.5 GB.

Results
-------

Estimate less routed hold slack in ps, from the report
``build/flow/reports/hold_estimate_error.rpt``. Placement estimates, as the
tree step reads them:

=============== ====== ====== ====== ====== ====== ======
Class           Corner Count  Mean   p95    p99    Max
=============== ====== ====== ====== ====== ====== ======
port registers  FF     579    +2.7   +11.2  +35.1  +51.3
macro inputs    FF     7,236  +2.2   +11.1  +22.3  +63.8
scan hops       FF     29,706 +0.4   +2.5   +5.9   +23.6
other           FF     6,840  +1.8   +7.2   +11.4  +18.3
all             FF     44,361 +0.9   +5.8   +11.9  +63.8
hold buffered   FF     2,760  +1.7   +9.5   +21.8  +63.8
near the margin FF     1,413  -0.5   +2.0   +3.2   +4.5
port registers  SS     579    +2.6   +10.2  +42.8  +62.9
all             SS     44,361 +1.2   +8.7   +16.1  +96.2
=============== ====== ====== ====== ====== ====== ======

Global-route estimates, as the global-route step reads them:

=============== ====== ====== ====== ====== ====== ======
Class           Corner Count  Mean   p95    p99    Max
=============== ====== ====== ====== ====== ====== ======
port registers  FF     579    -1.4   +2.7   +10.5  +20.8
macro inputs    FF     7,236  +3.6   +9.3   +13.9  +31.8
scan hops       FF     29,706 +0.9   +2.9   +5.0   +15.5
other           FF     6,840  +0.4   +5.7   +9.6   +12.3
all             FF     44,361 +1.2   +5.5   +9.6   +31.8
hold buffered   FF     2,760  +0.9   +7.1   +12.3  +24.0
near the margin FF     1,179  -0.1   +1.9   +3.8   +5.3
port registers  SS     579    -1.8   +4.5   +15.6  +28.0
all             SS     44,361 +2.6   +11.2  +18.4  +62.0
=============== ====== ====== ====== ====== ====== ======

The smallest differences at FF are -11.9 ps (placement) and -12.0 ps (global
route). The clock arrivals account for little of the mean: +0.1 ps of the
placement's and -1.1 ps of the global route's at FF, where the global route
reads the capture clock later than the routed block does. The worst hold
slack of every mode reads as follows:

=========== ========= ============ ========
Corner      Placement Global route Routed
=========== ========= ============ ========
FF          +11.03 ps +12.05 ps    +12.08 ps
SS          +39.90 ps +41.67 ps    +43.11 ps
=========== ========= ============ ========

The tails lie on endpoints far above any margin. The largest is the address
input of the packer's PI macro (``u_packer.u_pi.u_macro/addr_in[4]``), which
placement reads at +94.4 ps and the routed block at +30.6 ps. The placement
estimate prices the long net from its hold buffer to the macro pin with the
average wire values, at 32.7 fF and 73.6 ps against 19.1 fF and 31.7 ps
routed. The data then arrives 73 ps late and the capture clock 10 ps late.
The global route reads the reorder write data of pair 3 (``wd_in``)
32 ps optimistic. Near the margin, where the repairs leave their endpoints,
both estimates are a little pessimistic on average and the optimism stays
under 5.3 ps.

Margins
-------

A repair brings an endpoint's estimated slack up to the margin, and the
delay that it adds counts alike once routed, so such an endpoint meets the
ECO's 6 ps when the margin is 6 ps plus its optimism. The population that
counts is the one near the margin, since an endpoint far above it keeps its
slack whatever the estimate's error. The percentiles of that population at
FF already include its negative mean.

============= ================== ========== ============== ===========
Step          Figure             Optimism   6 ps + figure  Margin
============= ================== ========== ============== ===========
tree          p95, near margin   +2.03 ps   8.0 ps         8 ps
global route  p99, near margin   +3.78 ps   9.8 ps         10 ps
============= ================== ========== ============== ===========

The global-route step takes the 99th percentile because its shortfalls go
straight to the routed ECO, which may add buffers for at most 2% of the
instances and routes every touched net again. The tree step takes the 95th
because an endpoint that it leaves short is repaired again by the
global-route step before routing and never reaches the ECO. The percentiles
over all endpoints (+11.9 and +9.6 ps at p99) would give 18 and 16 ps. That
would pad every repaired endpoint by a further 8 ps for endpoints that no
repair brings near the margin on this layout.

SS does not set a margin. The routed hold slack at SS is +43.1 ps or more,
and neither estimate reads an endpoint below +39.9 ps there, so no repair
acts at SS.

On the same layout the global-route step reported +11.1 ps of hold at FF and
the routed block before the ECO +10.4 ps, so at 10 ps on both steps no
endpoint came under the ECO's 6 ps.

Not checked
-----------

- One layout was measured, after all three repairs. The tree step's estimate
  was taken on the final netlist and placement, not on the netlist that the
  tree step repaired, which later steps changed.
- The near-margin population is the one that this layout's repairs at 10 ps
  produced. An endpoint with a large optimism, such as the PI macro's address
  inputs, that lands near the margin on another layout will fall under 6 ps,
  and the ECO must repair it.
- The margins above were not applied, and the buffers and ECO changes that
  they cause were not counted.
- The global route was run on the routed database and the final netlist.
  Whether its routes match those that the global-route step would make for
  the same netlist was not checked.
- FULL and LOW give nearly the same endpoints, so those count twice. A hold
  buffer ahead of logic is not traced to the endpoints behind it.
- The annotation check reads the first scene only; every scene reads the same
  file.
- TT and setup were not measured.

Checks seen to fail
-------------------

================================================ ==== =================================================================
Bad input                                        Exit Message
================================================ ==== =================================================================
the extraction missing                           2    ``hold_estimate_error: no parasitics in build/flow/final.spef``
the extraction of the block before the ECO       1    ``hold_estimate_error: 229 drivers with loads lack parasitics in
                                                      build/flow/route.spef, first hold16436/Y``
================================================ ==== =================================================================

The first ran through ``make hold-estimate-error``, the second as the
script alone. The 229 drivers are the ECO's hold buffers.
