Runs
====

Runs of the layout flow that decided something, newest last. Timing is at the
slow corner (SS) with the constraints' derates and ideal clocks until the
clock tree is built. Routing overflow and DRC stay empty until global and
detailed routing run. Runs marked placeholder had a scratch stand-in for the
realigner, which had not been written yet, so their cell counts and timing are
not the design's.

=========================== =========== ========================================= ========== ========== ========= ======== ======== === ======================
Run                         RTL         Stage reached                             WNS FULL   TNS FULL   WNS LOW   Hold     Overflow DRC Area
=========================== =========== ========================================= ========== ========== ========= ======== ======== === ======================
``grid_m6_to_mesh``         placeholder power grid failed                         n/a        n/a        n/a       n/a      n/a      n/a n/a
``sdc_presetn``             placeholder synthesis                                 -1278.7 ps -17,146 ps n/a       n/a      n/a      n/a 29,922 um2 with macros
``early_constraints_01``    placeholder placement, early sign-off failed          n/a        n/a        n/a       n/a      n/a      n/a n/a
``checks_on_bad_inputs``    full        global placement                          n/a        n/a        n/a       n/a      n/a      n/a n/a
``place_full_01`` (earlier) full        detailed placement                        +25.4 ps   0          +250.5 ps +5.8 ps  n/a      n/a 55.9% of 61,203 um2
``place_full_01``           full        detailed placement, equivalent to the RTL +36.8 ps   0          +253.0 ps +5.9 ps  n/a      n/a 55.4% of 60,126 um2
``cts_full_01`` (scratch)   full        clock tree, macro clocks on one leaf      n/a        n/a        n/a       failed   n/a      n/a n/a
``cts_full_01`` (scratch)   full        clock tree, repaired at SS and FF         +26.5 ps   0          +243.4 ps +10 ps   n/a      n/a n/a
``route_full_01`` (scratch) full        detailed route, fill, GDS                 +50.3 ps   0          +261.7 ps +9.5 ps  0        0   n/a
``cts_full_01``             current     clock tree, repaired at SS and FF         +33.2 ps   0          +254.4 ps +0.6 ps  n/a      n/a n/a
``route_full_01``           current     detailed route, fill, GDS, extracted      +34.8 ps   0          +233.0 ps +5.7 ps  0        0   56.4% of 60,126 um2
``signoff_pd_01``           current     sign-off slack, electrical, clocks        +31.3 ps   0          +248.0 ps -438 ps  0        n/a 56.4% of 60,126 um2
``route_full_02``           current     detailed route, SHIFT timed, extracted    +28.2 ps   0          +244.6 ps +5.9 ps  0        0   n/a
``signoff_full_02``         current     whole sign-off of route_full_02, failed   +28.3 ps   0          +244.5 ps +8.2 ps  0        0   56.6% of 60,126 um2
``route_full_03`` (a)       current     scan_out gated, sign-off failed           +35.3 ps   0          +262.1 ps +5.5 ps  0        0   n/a
``route_full_03`` (b)       current     scan_out buffered, sign-off failed        +54.1 ps   0          +270.3 ps +5.9 ps  0        0   n/a
``route_full_03``           current     hold ECO, fill, GDS, extracted            +54.2 ps   0          +270.3 ps +14.8 ps 0        0   n/a
``route_full_03`` sign-off  current     whole sign-off, SIGNOFF PASS              +57.2 ps   0          +273.5 ps +14.0 ps 0        0   56.8% of 60,126 um2
``outline_spares_01`` (a)   current     whole sign-off, record failed             +40.4 ps   0          +257.7 ps +10.9 ps 0        0   56.8% of 60,126 um2
``hold_causes_01``          current     scan order by gate, scratch, extracted    +40.7 ps   0          +256.9 ps +13.9 ps 0        0   n/a
``outline_spares_01`` (b)   current     spares moved, scan order, extracted       +44.2 ps   0          +265.5 ps +15.4 ps 0        0   n/a
``outline_spares_01`` (b)   current     whole sign-off, record failed             +49.3 ps   0          +266.2 ps +14.9 ps 0        0   56.3% of 60,126 um2
``correlation_01``          current     flow timing against sign-off, no rebuild  +53.5 ps   0          n/a       n/a      n/a      n/a n/a
``eco_metal_01``            current     metal-only ECO on spares, scratch         +43.3 ps   0          +259.7 ps +12.3 ps n/a      0   n/a
``handoff_checks_01``       current     hand-off SDC and models checked           n/a        n/a        n/a       n/a      n/a      n/a n/a
``handoff_repeat_01``       current     hand-off and last stages built twice      n/a        n/a        n/a       n/a      n/a      n/a n/a
``release_1_0``             current     whole sign-off with release bars, PASS    +49.2 ps   0          +265.3 ps +12.0 ps 0        0   56.2% of 60,126 um2
``hold_margins_01``         current     hold estimates measured, no rebuild       +47.9 ps   0          +266.4 ps +12.1 ps n/a      n/a n/a
``output_port_setup_01``    current     output delays as sign-off reads, rebuilt  +47.9 ps   0          +266.4 ps +12.1 ps 0        0   n/a
``hold_cells_01`` t1        current     hold cells, macro rule, extracted         +53.7 ps   0          +270.3 ps +6.3 ps  0        0   n/a
``hold_cells_01`` t2        current     port registers moved up, not kept         +10.7 ps   0          +249.2 ps +7.3 ps  0        0   n/a
``hold_cells_01`` t4        current     macro rule in passes, not kept            +30.6 ps   0          +267.8 ps +7.2 ps  0        0   n/a
``hold_cells_01`` t5        current     setup kept in hold repair, extracted      +43.8 ps   0          +260.2 ps +7.2 ps  0        0   n/a
``hold_cells_01`` t5 sign.  current     sign-off slack, clocks, electrical        +43.5 ps   0          n/a       +7.2 ps  n/a      n/a n/a
``release_1_1``             current     whole sign-off with release bars, PASS    +43.5 ps   0          +259.4 ps +7.2 ps  0        0   55.7% of 60,126 um2
``eco_metal_02`` (a)        1.2         metal-only change, both nets routed anew  +43.8 ps   0          +260.2 ps +7.2 ps  n/a      0   n/a
``eco_metal_02``            1.2         metal-only change, extracted, GDS, masks  +43.8 ps   0          +260.2 ps +7.2 ps  n/a      0   n/a
``eco_metal_02`` sign-off   1.2         whole sign-off, SIGNOFF PASS              +43.5 ps   0          +259.4 ps +7.2 ps  n/a      0   55.7% of 60,126 um2
``release_1_2``             1.2         whole sign-off with release bars, PASS    +43.5 ps   0          +259.4 ps +7.2 ps  n/a      0   55.7% of 60,126 um2
``speed_1300_01``           1.2         release 1.2's block, 1.3 GHz grade        +4.0 ps    0          +259.4 ps +7.2 ps  n/a      n/a n/a
``speed_1300_02``           1.3         first 1.3 GHz layout, extracted           +25.7 ps   0          +293.0 ps +7.3 ps  0        0   n/a
``speed_1300_02`` sign.     1.3         sign-off of the 1.3 GHz grade             +28.4 ps   0          n/a       +7.2 ps  n/a      n/a 6,887.6 um2 of cells
``speed_1300_03``           1.3         release 1.2's pins, extracted             +36.6 ps   0          +304.7 ps +7.2 ps  0        0   n/a
``release_1_3``             1.3         both grades, release bars, PASS           +36.7 ps   0          +304.6 ps +6.8 ps  n/a      0   6,860.8 um2 of cells
``eco_metal_03`` (a)        1.3         trial change refused by its timing check  n/a        n/a        n/a       n/a      n/a      n/a n/a
``eco_metal_03``            1.3         trial change on spares, extracted, masks  +36.6 ps   0          +304.7 ps +7.2 ps  n/a      0   n/a
``drc_draws_01``            1.3         four other DRC draws of sign-off, PASS    n/a        n/a        n/a       n/a      n/a      0   n/a
``neighbours_01`` (a)       1.4         first layout, port-register means missed  +56.2 ps   0          +309.4 ps +7.2 ps  0        0   n/a
``neighbours_01``           1.4         root trim, means met, extracted           +45.1 ps   0          +310.6 ps +7.2 ps  0        0   n/a
``neighbours_01`` sign.     1.4         sign-off timing and layout groups         +45.4 ps   0          +311.4 ps +7.2 ps  n/a      0   6,941.9 um2 of cells
``release_1_4``             1.4         both grades, release bars, PASS           +45.4 ps   0          +311.4 ps +7.2 ps  n/a      0   6,941.9 um2 of cells
``eco_metal_04`` trial      1.5         form 1: compare after the hold cells      -306.0 ps  n/a        n/a       n/a      n/a      n/a stopped before routing
``eco_metal_04``            1.5         38 spares on 1.4's block, routed          +45.1 ps   0          +310.6 ps +7.2 ps  n/a      0   6,941.9 um2 of cells
``eco_metal_04`` sign.      1.5         sign-off timing and layout groups         +45.4 ps   0          +309.7 ps +7.2 ps  n/a      0   6,941.9 um2 of cells
``neighbours_02`` (a)       1.6         first layout, port-register means missed  +46.3 ps   0          +305.6 ps +7.2 ps  0        0   n/a
``neighbours_02``           1.6         root buffer resized, means met, extracted +25.0 ps   0          +291.8 ps +7.1 ps  0        0   n/a
``neighbours_02`` sign.     1.6         sign-off of both grades, record run, PASS +25.6 ps   0          +291.9 ps +7.2 ps  n/a      0   6,980.8 um2 of cells
``release_1_6``             1.6         both grades, release bars, PASS           +25.6 ps   0          +291.9 ps +7.2 ps  n/a      0   6,980.8 um2 of cells
``models_01`` (a)           1.7         first layout, timing models optimistic    +25.0 ps   0          +291.8 ps +7.1 ps  0        0   n/a
``models_01``               1.7         full adder left out, models met           +30.4 ps   0          +281.4 ps +7.2 ps  0        0   n/a
``models_01`` sign.         1.7         sign-off of both grades, record run, PASS +28.1 ps   0          +278.6 ps +7.2 ps  n/a      0   7,121.2 um2 of cells
``release_1_7``             1.7         both grades, release bars, PASS           +28.1 ps   0          +278.6 ps +7.2 ps  n/a      0   7,121.2 um2 of cells
=========================== =========== ========================================= ========== ========== ========= ======== ======== === ======================

