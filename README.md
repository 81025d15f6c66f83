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

The picture shows the routed block with its cells coloured by unit, the clock
tree between its buffers, the spare cells along the logic band and the pins;
the wires by layer are in runs/layout_routing.png. Both are drawn by
flow/picture_placed.py from the final DEF of commit 3f9d407 (release 1.1).

Release 1.1 (tag `v1.1`) signs off. In a clean checkout with an empty build
folder and an empty HOME, `make signoff SIGNOFF_ARGS=--record` built the
layout of commit 3f9d407 from the sources and gave SIGNOFF PASS with 29
checks in FULL, LOW and SHIFT, and `make signoff SIGNOFF_ARGS=--release` at
commit 6a0c67e, which adds that record, gave SIGNOFF PASS with 30 checks and
every project check passing. `make handoff handoff-checks` then built and
checked every hand-off view (runs/release_1_1.rst, doc/release.rst). Release
1.1 keeps release 1.0's RTL, constraints, outline, pins and interface, and
repairs hold with the kit's hold cells at the ends that need them, with the
macro clocks ahead of their write registers: 1,774 hold cells where release
1.0 (tag `v1.0`) had 5,706 (runs/hold_cells_01.rst). The RTL is frozen
(runs/rtl_freeze.rst), the outline is fixed, and the block carries 480 spare
cells for metal-only changes.

## Targets and results

