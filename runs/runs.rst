Runs
====

Runs of the layout flow that decided something, newest last. Timing is at the
slow corner (SS) with the constraints' derates and ideal clocks until the
clock tree is built. Routing overflow and DRC stay empty until global and
detailed routing run. Runs marked placeholder had a scratch stand-in for the
realigner, which had not been written yet, so their cell counts and timing are
not the design's.

=========================== =========== ========================================= ========== ========== ========= ======= ======== === ======================
Run                         RTL         Stage reached                             WNS FULL   TNS FULL   WNS LOW   Hold    Overflow DRC Area
=========================== =========== ========================================= ========== ========== ========= ======= ======== === ======================
``grid_m6_to_mesh``         placeholder power grid failed                         n/a        n/a        n/a       n/a     n/a      n/a n/a
``sdc_presetn``             placeholder synthesis                                 -1278.7 ps -17,146 ps n/a       n/a     n/a      n/a 29,922 um2 with macros
``early_constraints_01``    placeholder placement, early sign-off failed          n/a        n/a        n/a       n/a     n/a      n/a n/a
``checks_on_bad_inputs``    full        global placement                          n/a        n/a        n/a       n/a     n/a      n/a n/a
``place_full_01`` (earlier) full        detailed placement                        +25.4 ps   0          +250.5 ps +5.8 ps n/a      n/a 55.9% of 61,203 um2
``place_full_01``           full        detailed placement, equivalent to the RTL +36.8 ps   0          +253.0 ps +5.9 ps n/a      n/a 55.4% of 60,126 um2
=========================== =========== ========================================= ========== ========== ========= ======= ======== === ======================

The figures of ``sdc_presetn`` are the synthesis estimate with the flow's
extra 10% late derate, not a placed timing.
