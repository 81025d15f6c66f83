Neighbours' balance on the layout of release 1.6
================================================

Both neighbours are balanced to release 1.3's mean clock arrival at the port
registers, so each of the four means (FULL and LOW, SS and FF) must stay
within 5 ps of release 1.3's. Release 1.6 is a new layout of new RTL, and the
clock report of its routed block checks the means.

First layout
------------

The first full layout of the release 1.6 RTL, with the flow of release 1.4
and its root trim (a BUFx4f ahead of the builder's root buffer), missed all
four means, now on the late side:

.. code-block:: text

   MISS FULL SS neighbours: mean 288.6 ps, +7.3 ps from release 1.3's 281.3 ps, window 5.0 ps
   MISS FULL FF neighbours: mean 187.4 ps, +6.8 ps from release 1.3's 180.6 ps, window 5.0 ps
   MISS LOW SS neighbours: mean 288.5 ps, +5.7 ps from release 1.3's 282.8 ps, window 5.0 ps
   MISS LOW FF neighbours: mean 187.6 ps, +6.0 ps from release 1.3's 181.6 ps, window 5.0 ps

The routed means leave a window of -10.8 to -2.3 ps at SS and -10.8 to
-1.8 ps at FF for a change that moves every sink alike. The tree that the
builder makes for this netlist is slower than release 1.4's, so the trim that
release 1.4 needed is now too much.

Root candidates
---------------

Each candidate was made on the tree step's database of the first layout and
the means read again on placement estimates, against the same database with
release 1.4's trim. The shift of a root change is mostly cell delay and the
input load on the root OR3's 60 um wire, which the routed block keeps.

=============================================== ============== ==============
Root (SLVT cells)                               FULL SS shift  FULL FF shift
=============================================== ============== ==============
BUFx6f trim beside the root buffer              -1.5 ps        -0.5 ps
BUFx6f trim beside the root OR3                 -3.7 ps        +0.2 ps
BUFx2 to BUFx24, eight other trims               -0.2 to +9.7   +0.3 to +8.0
no trim, builder's BUFx24 root buffer           -10.9 ps       -6.0 ps
no trim, root buffer BUFx16f                    -14.2 ps       -9.1 ps
no trim, root buffer BUFx12f                    -14.3 ps       -10.2 ps
no trim, root buffer BUFx10                     -6.9 ps        -7.2 ps
no trim, root buffer BUFx8                      +0.4 ps        -3.9 ps
=============================================== ============== ==============

Without a trim the OR3 drives the root buffer's input directly, and a
BUFx10 in place of the builder's BUFx24 lands nearest the middle of all four
windows. The tree step now resizes the root buffer instead of inserting the
trim (flow/cts.tcl, root trim).

Second layout
-------------

The full layout with the resized root buffer and no other change gave:

.. code-block:: text

   PASS FULL SS neighbours: mean 280.6 ps, -0.7 ps from release 1.3's 281.3 ps, window 5.0 ps
   PASS FULL FF neighbours: mean 181.3 ps, +0.7 ps from release 1.3's 180.6 ps, window 5.0 ps
   PASS LOW SS neighbours: mean 280.7 ps, -2.1 ps from release 1.3's 282.8 ps, window 5.0 ps
   PASS LOW FF neighbours: mean 181.5 ps, -0.1 ps from release 1.3's 181.6 ps, window 5.0 ps
   neighbours: all 4 means within 5.0 ps of release 1.3's

========================= =============== =============== ================
Figure, routed            First layout    Second layout   Release 1.5
========================= =============== =============== ================
FULL mean, SS / FF        288.6 / 187.4   280.6 / 181.3   280.5 / 181.3
LOW mean, SS / FF         288.5 / 187.6   280.7 / 181.5   280.9 / 181.9
skew, SS                  50.8 ps         52.0 ps         57.9 ps
insertion, SS             333.7 ps        326.6 ps        327.2 ps
port group spread, SS     18.6 ps         19.2 ps         22.1 ps
FULL setup at 1.3 GHz     +46.3 ps        +25.0 ps        +45.4 ps
========================= =============== =============== ================

The setup figures are the flow's final timing at SS (``final_timing.rpt``),
except release 1.5's, which is sign-off's. The second layout's worst path is
an ``rret_tag`` input into the reorder buffer's port class register
(``port_other``), which gains about 33 ps at 1.2 GHz. Only the routed means
of the two layouts were measured; the candidates were judged on estimates.
