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
flow/picture_placed.py from the DEF of release 1.3's layout.

Release 1.3 adds a 1.3 GHz speed grade, `heliotrope_sce_1300`, with clk_a at
769.231 ps in every mode (16 channels x 2600 MT/s over 32 bytes), from one
layout that also signs off as `heliotrope_sce` at 1.2 GHz under its
unchanged limits. The layout is new from synthesis, on release 1.2's
outline, pins and pin order: the LEF and the three pin order files are
release 1.2's byte for byte. Both grades share the GDS, netlist and SPEF,
and each has its own constraints and timing models (doc/integration.rst).
The RTL differs from release 1.2's in the packer's map update queue, which
forms its counts for both outcomes of the handshake a cycle ahead, and no
port sees a difference (runs/rtl_freeze.rst, runs/speed_1300_01.rst).

Release 1.3 (tag `v1.3`, release run at commit 37f1e1c) signs off in both
grades. In a shallow clone with no tags or history, an empty build folder
and an empty HOME, `make signoff SIGNOFF_ARGS=--record` built the layout
from the sources and gave SIGNOFF PASS for both grades at commit 68b2999,
and `make signoff SIGNOFF_ARGS=--release` at commit 37f1e1c, which adds that
record, gave

    SIGNOFF PASS heliotrope_sce: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS heliotrope_sce_1300: 30 passed; not applicable: lock, frozen, antenna, levels

with every project check passing. `make handoff handoff-checks` then built
and checked every hand-off view of both grades (runs/release_1_3.rst,
doc/release.rst). `signoff/pending` is empty. The lock check is not
applicable in a clone; `signoff lock` passes in the project checkout. On a
new build machine, the release run and the hand-off checks were repeated at
the tag's commit, 987d998, with the same verdicts, the same GDS and every
recorded figure equal (runs/release_1_3.rst).

## Targets and results

Figures of release 1.3 from the release run at commit 37f1e1c and its
layout, built by the record run at commit 68b2999, unless another
run is named, with release 1.2's (commit 8cbcd89) beside each row that moved.
Both grades are judged on the same layout, so a row with one figure holds
for both.

