Whole sign-off of the second route
==================================

Run
---

``make signoff`` at commit 1ed4f7a, from an empty build folder on a fresh
machine: the flow rebuilt every stage to the GDS in about 6 minutes, and the
sign-off run took 15 minutes. The layout is that of ``route_full_02``, whose
flow figures it reproduced exactly (FULL setup +28.2 ps, hold +8.3 ps at FF,
skew 37.5 ps, insertion 320.7 ps).

Result
------

SIGNOFF FAIL: 26 checks pass, sdc is open on its pending rows, and two fail.

.. code-block:: text

   FAIL  crossings    11 of 13 items passed, 116 s
           fail unlisted/FULL: 1 crossings with no [[crossing]] entry:
             u_control.u_apb_registers.prdata[8] (pclk) to scan_out[0] (clk_a)
           fail unlisted/LOW: the same, to clk_b
   OPEN  sdc          30 of 32 items passed, 901 s
           fail output_delay/FULL: scan_out[10], scan_out[11], scan_out[12] and 12 more:
             no [[timing.port]] gives output_ns (the SDC has [0, 0] ns against the mean
             clock arrival at SS)
           fail output_delay/LOW: the same
   FAIL  record       6 of 9 items passed
           fail listed: 10 figures are not in runs/signoff.csv (--record writes them)
   PASS  slack        72 of 72 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

The project's own checks after it passed: the scan shift through all 16
chains (0 mismatches in 372,640 state checks), the four-state simulation (0
unknown control outputs), the clock-root bench, the clock report and the
floorplan and target checks.

Cause and fix
-------------

Both the crossing and the sdc fault come from the chain ends at
``scan_out``. Outside SHIFT the constraints gave ``scan_out`` an output delay
of 0 against the core clock, because the constrained check needs every output
timed, while the specification's limits budget ``scan_out`` in SHIFT alone.
That output delay made the APB chain's last flop a pclk-to-core crossing. The
next route (``route_full_03``) gates each chain end with ``scan_mode``, so
``scan_out`` is constant in FULL and LOW and needs no output delay there.
The record fault is only the missing ``--record``.