Figures of release 1.1 from the record run at commit 3f9d407 and its layout
unless another run is named, with release 1.0's (commit efe7049) beside each
row that moved.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation; at least +40 ps kept | +43.5 ps | +49.2 ps | sign-off |
| Setup at SS with 5% OCV, LOW | no violation; at least +200 ps kept | +259.4 ps | +265.3 ps | sign-off |
| Setup in SHIFT | no violation | +639.0 ps | +659.8 ps | sign-off |
| Hold at SS and FF, every mode | no violation; at least +6 ps at FF | +7.2 ps at FF, +21.2 ps at SS | +12.0 ps at FF, +43.2 ps at SS | sign-off |
| Hold cells, all repair steps | at most 3,000 and 300 um2 | 1,774, 131.1 um2 | 5,706, 476.5 um2 | `make hold-buffers` (runs/hold_cells_01.rst) |
| Standard-cell area, taps and fill left out | at most 7,000 um2 | 6,875.8 um2 | 7,218.9 um2 | sign-off |
| Power on the sign-off workload | recorded | 167.3 mW (estimate) | 168.2 mW | sign-off |
| Clock skew, FULL and LOW, macros counted | 80 ps | 51.2 ps at SS, 32.3 ps at FF | 39.3 ps, 34.1 ps | clock report |
| Insertion delay, FULL and LOW | 350 ps | 313.6 ps (FULL) and 314.9 ps (LOW) at SS | 313.8 ps, 315.4 ps | clock report |
| Port registers about their mean | 30 ps | 15.4 ps at SS, 11.2 ps at FF (sign-off's port skew 18.4 ps) | 14.9 ps, 10.6 ps (20.9 ps) | clock report and sign-off |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload`) | | sign-off |
| Rate switch | within 10 clk_b cycles | 8.97 cycles, worst of 40 seeds; 8.83 over the 8 seeds of the record run | | clock-root bench, commits da9dbb1 and 3f9d407 |
| Narrowest pulse at the clock root | at least 416.667 ps | 416.667 ps | | clock-root bench, commit da9dbb1 |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | | reorder buffer, commit b0567dd |
| Outline | 4:1, 53% starting utilization; die area at most 62,815 um2 | 501.390 x 125.280 um (62,814 um2), 52.9% | | RTL freeze (runs/rtl_freeze.rst), fixed since; goal in sign-off |
| Placed instances | about 50,000 | 38,307 cells (480 spare cells among them), 9,717 taps, 20 macros; the reorder depth sets the size (specification, Floorplan) | 42,207 cells | sign-off |
| SLVT share | at most 35% of instances | 7.6% of 38,307 placed cells | 7.8% of 42,207 | targets check |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 773, APB on its own | | scan report |
| Static IR drop | 3% per rail (estimate) | 2.10% (14.7 mV) | | sign-off |
| DRC, LVS | clean | pass (the kit's stock markers aside) | | sign-off |
| Testbench | every run passes | 10 of 10 runs, on the RTL and both netlists | | sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | | sign-off |
| Planted faults of the review findings | each caught | 12 of 12 | | sign-off |
| Hand-off views | read alone, equal to the block; pins and outline of release 1.0 | plain SDC equal to the project's constraints in every port group; models within 1.31 ps of the block at every port; 14 kept views equal to the built ones; pin order and LEF equal to release 1.0's | models within 1.3 ps | hand-off checks and sign-off |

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
  and the reset value of `copied_valid`, whose count is 0 after a reset.
- The interface does not say whether a return of the other generation for a
  slot whose read is outstanding sets `STATUS.PROTOCOL`. The RTL does not set
  it, and the bench does not check it.
- The flow's timing sessions restate each output delay against the clock
  edge, as sign-off reads its reference pin, and read the output ports within
  1.6 ps of sign-off. A path under `set_max_delay -ignore_clock_latency` into
  an output (`scan_mode` to `scan_out` in SHIFT) then reads about 0.5 ns above
  sign-off, on 5.9 ns of slack. Input paths through a gate whose inputs carry
  one signal read up to 6.5 ps below sign-off in the flow, because its timer
  takes those inputs as switching together (runs/output_port_setup_01.rst).
- FULL setup keeps +43.5 ps, 3.5 ps above the +40 ps that release 1.1 must
  keep. The worst path, `mupd_ready` to `u_packer.u_update.count[2]`, has no
  hold cell; it came out 12 ps slower than in the first trial of release 1.1,
  and the cause was not traced (runs/hold_cells_01.rst).
- Input port registers take one or two hold cells a bit (1,028 cells in
  all). The binding check is SHIFT at FF, where the 5% early and late derate
  on the long scan clock path, with no reconvergence credit between a port
  and a register, asks about 57 ps of a bit; the registers themselves are
  clocked at the mean (runs/hold_cells_01.rst).
- The macro clock rule reaches its lead of 22 ps ahead of the write
  registers for no macro. The chains of the packer's macros moved up the tree
  but share their higher taps, and the reorder and command macros cannot move
  a whole level without breaking the skew floor (runs/macro_clock_01.rst).
- The route and ECO stages count the router's violations with an option of
  the layout tool that OpenROAD lacks (tools/README.rst).
- The metal-only ECO stage was tried on throw-away changes only; its antenna
  rounds and its retry after a router stop at a pin were never triggered.
- The sign-off DRC deck judges 133 of the die's 663 windows, as the command
  draws them.

## Building and checking

The flow needs the installed `signoff` command (the project's sign-off) and
the four design tools that tools/README.rst lists with their versions and
steps. `build/` must be a link to a folder outside the checkout. The layout
repeats bit for bit at the thread counts that `make` sets (four, eight from
the clock tree on); give no other `THREADS` to a build that is compared with
the kept views.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: sign-off's lock, design, bench, coverage and mutants; the flow through global placement with its constraint, macro and supply checks; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; the clock-root bench and the four-state simulation |
| `make flow-layout` | synthesis to GDS, with spare cells, the hold ECO on the routed database, extraction, pictures and timing reports |
| `make signoff` | the layout and the kept hand-off views from the sources, the whole sign-off run, then every project check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, Liberty of FULL and LOW, netlist, SPEF, plain SDC of each mode and corner, the pin order of each neighbour, the manifest and the sign-off's timing and IR reports |
| `make handoff-checks` | the hand-off constraints read alone, the timing models against the block, the pin order and the views against handoff/MANIFEST |
| `make flow-eco-metal ECO_CHANGE=FILE` | a metal-only change on the spare cells of the routed block, with its timing and GDS |
| `make correlate` | sign-off's worst paths timed in the flow's own session |
| `make hold-buffers` | the hold cells of the tree, global-route and ECO steps by the class of path that each serves |
| `make macro-clock` | each macro's clock against the registers that write it, its input hold and its read and write setup |
| `make hold-estimate-error` | hold slack of the tree's and the global route's parasitic estimates against the routed block's extraction, by path class |
| `make model` | the two release-protocol models (outside CI) |
| `make model-faults` | two copies of the message model with another `STATUS.PROTOCOL` rule, each of which must fail its protocol check (outside CI) |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- doc/specification.rst: the design, its units, memories, clocking, resets,
  floorplan and budgets, and the protocol models' findings
- doc/interface.rst: ports, transfer formats, registers and the outcome of
  requests that meet
- doc/integration.rst: views, constraints, timing models, pins, clocks,
  power, scan, the neighbors' obligations and the metal-only ECO procedure
- doc/release.rst: what releases 1.0 and 1.1 hold and how to rebuild and check each
- doc/verification.rst and doc/scan.rst: the testbench, the project's own
  checks and the scan chains
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
