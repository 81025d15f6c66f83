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
flow/picture_placed.py from the DEF of the layout closed for 1.3 GHz
(build/flow at commit 1e76601), which both grades sign off.

Work in progress: release 1.3, a 1.3 GHz speed grade (`heliotrope_sce_1300`,
clk_a at 769.231 ps in every mode) from one layout that also signs off at
1.2 GHz, on release 1.2's outline and pins. The repository's flow now closes
that layout against the 1.3 GHz grade, and `make signoff` runs both grades.
Both grades sign off on one layout, by runs in the project checkout, but
release 1.3 is not released. What stands, from runs at
commit ec069ad to 1e76601 (runs/speed_1300_01.rst, runs/speed_1300_02.rst):

- Release 1.2's block meets 1.3 GHz at +4.0 ps (FULL, SS), with seven
  endpoints below the grade's +10 ps goal.
- The first full layout for 1.3 GHz, from synthesis (build folder t13a),
  gave +28.4 ps of FULL setup and +7.2 ps of hold at sign-off of the 1.3 GHz
  grade, 6,887.6 um2 of cells and 181.1 mW (estimate). That whole sign-off
  failed only in faults, since the fault table named the 1.2 GHz runs (now
  fixed, not run again), and in record, which needs a first `--record` run.
- The whole sign-off of the 1.2 GHz grade on that layout passed 30 checks,
  with +65.9 ps of FULL setup, +7.2 ps of hold, 167.4 mW, and the hand-off
  views of release 1.2 rebuilt within their bars. It failed only in record,
  because FULL setup moved from release 1.2's +43.5 ps. The layout rebuilt in
  build/flow from commit 1e76601 has the same GDS (SHA-256 804f1d70...).
- `signoff run signoff/heliotrope_sce.toml --record` on build/flow gave
  SIGNOFF PASS heliotrope_sce: 30 passed (record N/A as it renews the
  figures), so the 1.2 GHz grade signs off on the new layout.
- `signoff run signoff/heliotrope_sce_1300.toml --record` on the same
  layout gave SIGNOFF PASS heliotrope_sce_1300: 29 passed (rebuilt N/A, as
  no 1.3 GHz hand-off view is kept yet), +28.4 ps FULL setup, +7.2 ps hold.
- Not done: the hand-off views of the
  1.3 GHz grade, the release runs from a clean checkout, the documents'
  speed-grade sections and the tag `v1.3`.

Release 1.2 (tag `v1.2`, commit deddaba) signs off; the text below describes
it.

Release 1.2 (tag `v1.2`) signs off. In a shallow clone with no tags or
history, an empty build folder and an empty HOME, `make signoff
SIGNOFF_ARGS=--record` rebuilt release 1.1's block from the sources, found
its GDS equal to release 1.1's SHA-256, made the change and gave SIGNOFF PASS
with 30 checks at commit c7c370c, and `make signoff SIGNOFF_ARGS=--release`
at commit 8cbcd89, which adds that record, gave SIGNOFF PASS with 31 checks
and every project check passing. `make handoff handoff-checks` then built
and checked every hand-off view (runs/release_1_2.rst, doc/release.rst).

Release 1.2 answers the question that release 1.1 left open: a return of the
other generation for a slot whose read is outstanding and not stale is
dropped, counted in `DROPPED` and now sets `STATUS.PROTOCOL`, as the
interface's table of read returns gives for every class of return. The
change is one statement of the RTL, made on release 1.1's routed block in
the metal layers alone: one input of an existing AND2 moves from the QN of
`port_outstanding` to the QN of `port_stale`, no cell is added or moved, two
nets are routed again, and the masks M2, V2, M3, V3 and M4 change
(runs/eco_metal_02.rst). `make signoff` rebuilds release 1.1's block from
`rtl/` with the patch of `eco/` reversed, checks its GDS against release
1.1's SHA-256, then makes the change. The RTL is frozen apart from this
change (runs/rtl_freeze.rst), the outline is fixed, and the block carries
480 spare cells for metal-only changes.

## Targets and results

