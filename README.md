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

The block is **not signed off**. It is synthesized and placed on its
floorplan; the clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clocks | clk_a 1.2 GHz FULL, clk_b 800 MHz LOW, pclk 200 MHz, scan_clk 100 MHz | constrained in all three modes | constraints/ |
| Setup at SS with 5% OCV, FULL | WNS within 5% of the period (-42 ps) after placement | +36.8 ps, ideal clocks | runs/place_full_01.rst |
| Setup at SS with 5% OCV, LOW | within 5% (-63 ps) after placement | +253.0 ps, ideal clocks | runs/place_full_01.rst |
| Hold, SS and FF, 8 ps | no violation | +5.9 ps at SS with ideal clocks; FF not run | runs/place_full_01.rst |
| Testbench | every run passes | 10 of 10 runs pass | sign-off bench, commit 9270489 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | sign-off coverage, commit 3d2d021 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | sign-off mutants, commit 9270489 |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload`) | sign-off bench, commit 3d2d021 |
| Rate switch | within 10 clk_b cycles | 8.97 cycles, worst of 40 seeds | clock-root bench, commit da9dbb1 |
| Narrowest pulse at the clock root | at least 416.667 ps | 416.667 ps | clock-root bench, commit da9dbb1 |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | reorder buffer, commit b0567dd |
| Outline | 4:1, 53% starting utilization | 501.4 x 125.3 um, 53.0% | runs/place_full_01.rst |
| Placed instances | about 50,000 | 45,766 before the clock tree and hold repair | runs/first_synthesis.rst |
| SLVT share | at most 35% of instances | 7.5% of placed cells | runs/place_full_01.rst |
| Scan | 16 chains of at most 800 flops | 12,081 scan flops swapped, chains not stitched | runs/first_synthesis.rst |
| Clock tree | skew 80 ps, insertion 350 ps | not built | open |
| Static IR drop | 3% per rail (estimate) | not run | open |
| DRC, LVS | clean | not run | open |

## What is open

- Clock tree, routing, GDS, parasitic timing, hold at FF, power and IR drop,
  DRC and LVS have not been run. signoff/pending lists each sign-off miss with
  its figure.
- Scan chains are swapped but not stitched, and the scan shift simulation has
  not run.
- Three mutants survive the testbench (a range-table bit that is never read,
  the power-on reset of the first core-reset synchronizer stage, and the reset
  value of a counter enable whose count is then 0); no port shows them.

## Building and checking

The flow needs the installed `signoff` command (the project's sign-off) and
the four design tools that tools/README.rst lists with their versions and
steps. `build/` must be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: sign-off's lock, design, bench and mutants; the flow through global placement with its constraint, macro and supply checks; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan check |
| `make flow-place` | synthesis, floorplan, scan flop swap, power grid and placement, with a picture |
| `make model` | the two release-protocol models (outside CI) |
| `make clock-root` | the clock-root bench: switch time and narrowest pulse |
| `make four-state` | four-state simulation: no control output unknown after each reset |
| `make signoff` | the whole sign-off run |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- doc/specification.rst: the design, its units, memories, clocking, resets,
  floorplan and budgets, and the protocol models' findings
- doc/interface.rst: ports, transfer formats, registers and the outcome of
  requests that meet
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
