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
flow/picture_placed.py from the DEF of release 1.5's changed block.

One layout signs off in two pin-compatible speed grades: `heliotrope_sce` at
1.2 GHz and `heliotrope_sce_1300`, with clk_a at 769.231 ps in every mode (16
channels x 2600 MT/s over 32 bytes). Both grades share the GDS, netlist and
SPEF, and each has its own constraints and timing models
(doc/integration.rst).

Release 1.5 changes the framing of a map unit on the read-return port: a
unit ends at its `rret_last` or its beat 129, and a unit that ends early,
lacks its last flag or carries another tag on a later beat is malformed,
sets `STATUS.PROTOCOL` and completes its own slot in error, so that no beat
with another tag is written and only the first beat's slot is written,
completed or freed (design review F1 to F10; doc/interface.rst, Read
return). Legal traffic and every outcome of release 1.4 are unchanged. It is
made as a metal-only change of release 1.4's routed block: 38 spare cells,
18 inputs moved, 89 nets routed again, masks M2 to M7 and V1 to V6 changed,
no cell added or moved, and the base layers, M1 and V7 to M9 kept
(runs/eco_metal_04.rst). `make release-layout` rebuilds release 1.4's block
from `rtl/` with eco/framing.patch reversed, checks its GDS hash and makes
the change. The LEF and the pin order are release 1.4's byte for byte.

Release 1.5 (tag `v1.5`, release run at commit 67bca2b) signs off in both
grades. In shallow clones with no tags or history, an empty build folder, an
empty HOME and the locked limits beside them, `make signoff
SIGNOFF_ARGS=--record` rebuilt release 1.4's block, checked its hash, made
the change and gave SIGNOFF PASS for both grades at commit ce90500, and
`make signoff SIGNOFF_ARGS=--release` at commit 67bca2b, which adds that
record, gave

    SIGNOFF PASS heliotrope_sce: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS heliotrope_sce_1300: 32 passed; not applicable: antenna, levels

with the lock, frozen and record checks among the passed checks and every
project check passing. `make handoff handoff-checks` then built and checked
every hand-off view of both grades in the same clone (runs/release_1_5.rst,
doc/release.rst). `signoff/pending` is empty, and `signoff lock` passes in
the project checkout.

Release 1.4 is a functional release. A map unit on the read-return port is
now classed at its first beat, from its slot's state before that edge, and
keeps its class for all 130 beats across core resets, and each slot keeps
its read's generation. A foreign map unit, which only a backend that breaks
the interface sends, is dropped whole: it writes no beat, frees no slot and
completes no read, whatever core resets or read acceptances fall inside it
(design review M1, M2, N1 and N2; doc/interface.rst, Read return). A correct
backend sees no change at any port. The testbench, the message model and the
planted faults grew with the change (doc/verification.rst). The layout is new
from synthesis, on release 1.3's outline, pins and pin order: the LEF and
the three pin order files are release 1.3's byte for byte, and the mean clock
arrival at the port registers, to which both neighbors are balanced, is
within 2.0 ps of release 1.3's (runs/neighbors_01.rst).

Release 1.4 (tag `v1.4`, release run at commit 2de78a6) signed off in both
grades. In shallow clones with no tags or history, an empty build folder, an
empty HOME and the locked limits beside them, `make signoff
SIGNOFF_ARGS=--record` built the layout from the sources and gave SIGNOFF
PASS for both grades at commit 6a48c09, and `make signoff
SIGNOFF_ARGS=--release` at commit 2de78a6, which adds that record, gave

    SIGNOFF PASS heliotrope_sce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS heliotrope_sce_1300: 31 passed; not applicable: frozen, antenna, levels

with the lock check among the passed checks and every project check
passing. `make handoff handoff-checks` then built and checked every hand-off
view of both grades (runs/release_1_4.rst, doc/release.rst).
`signoff/pending` is empty, and `signoff lock` passes in the project
checkout.

## Targets and results

Figures of release 1.5 from the release run at commit 67bca2b and its
layout, unless another run is named, with release 1.4's (commit 2de78a6)
beside each row that moved. Both grades are judged on the same layout, so a
row with one figure holds for both.