| Target | Limit | 1.3 GHz grade | 1.2 GHz grade | Release 1.2 | Run |
|---|---|---|---|---|---|
| Setup at SS with 5% OCV, FULL | no violation; at least +10 ps kept at 1.3 GHz and +40 ps at 1.2 GHz | +36.7 ps | +90.0 ps | +43.5 ps at 1.2 GHz, +4.0 ps at 1.3 GHz | sign-off |
| Setup at SS with 5% OCV, LOW | no violation; at least +200 ps kept | +304.6 ps | +304.6 ps | +259.4 ps | sign-off |
| Setup in SHIFT | no violation | +524.4 ps | +588.5 ps | +639.0 ps | sign-off |
| Hold at SS and FF, every mode | no violation; at least +6 ps at FF | +6.8 ps at FF (SHIFT; FULL and LOW +7.2 ps), +21.1 ps at SS | the same | +7.2 ps at FF, +21.2 ps at SS | sign-off |
| Equivalence of the netlists with the RTL | proved | proved | proved | proved | sign-off's equiv, CI's flow-equiv |
| Hold cells, all repair steps | at most 3,000 and 300 um2 | 1,162, 92.9 um2 | the same | 1,774, 131.1 um2 | `make hold-buffers` on build folder t13b, the same GDS (runs/speed_1300_03.rst) |
| Standard-cell area, taps and fill left out | at most 7,000 um2 at 1.2 GHz; growth over release 1.2 given by cause at 1.3 GHz | 6,860.8 um2, 15.0 um2 below release 1.2: hold cells 38.2 um2 fewer; the RTL change, sizing and threshold voltage for the shorter period 23.2 um2 more, not split further; no pipeline register added | the same | 6,875.8 um2 | sign-off |
| Power on the sign-off workload | recorded, against release 1.2's 167.3 mW | 181.1 mW (estimate) | 167.5 mW (estimate) | 167.3 mW | sign-off |
| Clock skew, FULL and LOW, macros counted | 80 ps | 53.4 ps at SS, 37.1 ps at FF | the same | 51.2 ps, 32.3 ps | clock report |
| Insertion delay, FULL and LOW | 350 ps | 321.3 ps (FULL) and 322.7 ps (LOW) at SS; 344.6 ps behind the tree on placement estimates | the same | 313.6 ps, 314.9 ps | clock report |
| Port registers about their mean | 30 ps | 17.0 ps at SS, 9.6 ps at FF (sign-off's port skew 24.8 ps) | the same | 15.4 ps, 11.2 ps (18.4 ps) | clock report and sign-off |
| Throughput | at least 990 beats per 1,000 cycles | 997 (bench run `test=workload` at 0.769231 ns) | 997 | 997 | sign-off |
| Rate switch | within 10 clk_b cycles | 8.811 cycles, worst of seeds 1 to 40 without seed 29; 8.789 over seeds 1 to 8 in the release run | 8.972 cycles; 8.834 over seeds 1 to 8 | 8.97 cycles | clock-root bench |
| Narrowest pulse at the clock root | at least half the generated clk_a period (384.616 ps at 1.3 GHz, 416.667 ps at 1.2 GHz) | 384.616 ps | 416.667 ps | 416.667 ps | clock-root bench |
| Release of the head slot | within 9 cycles | 6 cycles (assertion on every uncontended release) | the same | | reorder buffer, commit b0567dd |
| Outline and pins | 501.390 x 125.280 um; release 1.2's pins and pin order | 501.390 x 125.280 um (62,814 um2); LEF and three pin order files equal to release 1.2's byte for byte | the same | | sign-off's rebuilt check, `make handoff-check-pins` |
| Placed instances | about 50,000 | 38,252 cells (480 spare cells among them), 9,717 taps, 20 macros; the reorder depth sets the size (specification, Floorplan) | the same | 38,307 cells | sign-off |
| SLVT share | at most 35% of instances | 10.0% of 38,252 placed cells | the same | 7.6% of 38,307 | targets check |
| Scan | 16 chains of at most 800 flops | 16 chains, longest 773; shift simulation through every chain of the final netlist, 0 mismatches | the same | | scan report, scan shift simulation |
| Static IR drop | 3% per rail (estimate) | 2.28% (15.9 mV) | 2.10% (14.7 mV) | 2.10% | sign-off |
| DRC, LVS | clean | pass (the kit's stock markers aside) | the same | | sign-off |
| Testbench | every run passes | 11 of 11 runs at 0.769231 ns, on the RTL and both netlists | 11 of 11 runs at 0.833334 ns | 11 of 11 | sign-off |
| Coincident clock edges at 1.3 GHz | each run that reaches one passes and counts it once | 4 runs reach the first common rising edge at 30,048.125 ns, all pass | n/a | n/a | `make coincident-edge`, in CI |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches at 0.769231 ns | the same at 0.833334 ns | 99.7%, 99.5% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | the same | the same | sign-off |
| Planted faults of the review findings | each caught | 15 of 15, each failing its run at 0.769231 ns | 15 of 15 | 15 of 15 | sign-off |
| Message model | no error, deadlock or liveness failure; the protocol check fails on both changed rules | 49,135 and 63,972 states, both pass; both changed copies fail | the same | 49,135 states | `make model`, `make model-faults` at commit 37f1e1c |
| Hand-off views | read alone, equal to the block; LEF and pin order of release 1.2 | 12 plain SDC files equal to the project's constraints in all 84 port groups; 8 models within 1.71 ps of the block; 24 kept views equal to the built ones; LEF and pin order equal to release 1.2's; 28 views equal to the manifest | the same | 6 SDC files, 4 models within 1.31 ps | hand-off checks and sign-off |

The bench figures `bench_rate_switch_apb_clkb_cycles` (24) and
`bench_max_release_latency` (146) in runs/signoff.csv measure other spans
than the two targets: the whole APB access of a rate switch up to PREADY, and
a map unit's last return beat to its first program beat. The Heliotrope-SCE
verification description gives both.

## What is open

- Seed 29 of the clock-root bench fails at both periods: the two-state
  random start leaves the clock selection flop at LOW with its reset
  synchronizer already high, so no reset edge reaches it in simulation. The
  rate-switch and pulse figures are over seeds 1 to 40 without it.
- Power and IR drop rest on the specification's macro power figures, scaled
  by the clock rate for the 1.3 GHz grade, and every path through a macro on
  the macros' typical timing views with a 10% derate, so those results are
  estimates.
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
  cases out of its passing run and the bench does not run them. The fix
  waits for a functional release, since release 1.3 keeps the testbench as
  it stands.
- The flow's timing sessions restate each output delay against the clock
  edge, as sign-off reads its reference pin. A path under `set_max_delay
  -ignore_clock_latency` into an output (`scan_mode` to `scan_out` in SHIFT)
  then reads about 0.5 ns above sign-off, on 5.9 ns of slack. Input paths
  through a gate whose inputs carry one signal read up to 6.5 ps below
  sign-off in the flow, because its timer takes those inputs as switching
  together (runs/output_port_setup_01.rst).
- The tree of release 1.3 is new, so its mean arrival at the port
  registers is 9.9 ps later than release 1.2's at SS (281.3 ps against
  271.4 ps). A chip balanced to release 1.2 must move its neighbors'
  insertion delay by that much (doc/integration.rst).
- The macro clock rule reaches its lead of 22 ps ahead of the write
  registers for no macro (runs/macro_clock_01.rst).
- The route and ECO stages count the router's violations with an option of
  the layout tool that OpenROAD lacks (tools/README.rst).
- The metal-only stage starts from release 1.3's block, where it has run
  only on two trial changes on spare cells (runs/eco_metal_03.rst): it
  refused the one that took a port path below its target, and routed the
  other with no violation and no cell moved. Its antenna rounds and its
  retry after a router stop at a pin have never been triggered, and no
  released change has yet needed spare cells.
  Release 1.2's change in eco/ is kept as a record and can no longer be
  replayed from this tree (doc/integration.rst).
- The sign-off DRC deck judges 133 of the die's 663 windows, as the command
  draws them. Four other draws passed on the release layout
  (runs/drc_draws_01.rst), but the command does not say which windows a
  draw takes, so the share of the die that was judged is not known.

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
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, netlist, SPEF, each grade's Liberty of FULL and LOW and plain SDC of each mode and corner, the pin order of each neighbour, the manifest and the sign-off's timing and IR reports |
| `make handoff-checks` | the hand-off constraints read alone, the timing models against the block, the pin order and the views against handoff/MANIFEST |
| `make release-layout` | the released layout from `rtl/`: synthesis to GDS, extraction, timing, the clock report and pictures |
| `make eco-change ECO_REGISTERS=...` | a change file derived from the synthesis of `rtl/` against the released netlist |
| `make flow-eco-metal ECO_CHANGE=FILE` | a metal-only change on the released block, with its timing, GDS and masks |
| `make eco-equiv` | equivalence of the changed block's netlist with `rtl/` |
| `make flow-layout` | the full flow of `rtl/` to GDS, with the clock report behind the tree as well as on the routed block |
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
- doc/release.rst: what releases 1.0 to 1.3 hold, their commits, and how to rebuild and check each
- doc/verification.rst and doc/scan.rst: the testbench, the project's own
  checks and the scan chains
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
