# Heliotrope-SCE

Heliotrope-SCE is the NVMe simple-copy offload engine of an SSD controller. It
executes Copy commands of up to 128 source ranges without host transfer: it
reads the source as 4 KiB map units from the flash backend, puts the returns
back in order, checks and rewrites the Type 1 protection information, packs
the blocks into 16 KiB program units and reports every destination map unit
to the FTL. The block is one flat ASAP7 level, `heliotrope_sce`, with 20 SRAM
macros, closed at 1.2 GHz or 1.3 GHz (FULL, two speed grades) and 800 MHz
(LOW) from one layout, with a 100 MHz scan shift mode (SHIFT).

![placed cells by unit, with the clock tree, spare cells and pins](runs/layout_units.png)

The picture shows the routed block with its cells coloured by unit, the clock
tree between its buffers, the spare cells along the logic band and the pins;
the wires by layer are in runs/layout_routing.png. Both are drawn by
flow/picture_placed.py from the DEF of release 1.7's routed block.

One layout signs off in two pin-compatible speed grades: `heliotrope_sce` at
1.2 GHz and `heliotrope_sce_1300`, with clk_a at 769.231 ps in every mode (16
channels x 2600 MT/s over 32 bytes). Both grades share the GDS, netlist and
SPEF, and each has its own constraints and timing models
(doc/integration.rst).

Release 1.7 mends the descriptor intake for a header that interrupts a
command and is a new layout from synthesis. Such a header is now loaded at
once, and the interrupted command waits for its reject token in a queue of
four, so the new command's range beats are taken in the cycles after its
header. A descriptor offered back to back is therefore accepted within 129
cycles of its header, also when its header interrupts a command, with up to
four such headers in a row, and an FTL that holds `mupd_ready` low inside a
descriptor and keeps to that limit cannot stall the engine
(doc/interface.rst, Copy descriptor; doc/integration.rst, Obligations of the
neighbors). Synthesis leaves out the kit's full adder, whose arc between its
two outputs the timing models drop (runs/models_01.rst). The layout keeps
release 1.3's outline, pins and pin order: the LEF and the three pin order
files are unchanged, and the mean clock arrival at the port registers stays
within 5 ps of release 1.3's, to which both neighbors are balanced. Release
1.5's metal-only change, its scripts and patches (eco/framing.*, `make
flow-eco-metal`) stay in the tree outside the build and CI, and run at commit
6e823e3 (tag `v1.5`).

Release 1.7 (tag `v1.7`, release run at commit 89c520c) signs off in both
grades. `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS for both
grades in the project checkout at commit 1dced8f, and commit 89c520c adds
that record. In a shallow clone with no tags or history, an empty build
folder, an empty HOME and the locked limits beside it, `make signoff
SIGNOFF_ARGS=--release` at commit 89c520c built the layout from synthesis,
with a GDS equal bit for bit to the project checkout's, and every project
check passed. Its 1.3 GHz grade passed, and its 1.2 GHz grade failed only its
faults check, which stopped when the disk of the build folders ran full. With
the disk cleared, that grade was run again alone with the release bars in
the same clone, on the same layout:

    SIGNOFF PASS heliotrope_sce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS heliotrope_sce_1300: 31 passed; not applicable: frozen, antenna, levels

with the lock and record checks among the passed checks. `make handoff-checks`
and `make handoff` then checked and built every hand-off view of both grades
in the same clone, and CI passed at commit 89c520c (runs/release_1_7.rst,
doc/release.rst). The locked limits give their APB budget to the `apb_`
ports alone, so the common sign-off configuration gives `presetn` the same
2.0 ns in FULL and LOW. `signoff/pending` is empty, and `signoff lock`
passes in the project checkout.

Commit a8d2e57 corrects the interface's account of when an interrupted
command leaves the queue of four and of which beats wait after a fifth
interrupting header, with the same correction in the integration notes, the
verification description and a bench comment. It changes no RTL, constraint
or layout file, so the release 1.7 figures below still stand; sign-off's
bench group passed in the project checkout (18 of 18, figures unchanged) and
CI passed at that commit in a fresh clone with an empty HOME (21 min 16 s).