Figures of release 1.2 from the record run at commit c7c370c and its layout,
confirmed by the release run at commit 8cbcd89, unless another run is named, with release 1.1's (commit 9baca99) beside each
row that moved. Timing, area, power and the clock figures are those of
release 1.1, because the change touches none of the paths or cells that set
them.

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation; at least +40 ps kept | +43.5 ps | | sign-off |
| Setup at SS with 5% OCV, LOW | no violation; at least +200 ps kept | +259.4 ps | | sign-off |
| Setup in SHIFT | no violation | +639.0 ps | | sign-off |
| Hold at SS and FF, every mode | no violation; at least +6 ps at FF | +7.2 ps at FF, +21.2 ps at SS | | sign-off |
| Metal-only change | no cell added or moved; the fewest masks | 0 cells added, removed, resized or moved; 2 nets routed again; masks M2, V2, M3, V3, M4; base layers, M1, V1 and V4 to M9 unchanged | | sign-off's frozen check, runs/eco_metal_02.rst |
| Equivalence of the changed block with the RTL | proved | proved (equiv with the synthesis of `rtl/`, rtl with `rtl/`; own proof with the scan outputs taken off) | | sign-off, `make eco-equiv` |
| Hold cells, all repair steps | at most 3,000 and 300 um2 | 1,774, 131.1 um2 | | release 1.1's `make hold-buffers` (runs/hold_cells_01.rst) |
| Standard-cell area, taps and fill left out | at most 7,000 um2 | 6,875.8 um2 | | sign-off |
| Power on the sign-off workload | recorded | 167.3 mW (estimate) | | sign-off |
| Clock skew, FULL and LOW, macros counted | 80 ps | 51.2 ps at SS, 32.3 ps at FF | | clock report |
| Insertion delay, FULL and LOW | 350 ps | 313.6 ps (FULL) and 314.9 ps (LOW) at SS | | clock report |
| Port registers about their mean | 30 ps | 15.4 ps at SS, 11.2 ps at FF (sign-off's port skew 18.4 ps) | | clock report and sign-off |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload`) | | sign-off |
| Rate switch | within 10 clk_b cycles | 8.97 cycles, worst of 40 seeds at release 1.2; seed 29 of the clock-root bench now fails on a two-state start that never resets the selection flop, a simulation artefact listed as open; 8.834 (1.2 GHz) and 8.789 (1.3 GHz) over seeds 1 to 8 | | clock-root bench, commits da9dbb1 and 3f9d407 |
| Narrowest pulse at the clock root | at least 416.667 ps | 416.667 ps | | clock-root bench, commit da9dbb1 |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | | reorder buffer, commit b0567dd |
| Outline | 4:1, 53% starting utilization; die area at most 62,815 um2 | 501.390 x 125.280 um (62,814 um2), 52.9% | | RTL freeze (runs/rtl_freeze.rst), fixed since; goal in sign-off |
| Placed instances | about 50,000 | 38,307 cells (480 spare cells among them), 9,717 taps, 20 macros; the reorder depth sets the size (specification, Floorplan) | | sign-off |
| SLVT share | at most 35% of instances | 7.6% of 38,307 placed cells | | targets check |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 773, APB on its own; shift simulation through every chain of the changed netlist | shift simulation of the stitched netlist | scan report, scan shift simulation |
| Static IR drop | 3% per rail (estimate) | 2.10% (14.7 mV) | | sign-off |
| DRC, LVS | clean | pass (the kit's stock markers aside) | | sign-off |
| Testbench | every run passes | 11 of 11 runs, on the RTL and both netlists; every class of read return checked, `PROTOCOL` included | 10 of 10 runs | sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | | sign-off |
| Planted faults of the review findings | each caught | 15 of 15 | 12 of 12 | sign-off |
| Message model | no error, deadlock or liveness failure; the protocol check fails on both changed rules | 49,135 states below 1 s; both changed copies fail | 4,693 states | `make model`, `make model-faults` |
| Hand-off views | read alone, equal to the block; pins, LEF and SDC of release 1.1 | plain SDC equal to the project's constraints in every port group; models within 1.31 ps of the changed block; 14 kept views equal to the built ones; LEF, pin order and SDC equal to release 1.1's; 18 views equal to the manifest | models within 1.31 ps | hand-off checks and sign-off |

The bench figures `bench_rate_switch_apb_clkb_cycles` (24) and
`bench_max_release_latency` (146) in runs/signoff.csv measure other spans
than the two targets: the whole APB access of a rate switch up to PREADY, and
a map unit's last return beat to its first program beat. The Heliotrope-SCE
verification description gives both.

## What is open

- Seed 29 of the clock-root bench fails at both periods: the two-state
  random start leaves the clock selection flop at LOW with its reset
  synchronizer already high, so no reset edge reaches it in simulation.

- Power and IR drop rest on the specification's macro power figures, and
  every path through a macro on the macros' typical timing views with a 10%
  derate, so those results are estimates.
- Three of the 30 drawn mutants survive, and no port shows them: a constant
  pad bit of the range-table entry, written and never read; the power-on
  reset of the first core-reset synchronizer stage, which loads the inverted
  `rst_n`, high throughout a power-on reset, on every core clock edge anyway;
  and the reset value of `copied_valid`, whose count is 0 after a reset.
- A map unit is judged by its slot's state at its last beat. A foreign map
  unit that a core reset or a new read on its slot interrupts can go unseen,
  and after two core resets the slot's own return can be written as a new
  read's data (design review M1 and M2, counterexamples 4 and 5 of the
  message model). Only a backend that breaks the interface sends such a
  unit. The interface states the outcome; the message model leaves these
  cases out of its passing run and the bench does not run them. A fix needs
  logic on the return-end lookup, one of the tightest FULL paths, so it waits
  for the next full layout.
- The flow's timing sessions restate each output delay against the clock
  edge, as sign-off reads its reference pin, and read the output ports within
  1.6 ps of sign-off. A path under `set_max_delay -ignore_clock_latency` into
  an output (`scan_mode` to `scan_out` in SHIFT) then reads about 0.5 ns above
  sign-off, on 5.9 ns of slack. Input paths through a gate whose inputs carry
  one signal read up to 6.5 ps below sign-off in the flow, because its timer
  takes those inputs as switching together (runs/output_port_setup_01.rst).
- FULL setup keeps +43.5 ps, 3.5 ps above the +40 ps that each release must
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
- The metal-only ECO stage's antenna rounds and its retry after a router
  stop at a pin have never been triggered, and no change has yet needed its
  spare cells. The router cannot be kept off a layer for one net, so the
  branch of release 1.2's change took M4 and V3 beside the three layers that
  a new connection to a cell pin needs (runs/eco_metal_02.rst).
- The start block of a metal-only change was not built at other thread
  counts; `make` pins them for it, and the hash check was seen to fail only
  on a GDS changed by hand.
- `make lint` fails as it stands: its file list has no model of the clock
  gate `ICGx2_ASAP7_75t_R` that `rtl/sce_clock_gate.sv` uses. It is not part
  of CI or sign-off.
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
| `make ci` | the CI checks: sign-off's lock, design, bench, coverage and mutants; the flow through global placement with its constraint, macro and supply checks; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; the clock-root bench and the four-state simulation; the patch of eco/ reversed onto `rtl/` |
| `make signoff` | the released layout and the kept hand-off views from the sources, the whole sign-off run, then every project check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, Liberty of FULL and LOW, netlist, SPEF, plain SDC of each mode and corner, the pin order of each neighbour, the manifest and the sign-off's timing and IR reports |
| `make handoff-checks` | the hand-off constraints read alone, the timing models against the block, the pin order and the views against handoff/MANIFEST |
| `make release-layout` | the layout of release 1.2: release 1.1's block rebuilt in build/base and checked against its SHA-256, the metal-only change of eco/, extraction, timing, GDS, masks report and pictures |
| `make base-layout` | release 1.1's block alone, from `rtl/` with the patch of eco/ reversed |
| `make eco-change`, `make eco-change-check` | the change file derived from the synthesis of `rtl/` against release 1.1's netlist, written into eco/ or compared with it |
| `make flow-eco-metal [ECO_CHANGE=FILE]` | a metal-only change on the start block, with its timing, GDS and masks |
| `make eco-equiv` | equivalence of the changed block's netlist with `rtl/` |
| `make flow-layout` | the full flow of `rtl/` to GDS, the start of the next full layout |
| `make correlate` | sign-off's worst paths timed in the flow's own session, on the full flow's layout |
| `make hold-buffers` | the hold cells of the tree, global-route and ECO steps of the full flow by the class of path that each serves |
| `make macro-clock` | each macro's clock against the registers that write it, its input hold and its read and write setup, on the full flow's layout |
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
  power, scan, the neighbors' obligations and the procedure for metal-only
  changes
- doc/release.rst: what releases 1.0, 1.1 and 1.2 hold, their commits, and how to rebuild and check each
- doc/verification.rst and doc/scan.rst: the testbench, the project's own
  checks and the scan chains
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
