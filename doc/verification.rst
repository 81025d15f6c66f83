Verification
============

The design is checked by a self-checking top-level testbench, by two protocol
models of the release (described in the Heliotrope-SCE specification,
Protocol models), by a clock-root bench, a four-state reset simulation and a
scan shift simulation, and by the sign-off command's own checks.

Top-level testbench
-------------------

The top-level testbench ``heliotrope_sce_tb`` drives the engine at its ports
only. Models of the FTL, the flash backend and an APB master surround the
instance ``dut``, and every transfer is checked against a reference model
written from the Heliotrope-SCE interface. The testbench reaches no signal
inside the design, overrides no parameter, uses no DPI and writes no file.
A run is selected by plusargs (``+test=NAME +seed=N``, with ``+low=1`` and
``+foreign=P`` where a run uses them), and sign-off appends ``+period_ns`` for
``clk_a``.

============================== ==================================================
File                           Content
============================== ==================================================
``tb/sce_tb_pkg.sv``           block contents, guard CRC, random numbers, backend
                               memory, descriptor and port field layouts
``tb/sce_reference_model.sv``  reference model of the engine, one command at a time
``tb/heliotrope_sce_tb.sv``    clocks, resets, port models, checks and runs
============================== ==================================================

Clocks and resets
~~~~~~~~~~~~~~~~~

The timescale is 1 ns with a precision of 1 fs, so that the 0.833334 ns
period of ``clk_a`` is represented exactly. ``clk_a`` takes its period from
``+period_ns``, ``clk_b`` runs at 1.25 ns and ``pclk`` at 5 ns. The 1.3 GHz
grade's period of 0.769231 ns gives a half period of 384,615.5 fs, which the
simulator rounds to 384,616 fs, so ``clk_a`` then runs at 769.232 ps.
``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0,
because shift is tested by the scan shift simulation. The power-on reset holds
``rst_n`` and ``presetn`` low together for 20 ``pclk`` cycles.

The port models run on the core clock of the mode: ``clk_a`` in FULL and
``clk_b`` in LOW. They follow a rate switch once the switch has been
reported complete in ``RATE``. Every bench input changes 50 ps after the
clock edge (200 ps on APB), so no input races the gated core clock.

Models
~~~~~~

The backend holds a memory keyed by LBA. A block that was never written holds
data hashed from its LBA and the run's seed, with a correct protection field:
the CRC-16 guard of polynomial 0x8BB7, an application tag of 0x5A in its high
byte and the LBA in its low byte, and ``LBA[31:0]`` as reference tag. The
backend reads a map unit when it takes the request, and returns every taken
request exactly once, whole, protection beats first, also across core resets.
Returns go in request order, in reverse order (it waits for eight outstanding
reads) or in random order, with random gaps in ``rret_valid``. A map unit
marked in error carries ``rret_error`` on one random beat of each return. The
backend assembles program units from ``prog_``, and a frame's data and
protection fields become the destination unit's contents when its map update
is accepted, so a later read of the old destination sees them.

With ``+foreign=P`` the backend also sends map units that the engine did not
request. At P percent of its choices it sends a whole unit of the other
generation, tagged with the slot of a live read, ahead of that read's own
return. When a read's own return has arrived, the slot is marked with
probability P, and the next read that takes the slot gets such a unit ahead
of its own return. The unit holds the blocks of the read's map unit with other
data and correct protection fields, so only the program data show it if it is
written. The rate draws from a random stream of its own. The backend drops
the units that it has not begun at a core reset, because they would then carry
the current generation.

The FTL model sends descriptor beats with random gaps and takes map updates
with random gaps in ``mupd_ready``. A command whose sources include an earlier
command's destination is held until every earlier command has retired. The
model writes nothing else, so it keeps the rule that no other write touches a
partly covered destination unit while its map update is pending. The engine
cannot check that rule.

The reference model parses the accepted descriptor stream by the rules of the
interface (reserved bits, a header before the last range beat, a range beat
while a header is expected) and predicts, for each command, the read requests
in order, the program units beat by beat, the map updates with every field,
the completion status and the failing blocks in the order in which they leave
the realigner. It predicts from an image of the backend memory that already
holds the result of every earlier command, and that image is taken again from
the backend memory at each core reset, when the commands in flight are
abandoned.

