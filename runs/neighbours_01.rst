Neighbours' balance on the first layout of release 1.4
=====================================================

Chip integration has balanced both neighbours to release 1.3's mean clock
arrival at the port registers, so release 1.4 must keep each of the four means
within 5 ps of release 1.3's. The clock report of the routed block now checks
this and names a mean outside the window as a miss.

First layout
------------

The first full layout of the release 1.4 RTL (commit 14b3b24, the flow of
release 1.3) missed all four means. The clock report of the routed block read:

.. code-block:: text

   PASS FULL SS port_group 23.0 ps, limit 30 ps: 1151 registers, mean 269.6 ps, farthest u_packer.u_output.read_pointer\[0\]$_DFFE_PP_
   MISS FULL SS neighbours: mean 269.6 ps, -11.7 ps from release 1.3's 281.3 ps, window 5.0 ps
   MISS FULL FF neighbours: mean 175.4 ps, -5.2 ps from release 1.3's 180.6 ps, window 5.0 ps
   MISS LOW SS neighbours: mean 269.6 ps, -13.2 ps from release 1.3's 282.8 ps, window 5.0 ps
   MISS LOW FF neighbours: mean 175.7 ps, -5.9 ps from release 1.3's 181.6 ps, window 5.0 ps
   neighbours: NOT MET, 4 of 4 means outside 5.0 ps of release 1.3's; the neighbours must take the means above

The same tree on the tree step's placement estimates read 283.4 ps at SS and
182.5 ps at FF in FULL, within the window. The routed clock wires are faster
than the estimate (13.8 ps at SS and 7.1 ps at FF on the mean, 15.4 ps on the
latest arrival), and the tree that the builder makes for the new netlist is
faster than release 1.3's. Release 1.3's tree read 344.6 ps of insertion on
estimates and 321.3 ps routed, this one 332.1 ps and 316.7 ps. A tree that
arrives uniformly earlier is corrected at the root, where one cell delays
every sink alike and leaves the skew and every register-to-register path as
built. Port budgets count from the mean arrival, so they follow it.

Root trim
---------

Each candidate buffer was put ahead of the builder's root buffer on the tree
step's database, and the four means read again on placement estimates. A
buffer beside the root OR3 has to drive the 60 um wire down to the root buffer,
so its delay rests on the wire estimate, which the routed block does not keep.
Beside the root buffer it drives one short wire, and the shift is mostly its
own cell delay.

========================= ============== ============== ===========================
Buffer (SLVT)             FULL SS shift  FULL FF shift  Place
========================= ============== ============== ===========================
BUFx6f                    +7.1 ps        +5.8 ps        beside the root OR3
BUFx4                     +20.7 ps       +13.1 ps       beside the root OR3
BUFx2                     +15.4 ps       +8.8 ps        beside the root buffer
BUFx3                     +12.4 ps       +7.2 ps        beside the root buffer
BUFx4f                    +11.5 ps       +6.9 ps        beside the root buffer
BUFx6f                    +10.1 ps       +6.3 ps        beside the root buffer
========================= ============== ============== ===========================

The windows that the routed means leave are +6.7 to +16.7 ps at SS and +0.2
to +10.2 ps at FF in FULL, and +8.2 to +18.2 and +0.9 to +10.9 ps in LOW.
BUFx4f beside the root buffer lands nearest the middle of all four, so the
tree step inserts it (``clock_root_trim``) as soon as the builder has run.

Second layout
-------------

The layout of commit 206f2cf, with the root trim and no other change, gave:

.. code-block:: text

   PASS FULL SS neighbours: mean 280.4 ps, -0.9 ps from release 1.3's 281.3 ps, window 5.0 ps
   PASS FULL FF neighbours: mean 181.3 ps, +0.7 ps from release 1.3's 180.6 ps, window 5.0 ps
   PASS LOW SS neighbours: mean 280.8 ps, -2.0 ps from release 1.3's 282.8 ps, window 5.0 ps
   PASS LOW FF neighbours: mean 181.9 ps, +0.3 ps from release 1.3's 181.6 ps, window 5.0 ps
   neighbours: all 4 means within 5.0 ps of release 1.3's

========================= =============== =============== ================
Figure, routed            First layout    Second layout   Release 1.3
========================= =============== =============== ================
FULL mean, SS / FF        269.6 / 175.4   280.4 / 181.3   281.3 / 180.6
LOW mean, SS / FF         269.6 / 175.7   280.8 / 181.9   282.8 / 181.6
skew, SS                  58.7 ps         57.9 ps         53.4 ps
insertion, SS             316.7 ps        327.2 ps        321.3 ps
port group spread, SS     23.0 ps         22.1 ps         17.0 ps
FULL setup at 1.3 GHz     +56.2 ps        +45.1 ps        +36.6 ps
========================= =============== =============== ================

The setup figures are the flow's final timing at SS (``final_timing.rpt``).
The means were met at the first attempt, so no second or third attempt was
needed.
