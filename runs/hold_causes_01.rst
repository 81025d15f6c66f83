Hold buffers by cause: scan order by clock gate
===============================================

The routed hold ECO of ``route_full_03`` added 1,096 buffers, although only
22 endpoints were below its 12 ps margin. The clock tree step and the global
routing step repair hold as well. This run breaks the hold buffers of the
three steps down by the endpoint that each buffer serves, finds the cause of
the largest class, and changes the scan order to remove it.

Method
------

``scripts/hold_buffers.tcl`` reads one database with the three modes at SS
and FF. A step's buffers are the repair's ``hold`` buffers that the list of
an earlier database does not hold. Each buffer is followed forward through
hold buffers to the pin that it serves, and the worst hold path through that
pin is found in each scene. The class comes from that path's endpoint and
startpoint.

============== ==================================================================
Class          Path
============== ==================================================================
scan_in_ports  ``scan_in`` port to the first flop's SI
scan_hops      a flop's QN to the next flop's SI
macro_inputs   into a macro's data, address or enable pin
port_registers from an input port, or to an output port
crossings      between the core and APB roots, timed only in SHIFT
other          register to register inside one root
============== ==================================================================

The slack without a step's buffers is the worst path's slack less the delay
from the input of the first of its buffers to the served pin. On the ECO's
served pins this estimate was compared with the routed database before the
ECO, timed with its own extraction. The estimate was 3.1 ps lower on average,
and put 322 pins below 12 ps where the database before the ECO had 20. The
columns of pins below the margin are therefore upper bounds. The buffer and
area counts are exact.

Breakdown before
----------------

The flow at commit 1cdfbbd was rebuilt in this run's own folder and
gave the same repair counts as ``route_full_03`` (83 and 5,963 buffers at the
tree, 3,162 at global routing, 1,096 in the ECO). The routed steps were read
from ``route_full_03``'s databases with their extracted parasitics. Margins are
the flow's own, 10 ps at the tree and at global routing and 12 ps in the ECO.

============== ============ ============== ============ ===========
Class          Tree (10 ps) Global route   ECO (12 ps)  All steps
============== ============ ============== ============ ===========
scan_in_ports  15           20             3            38
scan_hops      1,944        1,927          837          4,708
macro_inputs   2,409        258            166          2,833
port_registers 1,628        766            6            2,400
crossings      27           18             3            48
other          23           173            81           277
total          6,046        3,162          1,096        10,304
area (um2)     491.2        252.8          79.9         824.0
============== ============ ============== ============ ===========

Without the tree step's buffers, 1,898 scan hops, 1,236 macro input pins and
431 port register paths were below 10 ps at FF in FULL and LOW. The same
hops and macro pins were below it in SHIFT, since the flow leaves
``scan_en`` free and times the shift paths in every mode. The ``scan_in``
paths and the crossings fell below the margin in SHIFT alone, and port
register paths more often in SHIFT (488) than in FULL (431).
Port registers were the one class below the margin at SS as well (332 pins),
because their input budget of 0 ps counts from the mean clock arrival.

Cause
-----

Scan hops were the largest class over the three steps and 76% of the ECO's
buffers. Of the 1,944 hops that took buffers at the tree, 1,903 joined flops
behind different clock gates, and 41 joined flops behind one gate on
different leaves. A typical hop at FF in FULL:

.. code-block:: text

   u_realigner.input_beat[76]  (u_realigner.u_input_gate)    clock 164.0 ps, QN at 213.1 ps
   u_reorder.u_queue.entry[0].data_register[165]/SI (u_reorder.u_queue.entry[0].u_gate)
                                                              clock 203.4 ps, required 212.0 ps

The hop had 1 ps of slack without its buffer against a margin of 10. The
stitch ordered each chain's region by location alone. Each unit clock gate
has its own subtree, and neighboring flops behind two gates can be clocked
tens of ps apart at FF (39 ps in the hop above).

Fix
---

``flow/scan_stitch.tcl`` now keeps the flops of one clock gate (or root cell)
together within each chain's region. A gate's flops form one group. The
groups of the lower half of the region run east and those of the upper half
back west, each group in columns as before, so that both chain ends stay at
the west side of the region. Chains, regions, lengths, port order and end
rules are unchanged. The shift simulation (``make scan-shift`` on the new
stitch) passed with 0 mismatches on all 16 chains.

Breakdown after
---------------

The whole flow was rebuilt from synthesis with the change, to the ECO, fill
and the flow's timing of the routed block, with the same margins.

============== ============ ============== ============ ===========
Class          Tree (10 ps) Global route   ECO (12 ps)  All steps
============== ============ ============== ============ ===========
scan_in_ports  15           1              19           35
scan_hops      50           108            124          282
macro_inputs   3,003        337            212          3,552
port_registers 1,544        150            604          2,298
crossings      47           14             14           75
other          8            238            54           300
total          4,667        848            1,027        6,542
area (um2)     387.3        65.6           77.1         530.0
============== ============ ============== ============ ===========

Three of the 6,542 buffers were removed by later repairs, so the routed block
holds 6,539.

======================================= ==================== ====================
Figure (flow's extraction, routed)      before               after
======================================= ==================== ====================
Hold buffers, all steps                 10,304 (824.0 um2)   6,539 (530.0 um2)
Hold buffers, ECO                       1,096                1,027
Endpoints below 12 ps before the ECO    22                   29
Standard cells (no taps or fill)        46,162, 7,543.5 um2  42,648, 7,202.0 um2
Hold at FF, FULL and LOW                +14.8 ps             +14.2 ps
Hold at FF, SHIFT                       +14.8 ps             +13.9 ps
Hold at SS                              +38.7 ps             +46.6 ps
Setup at SS, FULL                       +54.2 ps             +40.7 ps
Setup at SS, LOW                        +270.3 ps            +256.9 ps
Skew, FULL and LOW                      48.3 ps              34.9 ps
Insertion, FULL / LOW                   312.8 / 314.4 ps     317.9 / 319.5 ps
Port registers about their mean         16.8 ps              14.6 ps
Scan chain wire                         27,549 um            55,172 um
Detailed route violations               0                    0
======================================= ==================== ====================

The change removed 4,426 buffers of scan hops over the three steps and 3,765
hold buffers in all, and the standard cell area fell by 341.5 um2 (4.5%). The chain wire doubled,
because the gates' groups overlap within a region, and the global route's
first overflow rose from 791 to 2,237 before the router cleared it.

The ECO still adds about a thousand buffers. Before the ECO, 20 of the pins
that its buffers serve were below 12 ps, so the repair also pads endpoints
that already meet its margin. After the change those are mostly port
registers (604 buffers, of which at most 43 serve pins below the margin).
The scan order does not reach this padding.

Not checked
-----------

- Sign-off was not run on the new layout. The hold and setup figures are the
  flow's own extraction, not sign-off's.
- Equivalence of the new netlist with the RTL, the bench on the netlist, DRC
  and LVS were not run.
- Macro input buffers rose from 2,833 to 3,552, and FULL setup fell by
  13.5 ps. Neither was traced. The new tree differs from the old one, since
  placement changed with the scan wires.
- Port registers (2,298 buffers) and macro inputs were not changed. Their
  likely causes are the 0 ps minimum input budget against the tree's mean
  arrival and the macros' 50 ps hold requirement with the macro clock about
  30 ps after its write register's, but no fix for either was tested.
- The slack without the buffers is an estimate (see Method).
