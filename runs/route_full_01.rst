First route of the full RTL
===========================

Run
---

``make flow-layout`` on the RTL with the realigner's nine-entry context queue
and the reworked packer: synthesis, floorplan, scan flop swap, power grid,
global placement, scan stitching (16 chains, the longest 773 flops), repair
and detailed placement, clock tree with its repairs at SS and FF, global
route with repairs, detailed route on eight threads, fill, GDS, extraction by
the kit's rules and timing. Figures are at SS with the constraints' derates
and at FF, in two modes and two corners of one session.

Global route
------------

The first global route, on the scratch build of the earlier RTL, ended with
343 gcell edges over the adjusted capacity (25% kept back on M2 to M7), 291 of
them on M6. Every one still had free tracks. M6 carries the long
east-west wires of the strip over the macros and loses another 7% of its
tracks to the supply straps (32.6% derated in all), so its reserve became
15%. That left 25 edges over the adjusted capacity, again all with free
tracks, at the pin rows of the north edge (rreq_data and mupd_data) and in the
channel west of the reorder PI macro. The same route left 8 to 11 slew
misses behind the timing repair, so repair_design runs again after it.

On the current RTL the route ends with 66 edges over the adjusted capacity,
all with free tracks, and no edge short of tracks:

============================================ ===============================
Figure                                       Value
============================================ ===============================
edges over the adjusted capacity             66, by 67 tracks, all with free
                                             tracks; 59 of them on M6
edges short of tracks                        0
M6 usage                                     35.7%
tightest area                                (53.6, 96.9) to (55.9, 99.2) um,
                                             114% of what detailed routing
                                             can fill
============================================ ===============================

The detailed route cleared the tightest area without a violation, so the
figure is recorded here as no overflow of real capacity, not as a route
without any edge over the reserve. check_antennas finds nothing: the kit has
no antenna rules.

Detailed route
--------------

On eight threads the router took about a minute and ended with no violation
in its own check of the finished wires. The trunk's rule of double
width and spacing was written back at the plain width on 17,922 um of wire
(a trial on the scratch build); the rule is now double spacing at the plain
width, which kept all but 43 um next to pins.

Results
-------

=========================================== ===================== ===================
Figure                                      FULL                  LOW
=========================================== ===================== ===================
setup WNS at SS, extracted                  +34.8 ps, TNS 0       +233.0 ps, TNS 0
hold WNS at SS / FF, extracted              +29.8 / +5.7 ps       +29.8 / +5.7 ps
setup WNS at global route (estimate)        +18.4 ps              +214.9 ps
skew at SS, routed                          36.7 ps               36.7 ps
insertion delay from the pin, routed        318.5 ps              326.5 ps
port registers about their mean, routed     18.5 ps (1,143)       18.5 ps (1,143)
insertion delay after the tree (estimate)   340.0 ps              350.6 ps (FAIL)
=========================================== ===================== ===================

=========================================== =================================
Figure                                      Value
=========================================== =================================
placed cells (no taps, fill)                44,532, with 9,717 taps, 20 macros
threshold mix                               RVT 88.8%, LVT 3.3%, SLVT 7.9%
hold buffers                                4,342 after the tree, 3,577 at
                                            global route
utilization (cells, taps, macros)           56.4% of the core
router violations                           0
signal wire, vias                           727,693 um, 524,108
fill                                        796,564 filler cells
=========================================== =================================

The clock report after the tree reads LOW's insertion delay 0.6 ps over the
limit on placement estimates, at u_packer.pi_address[0]. The routed block,
with its extracted parasitics, reads 326.5 ps, so the miss lies in the
estimate of the trunk's wires, which the estimate prices at plain spacing.
``make flow-layout`` still fails on that report, since a missed limit is a
miss at the stage where it is read.

Not run or not judged
---------------------

* The GDS was streamed but not checked by the kit's DRC or LVS deck.
* SHIFT was not timed by the flow, only by sign-off.
* Hold at FF has +5.7 ps where the flow aimed at 10 ps at the tree and 5 ps
  at global route.
* The fill is plain filler cells only, no decap.