| Target | Limit | 1.3 GHz grade | 1.2 GHz grade | Release 1.4 | Run |
|---|---|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation; at least +10 ps kept at 1.3 GHz and +40 ps at 1.2 GHz | +45.4 ps | +91.7 ps, on `rret_tag[0]` into the changed port logic | +45.4 ps, +94.3 ps | sign-off |
| Setup at SS with 5% OCV, LOW | no violation; at least +200 ps kept | +309.7 ps | the same | +311.4 ps | sign-off |
| Setup in SHIFT | no violation | +584.2 ps | +648.3 ps | | sign-off |
| Hold at SS and FF, every mode | no violation; at least +6 ps at FF | +7.2 ps at FF in every mode, +25.6 ps at SS (SHIFT) | the same | +7.2 ps at FF, +26.2 ps at SS | sign-off |
| Metal-only change | 0 cells added and 0 moved; the frozen table's items unchanged | 0 cells added, removed, resized or moved; ports, placement, base layers, pins, pin order and outline unchanged; clock tree changed only by the 4 spare registers' clock pins; 96 nets rerouted; V7, M8, V8 and M9 kept; masks M2 to M7 and V1 to V6 changed | the same | | sign-off's frozen, runs/eco_metal_04.rst |
| Equivalence of the netlists with the RTL | proved | proved | proved | | sign-off's equiv and rtl, `make eco-equiv` |
| Hold cells, all repair steps | at most 3,000 and 300 um2 | 1,583, 123.4 um2 (release 1.4's; the change adds none) | the same | | `make hold-buffers` on the layout of commit 206f2cf |
| Standard-cell area, taps and fill left out | growth over the previous release given by cause | 6,941.9 um2, equal to release 1.4's: the 38 spare cells that the change uses were placed already | the same | | sign-off |
| Power on the sign-off workload | recorded, against release 1.4's | 181.9 mW (181.904, estimate) | 168.2 mW (168.216, estimate) | 181.891 mW, 168.204 mW | sign-off |
| Clock skew, FULL and LOW, macros counted | 80 ps | 57.9 ps at SS, 35.6 ps at FF | the same | | clock report |
| Insertion delay, FULL and LOW | 350 ps | 327.2 ps (FULL) and 327.5 ps (LOW) at SS | the same | | clock report |
| Port registers about their mean | 30 ps | 22.1 ps at SS, 11.0 ps at FF (sign-off's port skew 22.3 ps) | the same | | clock report and sign-off |
| Mean clock arrival at the port registers | within 5 ps of release 1.3's, to which the neighbors are balanced | FULL 280.5 ps at SS (-0.8), 181.3 ps at FF (+0.7); LOW 280.9 ps (-1.9), 181.9 ps (+0.3) | the same | 280.4, 181.3, 280.8, 181.9 ps | clock report |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload` at 0.769231 ns) | 997 | | sign-off |
| Rate switch | within 10 clk_b cycles | 8.811 cycles, worst of seeds 1 to 40 | 8.972 cycles | | clock-root bench |
| Narrowest pulse at the clock root | at least half the generated clk_a period (384.616 ps at 1.3 GHz, 416.667 ps at 1.2 GHz) | 384.616 ps | 416.667 ps | | clock-root bench |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | the same | | reorder buffer, commit b0567dd |
| Outline and pins | 501.390 x 125.280 um; release 1.4's pins and pin order | 501.390 x 125.280 um (62,814 um2); LEF and three pin order files equal to release 1.4's (and 1.3's) byte for byte | the same | | sign-off's rebuilt check, `make handoff-check-pins` |
| Placed instances | about 50,000 | 38,853 cells (480 spare cells among them, 38 of them now in use), 9,717 taps, 20 macros; the reorder depth sets the size (specification, Floorplan) | the same | | sign-off |
| SLVT share | at most 35% of instances | 9.7% of 38,853 placed cells | the same | | targets check |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 773; shift simulation through every chain of the final netlist, 0 mismatches; the 4 spare registers in use are outside the chains (doc/scan.rst) | the same | | scan report, scan shift simulation |
| Static IR drop | 3% per rail (estimate) | 2.28% (16.0 mV) | 2.11% (14.8 mV) | | sign-off |
| DRC, LVS | clean | pass (the kit's stock markers aside) | the same | | sign-off |
| Testbench | every run passes | 12 of 12 runs at 0.769231 ns, on the RTL and both netlists; the errors run holds the framing cases | 12 of 12 runs at 0.833334 ns | | sign-off |
| Coincident clock edges at 1.3 GHz | each run that reaches one passes and counts it once | 6 runs reach the first common rising edge at 30,048.125 ns, all pass | n/a | 5 runs | `make coincident-edge`, in CI at commit 67bca2b |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches at 0.769231 ns | the same at 0.833334 ns | | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | the same | | sign-off |
| Planted faults of the review findings | each caught | 25 of 25, each failing its run at 0.769231 ns | 25 of 25 | 19 of 19 | sign-off |
| Message model | no error, deadlock or liveness failure; each changed copy fails its check | 1,554,137 and 63,972 states, both pass; the eight changed copies fail (two the protocol check, two the ownership check, four with release 1.4's framing the ownership or liveness check) | the same | 128,212 and 63,972 states, four copies | `make model`, `make model-faults` at commit 664b466 |
| Hand-off views | read alone, equal to the block; LEF and pin order of release 1.4 | 12 plain SDC files equal to the project's constraints in all 84 port groups; 8 models within 1.26 ps of the block; 24 kept views equal to the built ones; LEF and pin order equal to release 1.4's; 28 views equal to the manifest | the same | | hand-off checks and sign-off |

The bench figures `bench_rate_switch_apb_clkb_cycles` and
`bench_max_release_latency` in runs/signoff.csv measure other spans than the
two targets: the whole APB access of a rate switch up to PREADY, and a map
unit's last return beat to its first program beat. The Heliotrope-SCE
verification description gives both.

## What is open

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
  framing of release 1.5 can leave a slot outstanding until the power-on
  reset, or write a late return as another read's data without `ERROR`
  (design review F9 and F10; doc/interface.rst, Read return). The FTL treats
  `PROTOCOL` as a fault of the channel and applies the power-on reset
  (doc/integration.rst). Ending a map unit at a beat with another tag, which
  closes both and costs an abandoned read alone, needs a compare on the
  `rret_tag` path and is left for the next full layout.
- The equivalence checker gives no answer (exit 2) for the changed block
  against `rtl/` in one step, in every form tried; `make eco-equiv` proves it
  in two, the synthesis of `rtl/` against `rtl/` and the block against that
  synthesis (tools/README.rst, runs/eco_metal_04.rst).
- The metal-only stage times touched nets on placement estimates, and a net
  that was already below a target and gets no worse passes. A new clock sink
  on a leaf net is timed only after routing. The router retry and the
  antenna rounds acted as written only in a scratch copy of the stage that
  forced them; the real change needed neither (runs/eco_metal_04.rst).
- The four spare registers that release 1.5 uses are outside the scan
  chains, so the 136 stuck-at faults of the 20 spare cells that only they
  observe are not detected by scan, and the gates that they feed see an
  uncontrolled value in test (doc/scan.rst).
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
  draws passed on release 1.5's layout; they were not made on release 1.4's.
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
| `make ci` | the CI checks: the 1.3 GHz design description against design.json, lint, both grades' lock, design, bench, coverage and mutants; the flow through global placement with its constraint, macro and supply checks; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; the clock-root bench at both periods, the coincident-edge check and the four-state simulation |
| `make signoff` | the released layout and the kept hand-off views from the sources, the sign-off of both grades, each in its own folder, then every project check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make signoff-grades` | the sign-off of both grades alone, on the layout as built |
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, netlist, SPEF, each grade's Liberty of FULL and LOW and plain SDC of each mode and corner, the pin order of each neighbor, the manifest and the sign-off's timing and IR reports |
| `make handoff-checks` | the hand-off constraints read alone, the timing models against the block, the pin order and the views against handoff/MANIFEST |
| `make release-layout` | the released layout: the synthesis of `rtl/`, release 1.4's block in build/base from `rtl/` with eco/framing.patch reversed, its GDS hash check, the metal-only change of eco/framing.change, its extraction, timing, masks, clock report and pictures |
| `make eco-change ECO_REGISTERS=... ECO_CHANGE=FILE` | a change file derived from the synthesis of `rtl/` against the start block's netlist, where single pin moves serve |
| `make flow-eco-metal` | the metal-only change on the start block (release 1.4's), with its timing, GDS and masks; `ECO_CHANGE=FILE` names another change file |
| `make eco-equiv` | equivalence of the changed block with `rtl/`, in two steps through the synthesis of `rtl/` |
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
- doc/release.rst: what releases 1.0 to 1.5 hold, their commits, and how to rebuild and check each
- doc/verification.rst and doc/scan.rst: the testbench, the project's own
  checks and the scan chains
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
