# Heliotrope-SCE

Heliotrope-SCE is the NVMe simple-copy offload engine of an SSD controller. It
executes Copy commands of up to 128 source ranges without host transfer: it
reads the source as 4 KiB map units from the flash backend, puts the returns
back in order, checks and rewrites the Type 1 protection information, packs
the blocks into 16 KiB program units and reports every destination map unit
to the FTL. The block is one flat ASAP7 level, `heliotrope_sce`, with 20 SRAM
macros, closed at 1.2 GHz (FULL) and 800 MHz (LOW) from one layout, with a
100 MHz scan shift mode (SHIFT).

![routed layout](runs/layout.png)

The block is **not signed off**. It is routed to GDS, and the RTL is frozen.
The first whole sign-off run passed 25 checks and failed four, whose causes
have since been fixed in the flow and the constraints; no whole sign-off run
has yet been made on the second route. signoff/pending lists what is open.

## Targets and results

Figures of the layout come from the second route (`runs/route_full_02.rst`,
commit ec72d62, the flow's own extraction) unless a sign-off run is named.
`signoff_full_01` is the whole sign-off run on the first route
(`runs/signoff_full_01.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation | +28.2 ps (sign-off on the first route: +31.3 ps) | route_full_02, signoff_full_01 |
| Setup at SS with 5% OCV, LOW | no violation | +244.6 ps (first route: +248.0 ps) | route_full_02, signoff_full_01 |
| Hold at SS and FF, FULL and LOW | no violation | +33.6 ps SS, +8.3 ps FF (first route: +5.1 ps FF) | route_full_02, signoff_full_01 |
| Hold in SHIFT | no violation | +5.9 ps FF in the flow; -438 ps in sign-off on the first route, before the fix | route_full_02, signoff_full_01 |
| Clock skew, FULL and LOW | 80 ps | 37.5 ps | route_full_02 |
| Insertion delay, FULL and LOW | 350 ps | 319.4 and 320.7 ps | route_full_02 |
| Port registers about their mean | 30 ps | 14.5 ps | route_full_02 |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload`) | sign-off bench, commit 9270489 |
| Rate switch | within 10 clk_b cycles | 8.97 cycles, worst of 40 seeds | clock-root bench, commit da9dbb1 |
| Narrowest pulse at the clock root | at least 416.667 ps | 416.667 ps | clock-root bench, commit da9dbb1 |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | reorder buffer, commit b0567dd |
| Outline | 4:1, 53% starting utilization | 501.390 x 125.280 um, 52.9% | runs/rtl_freeze.rst |
| Placed instances | about 50,000 | 44,532 cells, 9,717 taps, 20 macros | route_full_01 |
| SLVT share | at most 35% of instances | 7.9% of the placed cells | targets check, route_full_01 |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 773, APB on its own | scan report, route_full_01 |
| Static IR drop | 3% per rail (estimate) | passes in sign-off | signoff_full_01 |
| DRC, LVS | clean | pass (the kit's stock markers aside) | signoff_full_01 |
| Testbench | every run passes | 10 of 10 runs | signoff_full_01 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | sign-off coverage, commit 3d2d021 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | signoff_full_01 |

## What is open

- No whole sign-off run has been made on the second route. Its timing groups
  pass (slack in every mode and corner, clocks, electrical, crossings;
  runs/signoff_route_02.rst, which also wrote runs/signoff.csv).
- The sdc check fails on scan_out in FULL and LOW: the specification's limits
  budget scan_out in SHIFT alone, while the constrained check needs an output
  delay on every output (signoff/pending).
- The post-tree insertion delay in LOW has only 10.3 ps of margin on
  placement estimates, and FULL setup has about 30 ps.
- Three mutants survive, and no port shows them: a range-table bit that is
  never read, the power-on reset of the first core-reset synchronizer stage,
  and the reset value of a count-valid flag whose count is then 0.
- The macros have typical timing views and a power estimate only, so timing
  through them, power and IR drop are estimates.

## Building and checking

The flow needs the installed `signoff` command (the project's sign-off) and
the four design tools that tools/README.rst lists with their versions and
steps. `build/` must be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: sign-off's lock, design, bench, coverage and mutants; the flow through global placement with its constraint, macro and supply checks; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; the clock-root bench and the four-state simulation |
| `make flow-layout` | synthesis to GDS, with pictures and timing reports |
| `make signoff` | the layout from the sources, the whole sign-off run, then every project check |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | the two release-protocol models (outside CI) |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- doc/specification.rst: the design, its units, memories, clocking, resets,
  floorplan and budgets, and the protocol models' findings
- doc/interface.rst: ports, transfer formats, registers and the outcome of
  requests that meet
- doc/integration.rst: views, pins, modes and the neighbors' obligations
- doc/verification.rst and doc/scan.rst: the testbench, the project's own
  checks and the scan chains
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
