Design review
=============

The plan of Heliotrope-SCE was reviewed against the requirements before design
work began, by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below is a concrete case worked
through the plan. A second review of the plan added the cases S1 to S6. The
table gives the fix that the specification adopted and the test or run that
covers it. The status of each test is in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A copy of 8 blocks to destination LBA 1003 fills map unit 125 from
       block 3 and map unit 126 up to block 2. The other blocks of both units
       are never read, so the FTL, which maps whole map units, loses them.
       Back-to-back commands that share a map unit overwrite each other.
     - serious
     - A partly covered first or last destination map unit gets one more read
       of its old contents with the complementary mask, in sequence order.
       Such a read waits until every earlier command's map updates have been
       accepted. The packer sends a partly filled program unit at the end of a
       command.
     - Bench run ``test=unaligned``, checked against the reference model.
       Faults ``r1_old_read_no_wait`` and ``r1_no_old_read``
   * - R2
     - The four reorder pairs span about 166 um west of the central gap. With
       three transport stages each way the first beat reaches the realigner
       after 11 or 12 cycles instead of 9.
     - serious
     - The release logic and the realigner input register are placed under
       the middle of the reorder row. The realigner-to-packer path takes the
       extra stages. Protection beats come first in a return, so a slot is
       complete with its last data beat.
     - Assertion in the reorder buffer on every uncontended release, placed
       timing of the release path at SS
   * - R3
     - Protection macros on the write/read phase give one protection beat
       every two cycles. A program unit's 520 beats then take 527 cycles, and
       the return port drops ready once per map unit.
     - serious
     - Only the 512-bit data banks follow the phase bit. Protection macros are
       read on demand, and a write waits in a two-word queue while a read is
       served.
     - Bench run ``test=workload`` (``beats_per_kcycle`` at least 990).
       Fault ``r3_pi_on_phase``
   * - R4
     - 128 one-block ranges in consecutive LBAs cost 128 map-unit reads for
       2,048 data beats out.
     - minor
     - None. Ranges are not merged. A short range costs a whole map-unit read,
       and the throughput target applies while returns keep the slots busy.
     - Bench run ``test=large``, data checked only
   * - R5
     - The core reset closed both clock gates, so flops with a synchronous
       reset saw no edge, handshake outputs stayed high and the backend took
       one beat many times.
     - serious
     - The core reset never closes a clock gate. The reset synchronizer's
       output gates every valid and ready output.
     - Bench run ``test=reset``, four-state simulation of the outputs after
       reset. Fault ``r5_reset_closes_gate``
   * - R6
     - The rate selection lived in both reset domains. A core reset alone in
       LOW moved the core to ``clk_a``, and an APB reset alone reset the
       register to FULL while the core stayed on ``clk_b``.
     - serious
     - One selection flop, loaded only by an accepted switch and reset only by
       the power-on reset, read back through a synchronizer.
     - Bench run ``test=rate``. Fault ``r6_select_reset_by_presetn``
   * - R7
     - The idle flag reached the APB clock 5 to 10 ns late, so a switch could
       be accepted after a descriptor had started.
     - serious
     - The request is synchronized into the core, which drops every ready,
       checks its own idle state and only then moves the selection. The access
       waits for the answer and ends with an error when the core is busy.
     - Bench run ``test=rate`` (switch racing a descriptor, switch right after
       the APB reset), clock-root bench. Fault ``r7_switch_without_idle``
   * - R8
     - With eight requests outstanding across a core reset, an old return
       landed in a new slot and later commands in that slot copied stale
       data.
     - serious
     - The tag carries a generation bit that survives the core reset and
       toggles at each. See also S1.
     - Bench run ``test=reset``, and ``test=errors`` for a return of the
       other generation. Faults ``r8_tag_without_generation`` and
       ``r8_generation_not_compared``
   * - R9
     - The pulse limit was written as 416 ps, which is not half the 1.2 GHz
       period, and 1 ps resolution cannot represent ``clk_a``.
     - minor
     - Measured at 1 fs resolution against half the generated ``clk_a``
       period.
     - Clock-root bench, figure ``narrowest_pulse_ps``
   * - R10
     - A clock gate, an OR2 and a scan mux at the root cost 125 to 170 ps at
       SS and leave about 140 ps for a tree that reaches 420 um.
     - serious
     - One gating level at the root: each clock through a clock gate into one
       OR3, SLVT root and tree cells, trunk on M6, a stage budget of 70, 170
       and 100 ps.
     - Insertion and skew script at SS in FULL and LOW, from the first tree
       build
   * - R11
     - Port registers at both ends and in the middle can meet the 80 ps skew
       limit and still lie 51 ps from their own mean, beyond the sign-off
       window of 41.7 ps.
     - minor
     - Registers on port paths form one group within 30 ps of its mean at
       every corner.
     - Sign-off clock check and the skew script's port group
   * - R12
     - The macros have 2,882 input pins that need about 50 ps of hold at
       every corner, about 9,000 to 14,000 buffers not in the estimate.
     - minor
     - The two macros of a pair share write-data and address nets, the
       estimate carries about 9,000 hold buffers, and each channel leaves room
       for them.
     - Cell count at the first placement, hold at FF in sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A read on slot 3 with generation 0 is slow to return. Two core resets
       bring the generation back to 0, and a new read on slot 3 carries the
       same tag. The old return fills the slot and its data is copied to the
       new destination.
     - serious
     - Each slot keeps an outstanding flag and a stale flag that survive the
       core reset. A slot is not reused while its old return is outstanding,
       and a return to a stale slot is dropped.
     - Bench run ``test=reset`` (two core resets before the old returns
       arrive), release-protocol model. Fault
       ``s1_flags_cleared_by_core_reset``
   * - S2
     - After a core reset in mid-descriptor the next range beat is decoded as
       a header, and after a core reset in mid-program-unit the backend joins
       two program units.
     - serious
     - ``cmd_first`` marks a header, and the engine discards beats until one
       arrives after a core reset. ``prog_first`` marks the first beat of a
       program unit, and the backend abandons an unfinished unit when it sees
       one.
     - Bench run ``test=reset``. Fault ``s2_range_beat_as_header``
   * - S3
     - A map update is accepted before its program unit has reached the
       backend. A later core reset loses the unit while the FTL already maps
       it, and a following old-contents read is served stale data.
     - serious
     - The map updates of a program unit are sent only after its last beat
       has been accepted.
     - Check on every map update in every bench run. Fault
       ``s3_update_before_prog_last``
   * - S4
     - A host write to block 0 of a map unit whose blocks 4 to 7 are being
       copied is overwritten by the engine's merged update.
     - serious
     - The interface requires the FTL to hold other writes to a partly
       covered first or last destination map unit from command acceptance
       until that unit's map update is accepted. The engine cannot see other
       writers.
     - The bench's FTL model keeps the rule. Not checkable at the engine's
       ports.
   * - S5
     - The core reset asserts asynchronously and drops ``cmd_ready`` inside
       the FTL's setup window, so the FTL's own flops disagree on whether a
       beat was taken.
     - serious
     - The assertion of a core reset alone is synchronized to the core clock.
       Asynchronous assertion is kept for the power-on reset only.
     - Bench run ``test=reset``, crossing check of the reset. Fault
       ``s5_core_reset_not_synchronized``
   * - S6
     - Case analysis that holds ``scan_mode`` and ``scan_en`` stops ``pclk``
       in FULL and LOW and ``scan_clk`` in SHIFT at the clock gates, so their
       registers are not timed.
     - serious
     - The mode constraints hold the unused root clock gates' enables at 0 and
       leave ``scan_mode`` and ``scan_en`` free.
     - Sign-off timing in each mode, with a check that no register lacks its
       mode's clock

