# Heliotrope-SCE

Heliotrope-SCE is the NVMe simple-copy offload engine of an SSD controller. It
executes Copy commands of up to 128 source ranges without host transfer: it
reads the source as 4 KiB map units from the flash backend, puts the returns
back in order, checks and rewrites the Type 1 protection information, packs
the blocks into 16 KiB program units and reports every destination map unit
to the FTL. The block is one flat ASAP7 level, `heliotrope_sce`, with 20 SRAM
macros, closed at 1.2 GHz (FULL) and 800 MHz (LOW) from one layout, with a
100 MHz scan shift mode (SHIFT).

![placed cells by unit, with the clock tree, spare cells and pins](runs/layout_units.png)

The picture shows the routed database with its cells coloured by unit, the
clock tree between its buffers and the spare cells along the logic band; the
wires by layer are in runs/layout_routing.png. Both are drawn by
flow/picture_placed.py from the flow's final DEF at commit a13e442 and later.

The layout is being re-closed with a fixed outline and spare cells. The
figures below are those of the last signed-off layout, before that change.

The routed block passes the whole sign-off: `make signoff` at commit 7b9dcf0
ends in SIGNOFF PASS with 29 checks in FULL, LOW and SHIFT, and every project
check passes. A clean checkout of commit 3d82928, the same layout, gave the
same verdict from an empty build folder in 21 minutes. The RTL is frozen. The
figures below come from those runs (`runs/route_full_03.rst`, figures in
runs/signoff.csv) unless another run is named.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation | +57.2 ps | sign-off, route_full_03, commit 7b9dcf0 |
| Setup at SS with 5% OCV, LOW | no violation | +273.5 ps | sign-off, route_full_03, commit 7b9dcf0 |
| Setup in SHIFT | no violation | +637.2 ps | sign-off, route_full_03, commit 7b9dcf0 |
| Hold at SS and FF, every mode | no violation | +14.0 ps at FF, +38.8 ps at SS | sign-off, route_full_03, commit 7b9dcf0 |
| Clock skew, FULL and LOW | 80 ps | 48.3 ps | clock report, route_full_03, commit 7b9dcf0 |
| Insertion delay, FULL and LOW | 350 ps | 312.8 and 314.4 ps | clock report, route_full_03, commit 7b9dcf0 |
| Port registers about their mean | 30 ps | 16.8 ps (sign-off's port skew 18.9 ps) | clock report and sign-off, route_full_03, commit 7b9dcf0 |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload`) | sign-off, route_full_03, commit 7b9dcf0 |
| Rate switch | within 10 clk_b cycles | 8.97 cycles, worst of 40 seeds | clock-root bench, commit da9dbb1 |
| Narrowest pulse at the clock root | at least 416.667 ps | 416.667 ps | clock-root bench, commit da9dbb1 |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | reorder buffer, commit b0567dd |
| Outline | 4:1, 53% starting utilization | 501.390 x 125.280 um, 52.9% | RTL freeze, commit 729b469 (runs/rtl_freeze.rst) |
| Placed instances | about 50,000 | 46,181 cells, 9,717 taps, 20 macros | sign-off, route_full_03, commit 7b9dcf0 |
| SLVT share | at most 35% of instances | 7.1% of 46,181 placed cells | targets check, route_full_03, commit 7b9dcf0 |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 773, APB on its own | scan report, route_full_03, commit 7b9dcf0 |
| Static IR drop | 3% per rail (estimate) | 2.10% (14.7 mV) | sign-off, route_full_03, commit 7b9dcf0 |
| DRC, LVS | clean | pass (the kit's stock markers aside) | sign-off, route_full_03, commit 7b9dcf0 |
| Testbench | every run passes | 10 of 10 runs, on the RTL and both netlists | sign-off, route_full_03, commit 7b9dcf0 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | sign-off, route_full_03, commit 7b9dcf0 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | sign-off, route_full_03, commit 7b9dcf0 |

The bench figures `bench_rate_switch_apb_clkb_cycles` (24) and
`bench_max_release_latency` (146) in runs/signoff.csv measure other spans
than the two targets: the whole APB access of a rate switch up to PREADY, and
a map unit's last return beat to its first program beat. The Heliotrope-SCE
verification description gives both.

## What is open

- Power and IR drop rest on the specification's macro power figures, and
  every path through a macro on the macros' typical timing views with a 10%
  derate, so those results are estimates.
- Three of the 30 drawn mutants survive, and no port shows them: a constant
  pad bit of the range-table entry, written and never read; the power-on
  reset of the first core-reset synchronizer stage, which loads the inverted
  `rst_n`, high throughout a power-on reset, on every core clock edge anyway;
  and the reset value of `copied_valid`, whose count is 0 after a reset. The
  bench's check that every port stays closed through the second edge after
  `rst_n` rises came from the second one, and catches the variant of it that
  keeps `first` unchanged during the power-on reset.
- The hold ECO repaired 22 endpoints with 1,096 buffers; the sign-off hold
  margin is 14 ps at FF. The flow reads hold on short scan_in paths up to
  7 ps above sign-off, and the cause was not traced.
- The sign-off DRC deck judges 133 of the die's 663 windows, as the command
  draws them.

## Building and checking

The flow needs the installed `signoff` command (the project's sign-off) and
the four design tools that tools/README.rst lists with their versions and
steps. `build/` must be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: sign-off's lock, design, bench, coverage and mutants; the flow through global placement with its constraint, macro and supply checks; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; the clock-root bench and the four-state simulation |
| `make flow-layout` | synthesis to GDS, with the hold ECO on the routed database, pictures and timing reports |
| `make signoff` | the layout from the sources, the whole sign-off run, then every project check |
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, Liberty of FULL and LOW, netlist, SPEF, SDC, the pin order and the sign-off's timing and IR reports |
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
