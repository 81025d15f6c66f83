Fixed outline and spare cells
=============================

Until this run the floorplan derived the die from each synthesis, at 53% of
cells, taps and macros and 4:1, so any change of the netlist moved the
outline under the chip's floorplan. The block also had no spare cells, so a
late functional fix could not be made in the metal layers alone.

Fix
---

The floorplan now takes the outline of the RTL freeze as fixed figures: die
501.390 x 125.280 um, core 497.070 x 120.960 um. The derivation moved to the
specification's floorplan section. The script stops if the macro row and 2 um
at each end no longer fit the core width, or if the band under the macros and
their halo is less than 30 um high (it is 35.88 um). The specification's
limits carry the goal ``die_area_um2`` at most 62,815, and sign-off's goals
check reads 62,814.

A stage between the power grid and global placement (``flow/spares.tcl``)
inserts 24 clusters of 20 spare cells, 480 in all, with 120 tie cells. The
clusters are spread along each unit's span, which the script finds from the
unit's macros, and are fixed and marked as not to be touched by the repairs.
The specification's floorplan section gives the mix and the count. The 48
spare flops have their clock pins tied low, so:

- the stitch lists them among the flops outside the chains, with the reason;
- the flow's constraint check accepts unclocked clock pins of spare flops, and
  no others. With the pattern changed so that no pin matched, the check
  failed with 144 faults (48 pins in each of the three modes), as listed in
  the record of checks seen to fail.

Sign-off needed no entry for the spares: structure, equivalence, the
comparison with the RTL, crossings, the netlist bench and LVS all passed on
the first layout with them.

Results
-------

The first layout put the clusters at a quarter and at 60% of the band's
height. The picture of the cells by unit showed them below the logic, which
gathers under the macro row, so they moved to 55% and 85%. That layout was
also the first with the scan order by clock gate (run ``hold_causes_01``).

================================ ================== ================== ==================
Figure (whole sign-off run)      route_full_03      spares, first      spares moved,
                                 (commit 7b9dcf0)   (commit a13e442)   scan order
                                                                       (commit 027a5ac)
================================ ================== ================== ==================
Verdict                          SIGNOFF PASS       FAIL, record only  FAIL, record only
Die                              62,814 um2         62,814 um2         62,814 um2
Placed cells                     46,181             46,496             42,753
Cell area                        7,544 um2          7,536 um2          7,261 um2
Setup, FULL at SS                +57.2 ps           +40.4 ps           +49.3 ps
Setup, LOW at SS                 +273.5 ps          +257.7 ps          +266.2 ps
Hold at FF                       +14.0 ps           +10.9 ps           +14.9 ps
Power                            169.0 mW           168.6 mW           168.3 mW
Static drop                      2.10%              2.10%              2.10%
================================ ================== ================== ==================

The record check failed in both new runs because setup slack and cell area
moved by more than 2% from ``runs/signoff.csv``, which is renewed by the
closing run. Every other check passed, the faults check too in the third run.

Not checked
-----------

- No metal-only change was made on these layouts here. The procedure is in
  the integration notes and has its own run record.
- The spare mix is chosen from the kinds of fix that this design's logic
  would need, not from a record of past fixes.