Metal-only change of release 1.2
--------------------------------

Release 1.1 counted a return of the other generation for a slot whose read
is outstanding and not stale in ``DROPPED`` alone, and the interface did not
say whether it sets ``STATUS.PROTOCOL``. The finding P1 settled that in the
interface and fixed it on release 1.1's routed block in the metal layers.
The plan of the change was then reviewed against the requirements, the
interface, the reorder buffer's RTL, the procedure for metal-only changes
and sign-off's frozen and equivalence checks, which gave E1 to E4. The
message model then found M1 and M2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The backend returns a map unit of the other generation for a slot
       whose read is outstanding and not stale. The unit is dropped and
       counted in ``DROPPED``, which core resets also raise, so the FTL cannot
       tell the backend's fault.
     - minor
     - Every dropped return sets ``PROTOCOL`` unless its slot is stale. The
       interface gives the outcome of each class of return in one table.
       Release 1.2 makes the change on release 1.1's block by moving one
       gate input.
     - Bench directed case and the run ``test=order,seed=11`` with
       other-generation units, message model's protocol check. Fault
       ``protocol_outstanding_only``
   * - E1
     - The change written as ``return_discarded & (~port_outstanding |
       (~port_stale & ~tag_current))`` needs an XOR and more gates from spares
       and new loads on ``port_stale``, ``port_generation`` and
       ``generation``. These feed the return-end lookup into
       ``port_outstanding``, one of the tightest FULL paths, where release 1.1
       keeps 3.5 ps over the 40 ps target.
     - serious
     - A stale slot is always outstanding, so ``return_discarded &
       ~port_stale`` gives the same four outcomes. It is one statement, and
       one existing gate input moves from the QN of ``port_outstanding`` to the
       QN of ``port_stale``. The longer form's netlist needs spare cells, no
       single pin move gives it. Each touched net is timed before routing.
     - Frozen check's figures (no cell added or moved, two nets routed) and
       the release run's FULL setup
   * - E2
     - A start block rebuilt from the tag of release 1.1 or from its commit
       fails in a clone that has neither, and one built at other thread counts
       is not release 1.1's block, so the change is made on another layout.
     - serious
     - The flow rebuilds the start block from ``rtl/`` with the change's patch
       reversed, at the thread counts that ``make`` sets, and checks its GDS
       against release 1.1's SHA-256 before the change is made. The release
       notes name each release by commit hash as well as tag.
     - Hash check in the build, seen to fail once on a changed start block
       (run ``eco_metal_02``)
   * - E3
     - The procedure kept a late fix as a patch to a copy of the RTL, which
       leaves ``rtl/`` describing a function that the released block no
       longer has.
     - minor
     - ``rtl/`` holds the function of release 1.2, and the patch is kept to
       rebuild the start block. The integration notes say how a released
       change is kept.
     - Sign-off's rtl and equiv checks of the changed netlist against
       ``rtl/`` and its synthesis
   * - E4
     - A core reset falls while a legal return's last beat is in the port
       register, and ``PROTOCOL`` is set for a return that a correct backend
       sent.
     - serious
     - None needed. The port register takes nothing while the core reset is
       asserted, the protocol register is held clear during the reset, and
       the generation toggles after the reset's first cycle.
     - Message model's protocol check, bench core-reset runs with the reset
       in several beats of a return (``test=reset``). Fault
       ``protocol_on_stale_slot``
   * - M1
     - A core reset falls inside a foreign map unit for a live slot. The
       unit's last beat finds the slot stale, is taken for its stale return
       and frees the slot without ``PROTOCOL``. The slot's own return then
       sets ``PROTOCOL``, or, after a second core reset, is written as the
       data of a new read of the same tag.
     - minor
     - None in release 1.2, because judging a map unit by its first beat
       needs a register and gates on the return-end lookup into
       ``port_outstanding``, which a metal-only change should not load (E1).
       Closed in release 1.4: a map unit is classed at its first beat and
       keeps its class across core resets (see the release 1.4 table).
     - Release 1.4: message model with ``FOREIGN_WHOLE`` false and its
       ``last_beat_class`` copy; the bench run ``test=foreign,seed=12``,
       foreign units for a live slot with one and two core resets inside;
       fault ``release_13_last_beat``
   * - M2
     - A read is accepted on a free slot while a foreign map unit of the
       current generation for that slot arrives. The rest of the unit is
       written into the new read's slot and completes it, without
       ``PROTOCOL``.
     - minor
     - None in release 1.2, as for M1. Closed in release 1.4 as M1.
     - Release 1.4: message model with ``FOREIGN_WHOLE`` false; bench
       run ``test=foreign,seed=12``, reads accepted during a unit for a
       free slot; fault ``release_13_last_beat``

