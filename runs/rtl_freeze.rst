RTL freeze
==========

The RTL is frozen at commit 729b469, the last commit that changed rtl/. The
first whole sign-off run on the routed layout of that RTL found no fault in
the RTL: the testbench, gate-level simulation, coverage, mutants,
equivalence, the comparison of the final netlist with the RTL, crossings and
structure all pass (run ``signoff_full_01``). Later RTL changes need a
reason from a report, a review or a failing test.

Outline
-------

Synthesis of the frozen RTL gives 29,989 cells (sign-off figure
``synth_cells``). The floorplan sizes the core for 53% starting utilization of
cells, taps and macros, at the aspect ratio of 4:1:

===================== ===========================================
Figure                Value
===================== ===========================================
die                   501.390 x 125.280 um, 62,814 um2
core                  497.070 x 120.960 um, 60,126 um2
starting utilization  52.9% at the floorplan (floorplan check)
macros                26,306 um2 in one row along the north edge
===================== ===========================================

These are the figures that the die-area goal of the specification's limits
can take.
