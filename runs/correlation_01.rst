Flow timing against sign-off: parasitics from sign-off's extraction engine
==========================================================================

The flow's final timing read hold on short ``scan_in`` paths up to 7 ps above
sign-off and setup a few ps below it (``route_full_03``), with the cause not
traced. This record compares the two on the routed database of that run,
finds the cause and changes the flow's extraction.

Method
------

``make correlate SIGNOFF_RUN=FOLDER`` takes sign-off's 20 worst setup and 20
worst hold paths (output port checks included) of each mode at SS and FF from
that run's path lists and times each of them, by startpoint and endpoint, in
the flow's timing session of the same database (``scripts/correlate_timing.tcl``,
every mode at both corners, as ``flow/final_timing.tcl`` sets it up). Sign-off
prints full paths only for its five worst paths in each group. The stages of
all 240 paths are therefore taken from sessions of one mode and corner each,
as sign-off times them, on sign-off's own parasitics. Their slack stands
within 0.16 ps of sign-off's listed slack on every hold path and within
1.7 ps on the setup paths to registers and macros (column "reference to
sign-off" below). Setup at the ``scan_out`` ports in SHIFT is the exception,
described under "Not checked".
``scripts/correlate_table.py`` then writes the differences, the flow minus the
reference, by stage. Cell and wire delays are the data path's, slew is the
data slew at the endpoint, launch and capture are the clock latencies from
the clock port, and library is the register's setup or hold time.

Cause
-----

The flow's extraction and sign-off's differ, while the timers agree. Read
with sign-off's parasitics, the flow's session gives sign-off's slack on the
path of ``route_full_03`` to 0.01 ps.

====================================================== ========== ========== ==========
``scan_in[6]`` to ``u_reorder.port_data[241]/SI``,     flow       sign-off   difference
hold in SHIFT at FF, final database of route_full_03
====================================================== ========== ========== ==========
flow's session, flow's extraction                      +35.95 ps  +28.91 ps  +7.04 ps
one scene (SHIFT at FF), flow's extraction             +34.79 ps  +28.91 ps  +5.88 ps
one scene (SHIFT at FF), sign-off's parasitics         +28.91 ps  +28.91 ps  0.00 ps
flow's session after the change                        +28.62 ps  +28.91 ps  -0.29 ps
====================================================== ========== ========== ==========

Both sides extract the same DEF with the kit's ``rcx_patterns.rules`` and the
same via resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7). The router's own extractor, which the flow used, is another engine than
OpenROAD's, which sign-off uses. Over the 49,327 nets that both files hold, it
gave 5.6% more total capacitance, the median net 13.9% more and one net in
ten 34% more, with couplings of 60.4 pF against 78.5 pF, and resistance 1.4%
lower. A fit of each net's capacitance to its routed length per layer puts
the excess on M2 (0.214 against 0.172 fF/um, +24%), with M3 and M5 at +7%
and M6 and M7 within 4%. Short nets run on M2, so the flow read short paths
slow. On the ``scan_in[6]`` path the inverter net behind the port buffer
read 7.29 fF against 5.78 fF, and each of its cells 1 to 3 ps slower. None
of the router's extraction options (coupling threshold, context depth,
coupling reach, effort, engine version) brought every layer into line, so
the flow now extracts with OpenROAD's engine.

A second, smaller term is the reference pin of the port delays. In a session
of several corners it is the register nearest the mean arrival at all of
them, where sign-off takes the one nearest the mean at its single corner. It
moves port paths by up to 1.2 ps, and it remains after the change.

Change
------

``flow/extract.tcl`` extracts the routed DEF in OpenROAD with the kit's rules
and the via resistance of the kit's wire values (``source setRC.tcl``), which
is sign-off's extraction. On the final database of ``route_full_03`` its SPEF
equals sign-off's, net for net (total capacitance, resistance and 759,339
couplings alike). ``flow/final_timing.tcl`` reads that SPEF, now made by its
own make rule, through ``read_routed`` in ``flow/setup.tcl``, which reads the
parasitics for each scene and then the constraints again. The clock report of
the routed block reads the same file. ``flow/eco.tcl`` reads its parasitics
through ``read_routed`` too, but still from the router's extraction of the
routed database, which OpenROAD can't read.

Differences by stage
--------------------

Each cell gives the mean and the largest difference over the 20 paths, the
flow minus the reference, in ps. A positive slack difference means that the
flow reads the path better than sign-off.