The testbench keeps an outstanding and a stale flag for each slot, as the
Heliotrope-SCE interface defines them (Read return, Resets). A request that
is taken sets the slot's outstanding flag. A core reset makes every
outstanding slot stale, and a power-on reset clears both flags. On the last
beat of each return the testbench finds the return's row in the interface's
table of returns. A return written into its slot clears the outstanding flag,
a return dropped as stale clears both flags, and the two other rows leave them
as they were. Every dropped return adds one to the expected ``DROPPED``, and
the first and last rows set the expected ``STATUS.PROTOCOL``. A core reset
clears both expectations, as it clears the registers. A read's own return
must fall in the written row, or in the stale row once a core reset has come
between, and a unit that no read requested must never fall in the written row,
or the run fails.

Checks on every run
~~~~~~~~~~~~~~~~~~~

=============================== =====================================================
Check                           Rule
=============================== =====================================================
valid and ready                 ``rreq_``, ``mupd_`` and ``prog_`` hold valid and every
                                data bit (``prog_first``, ``prog_last`` included) until
                                the transfer
core reset                      ``cmd_ready``, ``rret_ready``, ``rreq_valid``,
                                ``prog_valid`` and ``mupd_valid`` are low at each core
                                clock edge that comes two edges after an edge with
                                ``rst_n`` low, that is from the third edge after
                                ``rst_n`` falls to the second edge after it rises; a
                                transfer at the first two edges counts as taken
                                before the reset
clock of the mode               the five valid and ready outputs change only on an
                                edge of the core clock of the mode
read requests                   unit, mask and ``OLD`` as predicted, reserved bits 0,
                                slot ``n mod 8`` since the core reset, ``GEN`` 0 after
                                the power-on reset and toggled by each core reset, no
                                request on a slot whose earlier read is outstanding
read returns                    each return in the row of the table of returns that
                                the backend model sent it for, as described under
                                Models
old-destination reads           raised only after every map update of every earlier
                                command has been accepted
program units                   every beat as predicted, ``prog_first`` on beat 0 and
                                ``prog_last`` on the last, no beat outside a unit, a
                                unit abandoned only across a core reset
map updates                     every field as predicted (``PU``, ``FRAME`` and
                                ``ERROR`` of a rejected command excepted), each raised
                                only after its program unit's ``prog_last`` was taken
registers                       at every idle point: ``STATUS``, ``ERR_LBA_LO``,
                                ``ERR_LBA_HI``, ``ERR_CAUSE``, ``COMMANDS``,
                                ``BLOCKS`` and ``DROPPED`` as predicted, with
                                ``STATUS.PROTOCOL`` and ``DROPPED`` from the rows of
                                the returns since the last core reset
progress                        a run fails when no transfer happens for 6,000 core
                                cycles while work is expected, and after 120 us of
                                simulated time
=============================== =====================================================

Runs
~~~~

==================================== ==============================================================
Run                                  Content
==================================== ==============================================================
``+test=workload``                   four single-unit copies one at a time (release latency), then
                                     six aligned commands of four 32-block ranges with returns in
                                     order and no back-pressure; the throughput is counted over a
                                     window of 8,192 cycles that starts 512 cycles after the first
                                     program beat
``+test=order +seed=2``              random aligned and unaligned commands with returns in reverse
                                     order, then in random order, with back-pressure on every port
``+test=unaligned +seed=3``          unaligned sources and destinations, destinations inside one
                                     map unit, back-to-back commands that share destination units,
                                     two ranges in one source unit, sources that overlap their
                                     destination, copies of earlier destinations, and chained
                                     random commands
``+test=largest +seed=4``            128 one-block ranges in consecutive LBAs, and 128 short ranges
                                     spread over many units
