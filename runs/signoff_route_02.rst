Sign-off timing of the second route
===================================

Run
---

``signoff run signoff/heliotrope_sce.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,crossings -j 8 --record
--out build/signoff/final`` on the layout of ``route_full_02``, with a
trial false path to scan_out in FULL and LOW, 23 minutes.

Result
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          32 of 32 items passed
   FAIL  exceptions   fail paths: 1 of 7 exceptions match no path in any mode: set_false_path at
                      constraints/heliotrope_sce_ports.sdc:71
   FAIL  constrained  fail output_delay/FULL: 16 outputs have no set_output_delay: scan_out[0] ...
   FAIL  crossings    fail other/u_control.u_apb_registers.*: matches no crossing

Setup, hold, recovery and removal pass in FULL, LOW and SHIFT at SS, TT and
FF, so the SHIFT hold misses of the first route are gone, and scan_clk now
has its port buffer. The false path to scan_out was withdrawn (see
``signoff_full_01``), and the crossing entry for the APB chain's end at
scan_out was removed; crossings then pass 14 of 14 on this layout
(``--only crossings``). The run wrote runs/signoff.csv.
