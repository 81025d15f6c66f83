Hand-off views: repeatability
=============================

The manifest of the hand-off (``handoff/MANIFEST``) holds the SHA-256 of
every view, so each view must come out the same from the same sources. This
run built the views and the last layout stages twice from the routed layout
of commit a13e442, in a scratch build folder, and compared the files.

=================================================== ============================================
Built twice                                         Result
=================================================== ============================================
hand-off from the same layout (52 to 55 s each)     all 12 views and the intermediate SPEF and
                                                    SDC files equal
hand-off with one thread instead of two             the same manifest
``final`` stage from ``eco.odb``                    equal, and equal to the first build
``eco`` and ``final`` from ``route.odb``            equal, and equal to the first build
``route``, ``eco`` and ``final`` from               equal, and equal to the first build, whose
``global_route.odb`` (27, 100 and 2 s)              route and ECO ran on eight threads
``flow/gds.py`` twice (about 70 s each)             different: the dates in the library header
                                                    and in 242 cell headers, same size
=================================================== ============================================

The GDS writer put the time of writing into the library and cell headers.
The GDS is now written without them (``gds2_write_timestamps`` off in
``flow/gds.py``), and two such files were equal. The first lines of the LEF
and the Liberty models named the layout tool and its build; they now name the
script that writes them, as the SDC files and the pin order do.

The checks were seen to fail: ``make handoff-check-manifest`` on a hand-off
with an edited FULL SDC file and on one whose GDS carried dates (exit 2, the
differing line shown), and ``make handoff-check-pins`` on a DEF copy with
``rret_data[14]`` moved from 87.996 to 90.012 um (the row shown removed and
added). The pin-order generator stops on a pin off the die edge, a pin count
that differs from the DEF's and an orientation other than N.

Not checked: the whole layout from synthesis built twice with different
thread counts. The stages from the tree on run on eight threads and the
earlier ones on four, as ``make`` sets them, and the manifest holds for that
setting only.

Release run: the SPEF's date
----------------------------

The hand-off SPEF later came from the flow's OpenROAD extraction, whose
writer puts the time of writing into the ``*DATE`` line of the header. The
release run (``release_1_0``) built the hand-off in a clean checkout, and
``make handoff-check-manifest`` failed on the two SPEF files alone, whose
contents were equal but for that line. The hand-off copy now leaves the date
empty (``*DATE ""``), and the manifest holds the SPEF files written so.