``+test=errors +seed=5``             read errors on source and old-destination units, guard,
                                     application tag and reference tag errors, the 0xFFFF escape,
                                     ``PRCHK`` and ``CONTROL.PRCHK_MASK`` subsets, the error record
                                     and ``ERR_CLEAR``, malformed descriptors, unlisted addresses,
                                     a return of no request, and map units of another tag while a
                                     read holds the slot: of the other generation ahead of the head
                                     slot's own return, ahead of the own return of a slot behind
                                     the head and right after it (when the slot has no read
                                     outstanding), for a slot that a ninth read has taken again,
                                     and with slot number 8 or above; each is dropped, counted in
                                     ``DROPPED`` and sets ``STATUS.PROTOCOL``, and the command's
                                     data leave whole and in order
``+test=reset +seed=6``              ``rst_n`` alone with every slot outstanding, a return on the
                                     port and a header held through the reset; a header in the
                                     first cycle after the reset; two core resets before the old
                                     returns arrive; a core reset in mid-descriptor and in
                                     mid-program-unit; a core reset with a return on the port after
                                     0, 1, 2, 3, 64, 126, 127, 128 and 129 of its beats and right
                                     after its last beat, and two or three core resets across one
                                     return (after beats 40 and 128; 1, 64 and 127; 20, 90 and 129;
                                     3, 70 and the last), each followed by a copy and a register
                                     check with ``STATUS.PROTOCOL`` clear
``+test=apb_reset +seed=7``          ``presetn`` alone while a core register read waits for the
                                     core, accesses from the first ``pclk`` cycle after it, and a
                                     second ``presetn`` in mid-traffic
``+test=rate +seed=8``               FULL to LOW and back with traffic paused and traffic in LOW,
                                     a refused switch, fourteen switches racing the first beat of a
                                     descriptor, a switch in the first ``pclk`` cycle after
                                     ``presetn``, and LOW kept through each reset alone
``+test=cases +seed=9``              the counterexamples of the protocol models in tests/cases:
                                     release while the next return's protection beats arrive
                                     (gaps of 0 to 10 cycles), a core reset in each of the four
                                     cycles after a read request (held 1, 2 and 10 cycles, with
                                     and without a second reset), and two core resets before the
                                     held returns (0, 1 and 100 cycles later, and a third reset
                                     across one return)
``+test=order +seed=10 +low=1``      the run ``+test=order`` in LOW, after a switch with the
                                     ports idle
``+test=order +seed=11 +foreign=5``  the run ``+test=order`` with units of the other generation at
                                     a rate of 5%; the run fails unless both kinds of unit are sent
==================================== ==============================================================

In the reset run the testbench also checks that the last beat of the return
fell where the resets were placed: after the last reset ends, at the second or
the first core clock edge after ``rst_n`` falls (beats 128 and 129, both taken
before the synchronized reset starts), or before ``rst_n`` falls.

The workload run prints ``FIGURE beats_per_kcycle``, the lesser of the beats
taken at ``rret_`` and sent at ``prog_`` in the window, protection beats
included, per 1,000 cycles, and fails below 990. It also prints
``FIGURE max_release_latency``, the cycles from a map unit's last ``rret_``
beat to its first ``prog_`` beat in a single-unit command, for information.
The 9-cycle release bound of the Heliotrope-SCE specification is an assertion
inside the design. The rate run prints the time from the ``pclk`` edge that
starts a ``RATE`` write to ``PREADY`` in ``clk_b`` cycles
(``FIGURE rate_switch_apb_clkb_cycles``, the longest paused switch). The
switch time at the root output and the narrowest pulse there are measured by
the clock-root bench, because this testbench may not look inside the design.

Not checked
~~~~~~~~~~~

* A write of ``ERR_CLEAR`` and a failure in the same core cycle cannot be
  placed from the ports, so the order stated in the interface is not checked.
* ``STATUS.REJECT`` is checked after a range beat without a header, and left
  unchecked after a rejected command, for which the interface does not state
  it.
* A command whose later source range reads a destination unit of an earlier
  program unit of the same command is not run, because the outcome depends on
  when that unit's map update is accepted.
* A unit of the other generation is never on the port at a core reset. After
  the reset its tag carries the current generation, so the engine may take it
  for a new read of its slot, and the testbench has no prediction for its
  data.
