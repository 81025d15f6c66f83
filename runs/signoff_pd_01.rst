Sign-off timing of the first routed block
=========================================

Run
---

``signoff run signoff/heliotrope_sce.toml --only slack,electrical,clocks --out
build/signoff/pd`` on ``build/flow/final.def`` of the run recorded as the
first route of the full RTL. Sign-off extracts its own parasitics and times
FULL, LOW and SHIFT one corner at a time (SS, TT, FF) with 5% OCV and 10% on
the fakeram views.

FULL and LOW against the flow's own timing
------------------------------------------

================ ======================== ========================
Check            Sign-off                 Flow (extracted, SS/FF)
================ ======================== ========================
FULL setup, SS   +31.3 ps                 +34.8 ps
LOW setup, SS    +248.0 ps                +233.0 ps
hold, SS         +31.2 ps                 +29.8 ps
hold, FF         +5.1 ps                  +5.7 ps
hold, TT         +17.2 ps                 not timed
================ ======================== ========================

Every setup, hold, recovery and removal item of FULL and LOW passes, at all
three corners. The flow's figures lie within 3.5 ps of sign-off's in FULL;
LOW's setup differs by 15 ps, on paths with 0.25 ns to spare.

What failed
-----------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  slack        66 of 72 items passed
           fail hold/SHIFT/SS: -0.43792 ns (at least 0), u_control.u_apb_registers.request$_DFFE_PP_/QN
                to u_control.u_core_registers.u_sync_request.first$_DFF_P_/D; 101 of 37923 endpoints miss
           fail output_hold/SHIFT/SS: -0.29906 ns (at least 0), u_control.u_apb_registers.prdata[8]$_SDFF_PP0_/QN
                to scan_out[0]; 35 of 467 endpoints miss

Both belong to SHIFT, which the flow neither times nor repairs: its scenes
are FULL and LOW.

* In SHIFT, scan_clk drives the APB tree (about 120 ps of insertion) and the
  core tree (about 300 ps) alike, so paths from APB registers into the core's
  synchronizers become paths within one clock, launched about 180 ps before
  their capture, and fail hold by up to 438 ps. The same holds for the APB
  chain's scan_out[0] against the output delay, which counts from the core
  registers' mean arrival.
* scan_clk enters the two scan gates of the clock root with no buffer, since
  the flow buffers no clock port.

Fixes to weigh
--------------

The APB tree can be built to the core tree's latency in SHIFT (the tree
builder balances trees that one clock drives, once SHIFT is among the flow's
modes), or SHIFT can join the hold repair as a third mode. The first costs
no hold buffers and gives pclk about 300 ps of insertion, which its 5 ns
period can carry. scan_clk's port needs a buffer ahead of both gates.

Clocks
------

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 1603 s
   figures: period_ns=0.83333 setup_slack_ns=0.031291 hold_slack_ns=-0.43792

The built tree, clock-pin slew at typical and the port registers' window
(5% of the period or 30 ps of their mean) pass in every mode and corner. The
run took 27 minutes, most of it in the clocks check; electrical and slack
took 10 minutes.