Earlier releases, their commits and how to rebuild each are in
doc/release.rst.

## Targets and results

Figures of release 1.7 from the record run at commit 1dced8f and its layout,
which the release run at commit 89c520c rebuilt bit for bit, unless another
run is named, with release 1.6's (commit d94bb70) beside each
row that moved. Both grades are judged on the same layout, so a row with one
figure holds for both.

| Target | Limit | 1.3 GHz grade | 1.2 GHz grade | Release 1.6 | Run |
|---|---|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation; at least +10 ps kept at 1.3 GHz and +40 ps at 1.2 GHz | +28.1 ps, on `mupd_ready` into the map update queue's released count | +62.4 ps, on the same path | +25.6 ps, +63.1 ps | sign-off |
| Setup at SS with 5% OCV, LOW | no violation; at least +200 ps kept | +278.6 ps | the same | +291.9 ps | sign-off |
| Setup in SHIFT | no violation | +454.6 ps | +518.7 ps | +607.4 ps, +671.5 ps | sign-off |
| Hold at SS and FF, every mode | no violation; at least +6 ps at FF | +7.2 ps at FF in every mode, +22.4 ps at SS (SHIFT) | the same | +7.2 ps at FF, +30.4 ps at SS | sign-off |
| `presetn` against `pclk` | the APB budget of 2.0 ns with a hold check in FULL and LOW, arcs in the timing models | setup and hold checked at the APB register inputs that it reaches, in FULL and LOW of both grades; setup and hold arcs to `pclk` in all 8 models | the same | | `make presetn-check` in CI, hand-off checks, sign-off's sdc |
| Descriptor acceptance | within 129 cycles of the header, beats offered back to back | every range beat of a descriptor taken at its first offer after the header, in every run, also after a header that interrupts a command, with up to four such headers in a row; 3 cycles for 3 ranges after a header that interrupts a command, with every return held for 3,000 cycles; no stall with `mupd_ready` held low inside each descriptor and every second descriptor cut | the same | 3,903 cycles after an interrupting header, and a stall | bench |
| Equivalence of the netlists with the RTL | proved | proved | proved | | sign-off's equiv and rtl, CI |
| Hold cells, all repair steps | at most 3,000 and 300 um2 | 1,992, 148.1 um2 (1,184 behind the tree, 773 at global route, 35 in the ECO) | the same | 2,315, 174.6 um2 | `make hold-buffers` |
| Standard-cell area, taps and fill left out | growth over the previous release given by cause | 7,121.2 um2: the reject queue of the descriptor intake (251 flops: four commands' `CID` and `SDLBA[47:3]`, and its pointers), adders built without the full adder and the new layout's repair cells, with 323 fewer hold cells | the same | 6,980.8 um2 | sign-off |
| Power on the sign-off workload | recorded, against release 1.6's | 182.0 mW (181.951, estimate) | 168.3 mW (168.260, estimate) | 181.410 mW, 167.760 mW | sign-off |
| Clock skew, FULL and LOW, macros counted | 80 ps | 54.1 ps at SS, 36.1 ps at FF | the same | 52.0 ps, 33.0 ps | clock report |
| Insertion delay, FULL and LOW | 350 ps | 322.2 ps (FULL) and 322.6 ps (LOW) at SS | the same | 326.6 ps, 326.5 ps | clock report |
| Port registers about their mean | 30 ps | 13.6 ps at SS, 15.7 ps at FF (sign-off's port skew 28.0 ps) | the same | 19.2 ps, 17.6 ps (23.1 ps) | clock report and sign-off |
| Mean clock arrival at the port registers | within 5 ps of release 1.3's, to which the neighbors are balanced | FULL 281.4 ps at SS (+0.1), 180.0 ps at FF (-0.6); LOW 281.9 ps (-0.9), 180.7 ps (-0.9) | the same | 280.6, 181.3, 280.7, 181.5 ps | clock report |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload` at 0.769231 ns) | 997 | | sign-off |
| Rate switch | within 10 clk_b cycles | 8.811 cycles, worst of seeds 1 to 40 | 8.972 cycles | | clock-root bench |
| Narrowest pulse at the clock root | at least half the generated clk_a period (384.616 ps at 1.3 GHz, 416.667 ps at 1.2 GHz) | 384.616 ps | 416.667 ps | | clock-root bench |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | the same | | reorder buffer, commit b0567dd |
| Outline and pins | 501.390 x 125.280 um; release 1.3's pins and pin order | 501.390 x 125.280 um (62,814 um2); LEF and three pin order files unchanged since release 1.3 | the same | | sign-off's rebuilt check, `make handoff-check-pins` |
| Placed instances | about 50,000 | 40,269 cells (480 spare cells among them, all unused), 9,717 taps, 20 macros; the reorder depth sets the size (specification, Floorplan) | the same | 39,805 | sign-off |
| SLVT share | at most 35% of instances | 9.9% of 40,269 placed cells | the same | 10.8% | targets check |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 791; shift simulation through every chain of the final netlist, 0 mismatches; every spare flop outside the chains (doc/scan.rst) | the same | longest 774 | scan report, scan shift simulation |
| Static IR drop | 3% per rail (estimate) | 2.27% (15.9 mV) | 2.10% (14.7 mV) | 2.28%, 2.11% | sign-off |
| DRC, LVS | clean | pass (the kit's stock markers aside) | the same | | sign-off |
| Testbench | every run passes | 12 of 12 runs at 0.769231 ns, on the RTL and both netlists | 12 of 12 runs at 0.833334 ns | | sign-off |
| Coincident clock edges at 1.3 GHz | each run that reaches one passes and counts it once | 6 runs reach the first common rising edge at 30,048.125 ns, all pass | n/a | 6 runs | `make coincident-edge` in CI at commit 89c520c |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches at 0.769231 ns | the same at 0.833334 ns | 99.7%, 99.6% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | the same | | sign-off |
| Planted faults of the review findings | each caught | 27 of 27, each failing its run at 0.769231 ns | 27 of 27 | 26 of 26 | sign-off |
| Message model | no error, deadlock or liveness failure; each changed copy fails its check | 1,554,137 and 63,972 states, both pass; the eight changed copies fail | the same | | `make model`, `make model-faults` at commit 664b466 |
| Hand-off views | read alone, equal to the block; LEF and pin order of release 1.3 | 12 plain SDC files pass the check against the project's constraints, `presetn`'s rules among them; 8 models within 1.44 ps of the block, with `presetn`'s arcs; LEF and pin order unchanged; 28 views equal to the manifest | the same | | `make handoff-checks` in the release run's clone, sign-off's rebuilt |

The bench figures `bench_rate_switch_apb_clkb_cycles` and
`bench_max_release_latency` in runs/signoff.csv measure other spans than the
two targets: the whole APB access of a rate switch up to PREADY, and a map
unit's last return beat to its first program beat. The Heliotrope-SCE
verification description gives both.

## What is open

- A header that interrupts a command while four interrupted commands still
  wait in the engine's queue, that is a fifth such header in a row, is taken
  with the beat after it but loaded only when the oldest of them leaves, so
  its range beats from the second can wait beyond the 129-cycle bound. The
  queue of four holds every case that an FTL sends with at most four such
  headers in a row. A queue that holds any number of them would need room
  for every interrupted command's `CID` and `SDLBA` while the reads ahead
  wait, and a port that refuses such a header instead would need `cmd_ready`
  to depend on `cmd_first` within the cycle, an input-to-output path that
  the port budgets leave about 10% of the period for. An FTL that holds
  `mupd_ready` low inside a descriptor and sends a fifth such header can
  stall the engine; the integration notes limit it to four
  (doc/integration.rst, Obligations of the neighbors).
- The descriptor bound of 129 cycles leaves out the cycles in which a rate
  switch holds every ready low; the bench counts a range beat held back
  within 16 cycles of a `RATE` write and does not check that the hold lasts
  two cycles, and it does not judge a descriptor cut by a core reset. Its
  count of waiting interrupted commands is taken from the ports: it keeps a
  command waiting until three edges after the last read ahead of it is
  issued, while the engine can let it go with up to two reads ahead still
  unissued, so a range beat held back in between passes; and it leaves out
  the reject tokens that wait for the realigner's queue of nine, so it would
  fail a run of more than eight such headers in a row behind held returns,
  which the engine meets; no run sends more than five (doc/verification.rst).
- Power and IR drop rest on the specification's macro power figures, scaled
  by the clock rate for the 1.3 GHz grade, and every path through a macro on
  the macros' typical timing views with a 10% derate, so those results are
  estimates.
- Three of the 30 drawn mutants survive, and no port shows them: a constant
  pad bit of the range-table entry, written and never read; the power-on
  reset of the first core-reset synchronizer stage, which loads the inverted
  `rst_n`, high throughout a power-on reset, on every core clock edge anyway;
  and the reset value of `copied_valid`, whose count is 0 after a reset. No
  drawn mutant lands in the reorder buffer's new class logic, which the
  planted faults cover instead.
- The flow's timing sessions restate each output delay against the clock
  edge, as sign-off reads its reference pin. A path under `set_max_delay
  -ignore_clock_latency` into an output (`scan_mode` to `scan_out` in SHIFT)
  then reads about 0.5 ns above sign-off, on 5.9 ns of slack. Input paths
  through a gate whose inputs carry one signal read up to 6.5 ps below
  sign-off in the flow, because its timer takes those inputs as switching
  together (runs/output_port_setup_01.rst).
- The macro clock rule reaches its lead of 22 ps ahead of the write
  registers for no macro (runs/macro_clock_01.rst).
- The route and ECO stages count the router's violations with an option of
  the layout tool that OpenROAD lacks (tools/README.rst).
- With a second fault of the backend before the port is back in step, the
  framing of map units can leave a slot outstanding until the power-on
  reset, or write a late return as another read's data without `ERROR`
  (design review F9 and F10; doc/interface.rst, Read return). The FTL treats
  `PROTOCOL` as a fault of the channel and applies the power-on reset
  (doc/integration.rst). Ending a map unit at a beat with another tag, which
  closes both and costs an abandoned read alone, needs a compare on the
  `rret_tag` path; release 1.7 mends only the descriptor intake, so it is
  still open.
- The metal-only stage, which release 1.7 does not use, times touched nets
  on placement estimates, and a net that was already below a target and gets
  no worse passes. A new clock sink on a leaf net is timed only after
  routing (runs/eco_metal_04.rst).
- The bench checks the `PROTOCOL` edge of a malformed unit against that of a
  foreign unit, so an edge wrong by one for both would pass. It does not
  predict a data line of which a malformed unit wrote one beat, its random
  traffic never sends a return that ends inside an abandoned read's open
  unit (the directed cases of counterexample 7 do), and the random framing
  run counts for coverage and mutants only, since sign-off judges twelve
  runs. The errors run ends 9 us before its watchdog (doc/verification.rst).
- The sign-off DRC deck judges 133 of the die's 663 windows, as the command
  draws them. Four other draws passed on release 1.3's layout
  (runs/drc_draws_01.rst), but the command does not say which windows a draw
  takes, so the share of the die that was judged is not known. The same four
  draws passed on release 1.5's layout; they were not made on release 1.4's,
  1.6's or 1.7's.
- The clock-root bench applies the power-on reset to running clocks, so it
  no longer simulates a power-up with the reset held from time zero, and its
  reset check covers the selection flop alone (doc/verification.rst).
- The message model leaves out a power-on reset inside a map unit, the
  `DROPPED` counter, slot numbers above the last slot, two framing faults in
  one run, a foreign unit that starts inside an open unit and a return that
  goes on after an early last flag, and no model
  follows the port stage's same-edge term that takes out a slot whose own
  return ends at the first beat's edge; the bench covers that term
  (doc/specification.rst, Protocol models).
- The bench cannot see a foreign beat written into a slot whose own return
  arrives later, because that return overwrites it; written beats show only
  where the slot holds data that wait for release. Its random foreign units
  for a free slot never wait on the port through a core reset, and the check
  that every kind of foreign unit was sent fails on some seeds of the random
  phase other than those in the design description (doc/verification.rst).

## Building and checking

The flow needs the installed `signoff` command (the project's sign-off) and
the four design tools that tools/README.rst lists with their versions and
steps. `build/` must be a link to a folder outside the checkout. The layout
repeats bit for bit at the thread counts that `make` sets (four, eight from
the clock tree on); give no other `THREADS` to a build that is compared with
the kept views.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: the 1.3 GHz design description against design.json, lint, both grades' lock, design, bench, coverage and mutants; the flow through global placement with its constraint, macro and supply checks; the timing of `presetn` against `pclk` in FULL and LOW of both grades; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; the clock-root bench at both periods, the coincident-edge check and the four-state simulation |
| `make signoff` | the released layout and the kept hand-off views from the sources, the sign-off of both grades, each in its own folder, then every project check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make signoff-grades` | the sign-off of both grades alone, on the layout as built |
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, netlist, SPEF, each grade's Liberty of FULL and LOW and plain SDC of each mode and corner, the pin order of each neighbor, the manifest and the sign-off's timing and IR reports |
| `make handoff-checks` | the hand-off constraints read alone, the timing models against the block, the pin order and the views against handoff/MANIFEST |
| `make release-layout` | the released layout: the synthesis of `rtl/` and the full flow to GDS in build/flow, with its extraction, timing, clock report and pictures; in a metal-only release (`ECO_RELEASE` in flow/flow.mk) the base block in build/base from `rtl/` with the change's patch reversed, its GDS hash check and the change |
| `make eco-change ECO_REGISTERS=... ECO_CHANGE=FILE` | a change file derived from the synthesis of `rtl/` against the start block's netlist, where single pin moves serve |
| `make flow-eco-metal` | a metal-only change on the routed block, with its timing, GDS and masks; `ECO_CHANGE=FILE` names the change file |
| `make eco-equiv` | equivalence of a changed block with `rtl/`, in two steps through the synthesis of `rtl/` |
| `make flow-layout` | the full flow of `rtl/` to GDS, with the clock report behind the tree as well as on the routed block |
| `make correlate` | sign-off's worst paths timed in the flow's own session, on the full flow's layout |
| `make hold-buffers` | the hold cells of the tree, global-route and ECO steps of the full flow by the class of path that each serves |
| `make macro-clock` | each macro's clock against the registers that write it, its input hold and its read and write setup, on the full flow's layout |
| `make hold-estimate-error` | hold slack of the tree's and the global route's parasitic estimates against the routed block's extraction, by path class |
| `make model` | the two release-protocol models (outside CI) |
| `make model-faults` | eight changed copies of the message model, each of which must fail the check named for it: two older `STATUS.PROTOCOL` rules (protocol), release 1.3's return rules (ownership) and release 1.4's framing, whole or in part (ownership or liveness) (outside CI; needs the Debian package rumur) |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- doc/specification.rst: the design, its units, memories, clocking, resets,
  floorplan and budgets, and the protocol models' findings
- doc/interface.rst: ports, transfer formats, registers and the outcome of
  requests that meet
- doc/integration.rst: views, constraints, timing models, pins, clocks,
  power, scan, the neighbors' obligations and the procedure for metal-only
  changes
- doc/release.rst: what releases 1.0 to 1.7 hold, their commits, and how to rebuild and check each
- doc/verification.rst and doc/scan.rst: the testbench, the project's own
  checks and the scan chains
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