* The foreign map units that a core reset or a new read on their slot
  interrupts (design review M1 and M2, counterexamples 4 and 5 of the message
  model) are not run. The interface states what the engine does with them,
  and the bench does not check it.
* ``PROTOCOL`` and ``DROPPED`` are read only when the engine is idle, so the
  edge at which they change is not checked.
* Shifting in SHIFT is left to the scan shift simulation. The bench checks
  only that ``scan_out`` is low at every core edge outside scan mode and holds
  still while ``scan_mode`` stops the clocks.

Results
~~~~~~~

Sign-off's bench check runs the eleven runs in Verilator (``--binary
--timing``, ``+period_ns=0.833334``). On commit c19488f every run passes, and
the workload run gives 997 beats per 1,000 cycles. The eleven runs take 4.2 s
of simulation together, against 3.6 s for the ten runs of commit b42bbcf. On
the same commit sign-off's coverage check gives 99.7% of lines (1,056 of
1,059) and 99.5% of branches (430 of 432), and its mutants check catches 27 of
30 drawn mutants and 20 of 20 in control logic.

Sign-off's bench check of the 1.3 GHz grade runs the same eleven runs with
``+period_ns=0.769231``. On commit 83ded3f both grades pass every run, and the
workload run gives 997 beats per 1,000 cycles in both.

Three mutants survive, and no test at the ports can see them:

* Bit 122 of a range-table entry stuck at 1. Bits 127 to 122 of an entry are
  written as 0 and never read.
* The first stage of the core reset synchronizer without its power-on reset.
  During a power-on reset ``rst_n`` is low, so the stage loads 1 at every core
  clock edge, the value its reset would give, and a power-on reset always sees
  core clock edges.
* The packer's count-valid flag reset to 1. The count is 0 in every cycle in
  which the flag holds that value, and the ``BLOCKS`` counter adds the count.

Common clock edges
~~~~~~~~~~~~~~~~~~

The port models tell which clock rose from the time of the edge, because
``clk_a`` and ``clk_b`` are taken never to rise together. The simulator
places every edge on a whole femtosecond. At 1.2 GHz the half periods of
416,667 fs and 625,000 fs have no common factor, so the first common edge
comes at 260,416.875 ns, after the 120 us watchdog, and a rising edge of
``clk_a`` never meets an edge of ``clk_b``. At 1.3 GHz both half periods,
384,616 fs and 625,000 fs, are multiples of 8 fs, and the two clocks have a
common edge every 30,048.125 ns. The first is a rising edge of both clocks (the 39,063rd
of ``clk_a`` and the 24,039th of ``clk_b``), and the second, at 60,096.25 ns,
is a falling edge of both. A rising edge of one clock never meets a falling
edge of the other. ``pclk`` first meets an edge of ``clk_a`` at 120,192.5 ns,
after the watchdog.

Four runs of the 1.3 GHz grade pass the common rising edge at 30,048.125 ns,
and every one of them passes. No run reaches the common falling edge. The
simulator wakes the process of the port models once for the two rising
edges, so the models count one edge of their clock there, as the design
sees one.

==================================== ============ ============ ================= =======
Run                                  End, 1.2 GHz End, 1.3 GHz Common rising     Result
                                                               edge, 1.3 GHz
==================================== ============ ============ ================= =======
``+test=workload``                   13,123.1 ns  12,168.1 ns  not reached       pass
``+test=order +seed=2``              18,083.1 ns  17,988.1 ns  not reached       pass
``+test=unaligned +seed=3``          28,808.1 ns  27,033.1 ns  not reached       pass
``+test=largest +seed=4``            34,083.1 ns  30,933.1 ns  passed in FULL    pass
``+test=errors +seed=5``             17,153.1 ns  16,833.1 ns  not reached       pass
``+test=reset +seed=6``              30,628.1 ns  29,853.1 ns  not reached       pass
``+test=apb_reset +seed=7``          23,568.1 ns  23,788.1 ns  not reached       pass
``+test=rate +seed=8``               53,698.1 ns  53,523.1 ns  passed in LOW     pass
``+test=cases +seed=9``              56,028.1 ns  52,148.1 ns  passed in FULL    pass
``+test=order +seed=10 +low=1``      40,188.1 ns  41,048.1 ns  passed in LOW     pass
``+test=order +seed=11 +foreign=5``  30,068.1 ns  23,873.1 ns  not reached       pass
==================================== ============ ============ ================= =======