The figures of ``sdc_presetn`` are the synthesis estimate with the flow's
extra 10% late derate, not a placed timing.

From the clock tree on, hold is the least hold slack at SS and FF, and
figures after the detailed route come from the flow's own extraction. RTL
"full" is the RTL before the realigner's nine-entry context queue and the
packer's rework, built in a scratch folder; "current" is the RTL with them.
Overflow 0 means no gcell edge short of tracks; the current global route has
66 edges over the adjusted capacity, all with free tracks. DRC is the
router's own check. The hold of ``signoff_pd_01`` is SHIFT's; FULL and LOW
hold at +5.1 ps there (FF).

Rows named sign-off, and ``signoff_full_02``, give sign-off's own figures
from its extraction; the others give the flow's. RTL "1.2" is the RTL
with the change of release 1.2. Its rows are the metal-only change on
release 1.1's block, whose global route is not run again, so overflow is
n/a. RTL "1.3" is the RTL with the map update queue's counts formed ahead of
the handshake. The ``speed_1300`` rows give FULL slack at the 1.3 GHz period
of 769.231 ps. RTL "1.4" is the RTL whose reorder buffer classes a map
unit at its first beat, and its rows give FULL slack at 1.3 GHz too. RTL "1.5" is the RTL
with the framing of map units; its rows are the metal-only change on
release 1.4's block, and the trial row gives the worst touched net on
placement estimates before routing. RTL "1.6" is the RTL whose descriptor
intake takes a header only when the range table is free, laid out afresh
with ``presetn`` timed on ``pclk``; its rows give FULL slack at 1.3 GHz. RTL "1.7" is the RTL whose intake keeps up to four interrupted commands
in a reject queue, synthesized without the kit's full adder; its rows give
FULL slack at 1.3 GHz.
