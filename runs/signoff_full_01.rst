First whole sign-off run
========================

Run
---

``signoff run signoff/heliotrope_sce.toml -j 6 -D layout=build/snap1`` on a
copy of the layout of the first route (``route_full_01``), at commit
5cb5ce9 of the configuration, 50 minutes.

Result
------

SIGNOFF FAIL. 25 checks pass: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, clocks, constrained, exceptions and
goals. Antenna, levels, frozen, rebuilt and faults do not apply.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  slack        fail hold/SHIFT/SS: -0.43792 ns, u_control.u_apb_registers.request$_DFFE_PP_/QN
                        to u_control.u_core_registers.u_sync_request.first$_DFF_P_/D; 101 of 37923 endpoints miss
                      fail output_hold/SHIFT/SS: -0.29906 ns, u_control.u_apb_registers.prdata[8]$_SDFF_PP0_/QN
                        to scan_out[0]; 35 of 467 endpoints miss
   FAIL  sdc          fail output_delay/FULL: scan_out[10] and 14 more: no [[timing.port]] gives output_ns
                      fail output_delay/LOW: the same
   ERROR record       runs/signoff.csv has no row for heliotrope_sce

Figures: setup slack +31.3 ps (FULL, SS), 168.4 mW at the FULL period on the
workload (macro power by the specification's estimate), die 62,814 um2,
727,690 um of signal wire. The IR drop passes its 3% limit; the
figure rests on the macro power estimates. The rtl check rests on 20,000
random cycles for 16 of 38,352 compare points, the guard's contribution
register of the realigner.

Causes and fixes
----------------

The SHIFT hold misses and the missing port buffer are fixed by the second
route (``route_full_02``): SHIFT joins the clock-tree builder's scenes, so the
APB registers reach the core's latency, and scan_clk has a port buffer. The
sdc fault comes from a gap in the specification's limits: they give scan_out
a budget in SHIFT alone, while the constrained check needs an output delay on
every output in every mode. A false path to scan_out in FULL and LOW was
tried in the run of the timing groups on the second route: the sdc check then
passed, but the false path matched no path and constrained failed on the 16
scan_out ports. The constraints keep the output delay of 0, and the item is
listed as pending. The record row is written by the next run with ``--record``.