The end times and results come from sign-off's bench check of each grade
(``--only bench``) on commit 83ded3f. ``make coincident-edge`` builds the
testbench with a probe bound into it and runs the eleven runs of the 1.3 GHz
grade. It fails unless every run passes, and every run that reaches
30,048.125 ns meets the common rising edge at that time and counts exactly
one edge of its model clock there. It was seen to fail on a copy of the
testbench whose models take ``clk_a`` and ``clk_b`` in two processes. The
models then count two edges at 30,048.125 ns, the rate and cases runs stop on
an assertion inside the design, ``+test=order +seed=10 +low=1`` fails with 46
errors from that time on, and ``+test=largest +seed=4`` passes its own checks
and is failed by the probe alone.

Other checks
------------

=========================== ======================================================
Check                       Content
=========================== ======================================================
clock-root bench            the control unit alone at 1 fs resolution, with
(``make clock-root``)       ``clk_a`` at 0.833334 ns and at 0.769231 ns: 50 rate
                            switches with swept clock phases, a refused switch,
                            each reset alone; prints the worst switch time in
                            ``clk_b`` cycles and the narrowest root pulse of each
                            period over seeds 1 to 8, and fails beyond 10 cycles
                            or below half the generated ``clk_a`` period
common clock edges          the 1.3 GHz runs of the testbench with a probe, as
(``make coincident-edge``)  described under Common clock edges
four-state simulation       every flop starts unknown; power-on reset, a core
(``make four-state``)       reset in mid-program-unit, an APB reset; no valid,
                            ready or APB control output is unknown from the third
                            edge after a reset asserts
scan shift simulation       the stitched netlist in SHIFT: a random stream through
(``make scan-shift``)       every chain, checked at ``scan_out`` and at every
                            member, with the chain's inversions
release models              ``make model``, outside CI
(``make model``)
=========================== ======================================================

The clock-root bench gives the figures below. The pulse limit is half the
generated ``clk_a`` period, which is no shorter than half the grade's period
(416.667 ps and 384.615 ps).

=========== ============== ============ =============== ===========
Period      Seeds          Worst switch Narrowest pulse Pulse limit
=========== ============== ============ =============== ===========
0.833334 ns 1 to 8         8.834 cycles 416.667 ps      416.667 ps
0.769231 ns 1 to 8         8.789 cycles 384.616 ps      384.616 ps
0.833334 ns 1 to 40 but 29 8.972 cycles 416.667 ps      416.667 ps
0.769231 ns 1 to 40 but 29 8.811 cycles 384.616 ps      384.616 ps
=========== ============== ============ =============== ===========

Seed 29 fails at both periods, as it does on the bench of commit 83ded3f,
because no root edge comes during the power-on reset. Its random start sets
the selection flop to LOW and the output of the flop's power-on reset
synchronizer already to 1. The simulator then sees no rising edge of that
reset and never resets the flop, and with LOW selected during the power-on
reset neither root gate opens. A flop's asynchronous reset acts on its level
in silicon, so this is a fault of the two-state random start, and the bench
has no answer to it yet.

Each of these was seen to fail on a bad input: the clock-root bench on a copy
without the closed-side condition (pulses down to 4 ps) and, with the period
as a parameter, on a copy whose ``clk_a`` high phase is 1 fs short (pulses of
416,666 fs and 384,615 fs at the two periods), the four-state simulation on a
copy without the reset of ``prog_valid``, and the shift simulation on a
netlist with two flops' shift inputs swapped.

Planted faults
--------------

Each serious functional finding of the Heliotrope-SCE design review has a
planted fault that puts the failing case back into the RTL. A fault is a
patch in ``tests/faults`` whose first lines name the finding. Sign-off's
faults check applies it to its own copy of the project, runs the bench there
and requires the run below to fail, so the RTL of the project is never
changed. The findings R2, R10 and S6 concern layout and timing, and S4 is a
rule that the FTL keeps, so they have no fault. Three more faults carry no
finding. They give wrong outcomes for rows of the table of returns in the
Heliotrope-SCE interface (Read return) and for a return that ends as a core
reset starts (Resets).