1.3 GHz speed grade
-------------------

The plan for the 1.3 GHz grade, one layout that signs off at both clock
rates, was reviewed against the requirements, the limits of both grades, the
locked testbench and the release procedure of release 1.2, which gave G1 to
G4. The hand-off's pin check found G5 on the first layout of the grade. M1
and M2 stay open in release 1.3. They wait for a functional release,
because the testbench is locked for the speed grade.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - LOW and SHIFT constraints shared with the 1.2 GHz grade keep
       ``clk_a`` at 833.334 ps, which the 1.3 GHz limits reject in both
       modes, since PLL A runs at 1.3 GHz in every mode of the faster part.
     - serious
     - Each grade has its own FULL, LOW and SHIFT files, which set only the
       grade and the mode and take the clocks and port budgets from the one
       source with the grade as a parameter.
     - Sign-off's sdc check of ``heliotrope_sce_1300`` in all three modes,
       from the diagnosis run ``speed_1300_01`` on
   * - G2
     - A 1.3 GHz grade left with pending rows cannot pass a release run,
       which allows nothing open, so the release would fail on a grade that
       the plan allows to stay open.
     - serious
     - ``make signoff`` runs the 1.3 GHz grade without ``--release`` while
       ``signoff/pending`` holds rows of it, runs the 1.2 GHz grade as asked,
       and fails if either grade fails.
     - ``make signoff``'s rule, seen to fail when one grade that should pass
       fails (run ``signoff_grades_01``)
   * - G3
     - The locked bench at 0.769231 ns rounds the ``clk_a`` half period to
       384,616 fs, so ``clk_a`` and ``clk_b`` edges can meet, which the bench
       assumes never happens.
     - minor
     - The first common rising edge is at 30,048.125 ns. The runs that reach
       it (``largest``, ``rate``, ``cases`` and ``order`` seed 10) pass, and
       a test checks that each run counts that edge once.
     - ``make coincident-edge``, in CI
   * - G4
     - The metal-only table's goals (``cells_added``, ``cells_moved``) and
       the rebuild of release 1.1's block with its hash check, left in place,
       fail on a full layout from new RTL.
     - serious
     - The ``[frozen]`` table, those goals, the rebuild, its hash check and
       CI's check that the patch reverses onto ``rtl/`` are removed. The
       metal-only stage stays and starts from release 1.3's block.
     - The release run of release 1.3 from a clean checkout
       (``make signoff``)
   * - G5
     - A full layout from new RTL lets the pin placer choose the pins again,
       so the pin order moves and a chip floorplanned for release 1.2 no
       longer fits.
     - serious
     - The floorplan places every pin from the committed pin order of
       release 1.2 and stops if one is missing or outside its region.
     - ``make handoff-check-pins`` and the sign-off's ``rebuilt`` check of
       the LEF (run ``speed_1300_03``)