Before (the flow's own extraction, one ``read_spef`` for all scenes):

.. code-block:: text

   ============== ===== ============== ============== ============= ============= ============= ============== ============= ============== =====================
   scene          paths cell           wire           slew          launch        capture       crpr           library       slack          reference to sign-off
   ============== ===== ============== ============== ============= ============= ============= ============== ============= ============== =====================
   FULL ss setup  20    +2.15 / +5.20  -0.35 / -1.40  +0.18 / +0.52 +1.84 / +2.32 +1.19 / +1.62 +0.01 / +0.13  -0.41 / -0.67 -2.21 / -5.17  0.61
   FULL ss hold   20    +0.00 / +0.00  -0.01 / -0.10  +1.15 / +3.29 +1.79 / +2.72 +1.97 / +3.82 -0.13 / -0.20  -0.24 / -0.56 +0.96 / +3.64  0.16
   FULL ff setup  20    +0.94 / +1.70  +1.17 / +8.20  +0.25 / +1.17 -1.46 / -1.48 -0.60 / -1.57 -0.02 / -0.07  -0.03 / -0.18 -1.04 / -9.10  1.68
   FULL ff hold   20    +0.20 / +0.80  +0.02 / -0.10  +0.71 / +1.34 -0.19 / -1.37 -1.03 / -2.58 +0.05 / +0.16  +0.06 / +0.22 +1.83 / +2.61  0.09
   LOW ss setup   20    +1.82 / +3.10  -0.39 / -1.30  +0.19 / +0.52 +1.76 / +1.76 +1.10 / +1.67 +0.00 / +0.00  -0.40 / -0.67 -1.66 / -2.70  0.81
   LOW ss hold    20    +0.00 / +0.00  -0.01 / -0.10  +1.15 / +3.29 +1.81 / +2.67 +2.03 / +3.96 -0.15 / -0.22  -0.24 / -0.56 +0.96 / +3.64  0.16
   LOW ff setup   20    +0.90 / +1.60  -1.09 / -1.60  +0.16 / +0.54 -0.31 / -0.31 -0.68 / -1.39 +0.00 / +0.00  -0.03 / -0.08 +0.10 / +1.20  0.21
   LOW ff hold    20    +0.21 / +0.80  -0.01 / -0.10  +0.71 / +1.34 -0.16 / -1.39 -1.02 / -2.61 +0.05 / +0.16  +0.06 / +0.22 +1.83 / +2.61  0.09
   SHIFT ss setup 20    +6.30 / +11.20 -1.77 / -10.50 +0.67 / +6.50 +0.17 / -7.04 -2.87 / -6.49 +1.21 / +16.16 +0.17 / +0.92 -6.92 / -16.00 27.59
   SHIFT ss hold  20    +0.00 / +0.00  +0.03 / +0.10  +1.15 / +3.29 +1.00 / +1.91 +1.11 / +2.90 -0.05 / -0.11  -0.24 / -0.56 +0.96 / +3.64  0.16
   SHIFT ff setup 20    +0.74 / +8.00  -2.24 / -11.90 -1.00 / -4.10 -1.73 / -6.71 -1.01 / -6.08 +0.49 / +10.62 -0.12 / -0.48 +2.50 / +13.00 18.11
   SHIFT ff hold  20    +0.22 / +0.80  -0.01 / +0.20  +0.71 / +1.34 -1.46 / -2.73 -2.45 / -4.03 +0.21 / +0.32  +0.06 / +0.22 +1.83 / +2.61  0.09
   ============== ===== ============== ============== ============= ============= ============= ============== ============= ============== =====================

After (OpenROAD's extraction, read for each scene):

.. code-block:: text

   ============== ===== ============= ============= ============= ============= ============= ============= ============= ============= =====================
   scene          paths cell          wire          slew          launch        capture       crpr          library       slack         reference to sign-off
   ============== ===== ============= ============= ============= ============= ============= ============= ============= ============= =====================
   FULL ss setup  20    -0.02 / -0.40 -0.00 / +0.40 +0.00 / +0.00 -0.09 / -0.10 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.03 / +0.03 0.61
   FULL ss hold   20    +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 0.16
   FULL ff setup  20    +0.09 / +0.30 -0.08 / -0.30 +0.00 / +0.00 -0.90 / -1.20 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.94 / +1.30 1.68
   FULL ff hold   20    +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 0.09
   LOW ss setup   20    +0.14 / +1.30 -0.07 / +1.30 +0.00 / +0.00 -0.30 / -0.30 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.28 / +0.30 0.81
   LOW ss hold    20    +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 0.16
   LOW ff setup   20    -0.20 / -0.60 +0.21 / +0.60 +0.00 / +0.00 -0.10 / -0.10 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.05 / +0.10 0.21
   LOW ff hold    20    +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 0.09
   SHIFT ss setup 20    -0.15 / +2.00 +0.30 / +2.00 +0.00 / +0.00 +0.35 / +0.70 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 -0.50 / -1.00 27.59
   SHIFT ss hold  20    +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 0.16
   SHIFT ff setup 20    -1.40 / -5.00 +1.55 / +5.00 +0.00 / +0.00 +0.24 / +0.40 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 -0.35 / -1.00 18.11
   SHIFT ff hold  20    +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 0.09
   ============== ===== ============= ============= ============= ============= ============= ============= ============= ============= =====================

Flow slack minus sign-off's listed slack over the same paths, in ps (mean,
most optimistic, most pessimistic):

==============  =========================  =========================
Scene           before                     after
==============  =========================  =========================
FULL SS setup   -2.56 / -1.27 / -5.21      -0.33 / -0.04 / -0.58
FULL SS hold    +0.97 / +3.69 / -1.12      +0.01 / +0.17 / -0.09
FULL FF setup   -2.10 / +1.02 / -9.68      -0.12 / +0.10 / -1.68
FULL FF hold    +1.84 / +2.61 / +0.71      +0.02 / +0.09 / -0.04
LOW SS setup    -2.25 / -1.28 / -3.46      -0.31 / -0.05 / -0.56
LOW SS hold     +0.97 / +3.69 / -1.12      +0.01 / +0.17 / -0.09
LOW FF setup    +0.06 / +1.07 / -0.66      +0.01 / +0.15 / -0.21
LOW FF hold     +1.84 / +2.61 / +0.71      +0.02 / +0.09 / -0.04
SHIFT SS setup  -11.34 / -0.19 / -30.36    -4.92 / -0.01 / -28.59
SHIFT SS hold   +0.97 / +3.69 / -1.12      +0.01 / +0.17 / -0.09
SHIFT FF setup  +1.69 / +5.68 / -5.11      -1.16 / +0.33 / -18.11
SHIFT FF hold   +1.84 / +2.61 / +0.71      +0.02 / +0.09 / -0.04
==============  =========================  =========================

Margins
-------

With the change, the flow's final timing reads no path more than 0.33 ps
above sign-off on setup, and reads hold between 0.09 ps below and 0.17 ps
above it. A setup margin of 2 ps and a hold margin of 2 ps cover that
spread with the reference's own 1.7 ps on setup, for every step that times
on OpenROAD's parasitics. The ECO still times on
the router's extraction, whose spread above is up to 3.7 ps on the worst hold
paths and 7 ps on ``scan_in`` paths, so it keeps its hold margin of 12 ps
until it reads OpenROAD's extraction of the routed database. The 10 ps hold
margin at global routing rests on estimates that follow the router's rules
and was not measured here.

Not checked
-----------

- The layout was not rebuilt. Every figure comes from the final database of
  ``route_full_03`` and its sign-off run.
- The ECO's extraction is unchanged, for the reason above. Reading OpenROAD's
  extraction there needs a DEF of the routed database before the ECO.
- The flow's timer reads setup at output ports below sign-off, by 18 to
  28 ps at the ``scan_out`` ports in SHIFT and by 27 ps at ``rreq_data[18]``
  in FULL (+53.5 ps in the flow's final report after the change, +80.6 ps in
  sign-off), with sign-off's parasitics too. The flow's worst FULL setup
  (+53.5 ps) therefore stands below sign-off's (+57.2 ps). The term lies in
  how the output delay's reference pin is timed, not in the parasitics, errs
  on the safe side, and was not traced further.
- The reference's setup slack at registers stands up to 1.7 ps from
  sign-off's at FF and 1.5 ps in SHIFT at SS, and the cause was not traced. The flow's session
  reads the SS libraries before the FF ones, and warns that the FF arcs of the
  XOR and XNOR cells have no match in the linked cells.
- The stages come from the timer's JSON report, whose four significant
  digits leave cell and wire sums of paths over 1 ns about 1 ps apart in
  either direction. The slack is not affected.
- TT, recovery, removal and the global-route estimates were not compared.
- Only two ``scan_in`` hold paths were timed apart from the 240, since the
  ECO's 12 ps left none of them among the worst 20.

The hold ECO on OpenROAD's extraction
-------------------------------------

After this record's first change the routed stage writes a DEF, which
``flow/extract.tcl`` extracts like the final block, and the hold ECO reads
that SPEF through ``read_routed``. Its hold margin falls from 12 ps to 6 ps.
The flow now reads hold within 0.2 ps of sign-off, so the margin no longer
covers an extraction difference. It stays at 6 ps because flat timing of the
chip reads hold inside a block a few ps worse than the block alone, and the
block's own margin should cover that. The setup margins of placement, the
tree and global routing stay at 0 ps: the routed block has had 40 ps or more
of setup slack in FULL in every run since ``route_full_03``, and no setup
repair runs after routing.

The whole flow was rebuilt with these changes on the layout of commit 027a5ac
(spares and the scan order by clock gate). Figures of the flow's final timing:

=========================================== =================== ===================
Figure                                      ECO at 12 ps,       ECO at 6 ps,
                                            router's extraction OpenROAD's
                                                                extraction
=========================================== =================== ===================
Cells added, resized or moved by the ECO    879                 267
Nets routed again by the ECO                1,711               520
Setup, FULL at SS                           +44.2 ps            +47.9 ps
Setup, LOW at SS                            +265.5 ps           +266.4 ps
Hold at FF, every mode                      +15.4 ps            +12.1 ps
Hold at SS, every mode                      +49.4 ps            +43.1 ps
Router violations after the ECO             0                   0
=========================================== =================== ===================

The left column read its parasitics from the router's extraction and the
right one from OpenROAD's, so their hold figures differ by that extraction
too. The worst hold at FF after the ECO, +12.1 ps, lies above the 6 ps margin
because the repairs at the tree and at global routing, with their 10 ps,
left few endpoints below 6 ps. Sign-off's figures for this layout are in the
run record of the closing sign-off.