=================================== ======= ===================================== =============================
Fault                               Finding Behaviour planted                     Run that fails
=================================== ======= ===================================== =============================
``r1_old_read_no_wait``             R1      an old-contents read does not wait    ``+test=unaligned +seed=3``
                                            for earlier map updates
``r1_no_old_read``                  R1      no old-contents read of a partly      ``+test=unaligned +seed=3``
                                            covered destination map unit
``r3_pi_on_phase``                  R3      the reorder protection macro is read  ``+test=workload``
                                            only in read cycles of the data banks
``r5_reset_closes_gate``            R5      ``rst_n`` closes the ``clk_a`` and    ``+test=reset +seed=6``
                                            ``clk_b`` root gates
``r6_select_reset_by_presetn``      R6      ``presetn`` alone resets the rate     ``+test=rate +seed=8``
                                            selection
``r7_switch_without_idle``          R7      a rate switch is taken without the    ``+test=rate +seed=8``
                                            core's idle check
``r8_tag_without_generation``       R8      requests carry ``GEN`` 0 and returns  ``+test=reset +seed=6``
                                            are not compared by generation
``r8_generation_not_compared``      R8      returns are not compared by           ``+test=errors +seed=5``
                                            generation
``s1_flags_cleared_by_core_reset``  S1      the outstanding and stale flags are   ``+test=reset +seed=6``
                                            cleared by the core reset
``s2_range_beat_as_header``         S2      a range beat is taken as a header     ``+test=reset +seed=6``
                                            while a header is expected
``s3_update_before_prog_last``      S3      map updates are released by the       every run
                                            first beat of their program unit
``s5_core_reset_not_synchronized``  S5      ``rst_n`` asserts the core reset      ``+test=reset +seed=6``
                                            asynchronously
``protocol_outstanding_only``       P1      a dropped return sets ``PROTOCOL``    ``+test=errors +seed=5``
                                            only when its slot has no read
                                            outstanding, as in release 1.1
``protocol_on_stale_slot``          E4      a dropped return sets ``PROTOCOL``    ``+test=reset +seed=6``
                                            when its slot is stale and not when
                                            it is live
``slot_lost_at_reset_start``        E4      a return whose last beat is in the    ``+test=reset +seed=6``
                                            port register as a core reset starts
                                            leaves its slot outstanding
=================================== ======= ===================================== =============================

The outstanding and stale flags of S1 already keep every old return out of a
reused slot, so the generation compare of the reorder buffer shows at the
ports only for a return of the other generation while the slot's own read is
outstanding. The errors run sends such a return for that reason.

Sign-off's faults check (``--only faults``, on commit c19488f) caught all
fifteen faults, and the clean copy passed every run. Four of the failing runs
end on an assertion inside the design, after the bench's own errors. The
three faults of the table of returns fail on a register check:

============================== ======================================================
Fault                          Failing checks
============================== ======================================================
``protocol_outstanding_only``  ``STATUS`` reads 0x1 where 0x9 is expected after the
                               unit ahead of the head slot's own return, the unit
                               ahead of a slot behind the head and the unit for a
                               slot taken again (3 errors in ``+test=errors
                               +seed=5``); ``+test=order +seed=11 +foreign=5``
                               fails as well
``protocol_on_stale_slot``     ``STATUS`` reads 0xD where 0x5 is expected after the
                               core reset with every slot outstanding (18 errors in
                               ``+test=reset +seed=6``); the errors, cases and
                               ``+foreign=5`` runs fail as well
``slot_lost_at_reset_start``   ``STATUS`` reads 0x0 where 0x1 is expected after the
                               core reset placed on beat 128 of a return, and the
                               watchdog then ends ``+test=reset +seed=6``; no
                               other run fails
============================== ======================================================

The last fault shows only at the reset placed on beat 128, whose last beat is
taken at the second core clock edge after ``rst_n`` falls. The bench of
commit b42bbcf passes with it.