Functional release 1.4
----------------------

The plan to class a map unit at its first beat, which closes M1 and M2, was
reviewed against the requirements, the interface's Read return and Resets
sections, the reorder buffer's RTL, the message model, the clock-root bench
and the release procedure, which gave N1 to N8. Found sound in that review: a
core reset at every position of a slot's own return, a read accepted after a
foreign map unit's first beat, a rate switch during a foreign map unit (refused
while any slot is outstanding), ``presetn`` alone, the release bound and the
bench's run count.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - Read R0 on slot 3 with tag {0,3}. Two core resets leave the slot stale
       and the generation back at 0. A foreign map unit {1,3} is taken as the
       stale return, since a stale slot took either generation, and frees the
       slot. R1 takes slot 3 as {0,3}, and R0's real return is written as
       R1's data.
     - serious
     - Each slot keeps its read's generation, cleared only by the power-on
       reset. A stale slot takes only that generation as its old return. A
       unit of the other generation is foreign, sets ``PROTOCOL`` and leaves
       the slot stale. The interface states that a unit with exactly the
       stale read's tag cannot be told from its return.
     - The N1 case and foreign units for stale slots in the bench run
       ``test=foreign,seed=12``; message model with foreign units to stale slots after one
       and two resets, and its ``stale_either_generation`` copy; fault
       ``stale_either_generation``
   * - N2
     - A foreign map unit {0,2} has its first beat accepted at the edge at
       which ``rreq_`` transfers the read for free slot 2. The lookup counted
       a read issued in the same cycle as outstanding, so the unit is written
       and completes the read without ``PROTOCOL``.
     - serious
     - The class is taken from the flags as they stood before the edge of the
       first beat. A read transferred at or after it waits for its own
       return.
     - The N2 case and reads one edge before, at and after the first
       beat's edge in the bench run ``test=foreign,seed=12``; message model starting foreign units on a slot whose read is
       on its way to the flags; fault ``issue_counts_at_first_beat``
   * - N3
     - Seed 29 of the clock-root bench starts with the selection flop's
       power-on reset synchronizer output already high. A reset edge on
       ``rst_n`` and ``presetn`` gives no edge at the flop, the root gates stay
       closed and the seed fails again, which would read as a design fault.
     - serious
     - The bench runs the clocks with both resets high until every reset
       synchronizer has released, then applies the power-on reset, checks
       that the selection flop took it, and only then judges.
     - Clock-root bench over seeds 1 to 40 at both periods, seed 29 included
       (``make clock-root``)
   * - N4
     - Release 1.3's layout moved the mean clock arrival at the port
       registers by 9.9 ps, so a new layout can miss a 5 ps window, and a
       listed miss would block a release that allows nothing open.
     - serious
     - The clock report checks the four means against release 1.3's
       (281.3/180.6 ps in FULL, 282.8/181.6 ps in LOW, at SS/FF). After three
       attempts at different causes a miss is named there, listed in the
       README and the integration notes with the new means, and the release
       goes ahead.
     - Clock report of the routed block; the first layout missed by up to
       13.2 ps and the root trim brought all four within 2.0 ps
       (runs/neighbours_01.rst)
   * - N5
     - A core reset and an APB reset that overlap while a return arrives are
       a power-on reset, which clears the flags and generations while the
       backend keeps returning. The rest of the unit is then taken as a new
       one.
     - serious
     - The interface's Resets section and the integration notes state that
       both are low together only in a power-on reset of the whole
       controller with no read in flight, and give the outcome of an overlap.
     - Interface and integration notes
   * - N6
     - A release run with only the limits beside the clean checkout, or with
       the bench still locked, gives a lock verdict that does not match the
       checkout.
     - minor
     - The testbench is no longer locked. The release run has the whole lock
       beside the clean checkout, and ``signoff lock`` runs in the project
       checkout too.
     - Lock check among the passed checks of the release run
       (runs/release_1_4.rst)
   * - N7
     - A core reset at or after a unit's last beat clears ``DROPPED`` and
       ``STATUS``, so a check of them there cannot fail.
     - minor
     - The interface says so, and those cases check the slot's later
       behaviour instead.
     - The foreign run's cases with a core reset at or after the last
       beat, which check the slot's later use
   * - N8
     - ``--record`` and then ``--release`` in one checkout judge an
       uncommitted record.
     - minor
     - The record run is made at one commit, the record committed, and the
       release run made from a clean checkout of the next commit.
     - runs/release_1_4.rst

Framing of map units (release 1.5)
----------------------------------

Release 1.4 trusts the framing of a map unit (F1). The plan to close it on
release 1.4's routed block in the metal layers was reviewed against the
requirements, the interface, the reorder buffer's RTL, the message model, the
metal-only stage, an earlier trial change and the hand-off constraints, which
gave F2 to F8. Found sound in that review: correct traffic keeps its end at
``rret_last`` and its throughput, a core reset inside a correct unit gives no
false fault when the held tag and the count are cleared only by the power-on
reset, ``PROTOCOL`` keeps its third-edge timing, the head slot's 9-cycle bound
holds, spare registers and AO22 cells lie within about 15 um of the reorder
and realigner logic, and +10 ps at 1.3 GHz leaves at least +40 ps at 1.2 GHz.
The message model of the change then found F9 and F10.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Read A on slot 2 returns two beats and is abandoned, and read B's 130
       beats follow. Release 1.4 writes B's beats into slot 3 by their own
       tag while A's unit is open, completes and frees slot 3 at B's last
       beat, and never completes slot 2, which a core reset leaves stale
       until the power-on reset. An early ``rret_last`` releases a slot with
       its stale lines as a read's data.
     - serious
     - A map unit ends at its ``rret_last`` or its beat 129. An early end, a
       missing last flag and another tag are malformed, set ``PROTOCOL``,
       touch only the first beat's slot, and complete an own slot in error.
     - Directed cases of the bench run ``test=errors,seed=5`` and the random
       run ``test=framing``; message model's ownership and liveness checks;
       faults ``release_14_framing``, ``other_tag_written_to_named_slot`` and
       ``unit_frees_without_completing``
   * - F2
     - Under that framing the abandoned read's unit runs into B's beats up to
       its beat 129, and B's last beats form a short unit, so B completes in
       error too.
     - serious
     - The interface gives the outcome as two reads in error, with the port
       back in step at B's ``rret_last``. Ending a unit at a changed tag needs
       a compare in the class decision on the ``rret_tag`` path, which is the
       rule for the next full layout.
     - Worked cases of the interface and of the bench run
       ``test=errors,seed=5``, with a core reset before the next return;
       fault ``count_cleared_by_core_reset``
   * - F3
     - ``layers`` of the frozen table taken from the GDS comparison lists M1,
       and the frozen check counts a spare's new VIA12 as an M1 change
       (runs/eco_metal_03.rst), while a spare register's clock branch changes
       layers up to M6.
     - serious
     - ``layers`` comes from one run of the frozen check with every wiring
       layer listed, keeping those that pass. The masks are reported from
       the GDS comparison.
     - runs/eco_metal_04.rst
   * - F4
     - A check of the generation needs ``rret_tag[4:3]`` of each beat, so a
       spare register becomes a port register with 0 ps minimum input delay,
       while hold at FF is +7.2 ps and the stage checked setup alone.
     - serious
     - The stage times hold at FF before routing and was seen to fail once.
       The new tag registers take the hold-buffered tag through their select
       gate, clocked from the port registers' leaf, and the compare's bit 4
       has a delay of its own branch.
     - Stage's hold check (runs/eco_metal_04.rst); hold at FF in sign-off
   * - F5
     - The hand-off SDC names the register pin nearest the mean clock
       arrival, which a new clock sink or a rerouted net can move, so SDC
       files equal to release 1.4's cannot be shown.
     - serious
     - The LEF and pin order stay byte-equal. The SDC budgets and port
       groups are checked equal, and the reference pin follows the block, as
       the release notes say.
     - ``make handoff-checks``
   * - F6
     - Beats were named 1 to 129 while the interface numbers them 0 to 129,
       so a one-beat unit and ``rret_last`` on beat 128 could go untested.
     - minor
     - Beats are numbered 0 to 129, with directed cases for ``rret_last`` on
       beats 0, 1, 64 and 128.
     - Directed cases of the bench run ``test=errors,seed=5``
   * - F7
     - The port lookup's same-edge term followed ``rret_last``. A 130-beat
       unit without it, followed at the next edge by a retry with the same
       tag, is written into the slot just completed, whose error flag is
       then cleared.
     - minor
     - The same-edge term takes the end at beat 129 and the first beat's
       slot.
     - Retry case of the bench run ``test=errors,seed=5``; fault
       ``same_edge_end_at_last_only``
   * - F8
     - The message model had two beats a unit, so no beat lay strictly inside
       one and writes after a changed tag were never checked.
     - minor
     - Three beats a unit for the framing rules.
     - ``make model``, ``make model-faults``
   * - F9
     - Read A is abandoned after one beat, and read B's return is a single
       beat with ``rret_last``. B's beat ends A's unit, so B never has a first
       beat and its slot stays outstanding, stale after a core reset, until
       the power-on reset.
     - serious
     - None in the metal layers. The interface states that the outcomes hold
       for one fault at a time and gives this one, and the FTL treats
       ``PROTOCOL`` as a fault of the backend channel. Ending a unit at a
       changed tag closes it at the next full layout.
     - Message model counterexample 7 (specification); bench case of the
       errors run (``test=errors,seed=5``)
   * - F10
     - Read A is abandoned, a foreign unit follows, and a read is accepted on
       the slot that the foreign unit's tag names before the foreign unit's
       remaining beats start a unit. They are taken as that read's return
       and complete it in error, and the read's own return can later be
       written as a newer read's data without an error.
     - serious
     - As F9: the interface gives the outcome, and the FTL treats
       ``PROTOCOL`` as a fault of the backend channel.
     - Message model counterexample 8 (specification); bench case of the
       errors run (``test=errors,seed=5``)
