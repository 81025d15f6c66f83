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
A run is selected by plusargs (``+test=NAME +seed=N``, with ``+low=1``,
``+foreign=P``, ``+resets=P``, ``+malformed=P`` and ``+head=1`` where a run
uses them), and
sign-off appends ``+period_ns`` for ``clk_a``.

============================== ==================================================
File                           Content
============================== ==================================================
``tb/sce_tb_pkg.sv``           block contents, guard CRC, random numbers, backend
                               memory, descriptor and port field layouts
``tb/sce_reference_model.sv``  reference model of the engine, one command at a time,
                               and of the reorder slots and the table of returns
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
request. At P percent of its choices of a read's return it sends a whole
foreign unit instead: one of the other generation for the read's live slot,
one for a free slot (the slot that the next read takes, or else another free
slot), or, while a slot is stale, one for that slot. A unit for a free slot
carries the other generation than the one in force, and a unit for a stale
slot the other generation than the slot's read, so a read taken before the
unit's first beat leaves it foreign. A unit for a free slot starts only while
the core is out of reset, because a read taken after a reset would carry its
generation. When a read's own return has arrived, the slot is marked with
probability P, and the next read that takes the slot gets a unit of the other
generation ahead of its own return. A unit holds the blocks of a requested map
unit with other data and correct protection fields, so only the program data
show it if it is written. With ``+resets=P`` a core reset of 1 to 4 cycles
falls at a random beat of P percent of the map units, or right after the last
beat. Both rates draw from a random stream of their own. The backend drops the
units that it has not begun at a core reset.

The directed cases of foreign units place a unit's first beat on a chosen
core clock edge and can hold ``rreq_ready`` low except at one chosen edge, so
that a read transfers at a chosen edge against the unit's first beat. A read
can be taken on a slot only while the slot is free, so the placed reads go
with units for a free slot. Core resets are placed by the beats of the unit
that the port has taken when ``rst_n`` falls.

The backend can also break the framing of a map unit. It then sends
``rret_last`` on an earlier beat and stops, sends beat 129 without
``rret_last``, gives one beat another tag (the other generation, or another
slot), holds ``rret_valid`` low for a chosen number of cycles before a chosen
beat, or abandons a read after ``k`` beats without ``rret_last`` and goes on
with the next return. With ``+malformed=P`` it breaks the framing of P percent
of its returns, of a kind and at a beat drawn from a random stream of its own.
An abandoned read is sent only where another return is left to follow it, and
that return is sent whole, because a return that ended inside the open map
unit would leave its own slot waiting until the next core reset. The directed
cases send units of a chosen framing in a chosen order.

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

The reference model also keeps, for each slot, an outstanding flag, a stale
flag and the generation of its read, as the Heliotrope-SCE interface defines
them (Read return, Resets). A request that is taken sets the slot's
outstanding flag and its read's generation. A core reset makes every
outstanding slot stale, and a power-on reset clears the flags and the read
generations. The testbench takes the transfers of a core clock edge in a fixed
order, so a map unit's first beat is classed before a read taken at the same
edge counts, and after a return whose last beat was taken at an earlier edge
has freed its slot. At the first beat the model finds the unit's row in the
interface's table of returns, and the unit keeps that row to its last beat.
There a slot's own return and a stale return free their slot and a foreign
unit frees nothing. A slot's own return that a core reset has reached since
its first beat is dropped. Every dropped unit adds one to the expected
``DROPPED``, and the two foreign rows set the expected ``STATUS.PROTOCOL``. A
core reset clears both expectations at the edge at which the testbench starts
it, as it clears the registers. A read's own return must fall in the own row,
or in the stale row when a core reset came before its first beat, and a
foreign unit must fall in a foreign row, or the run fails.

The testbench frames the beats taken at ``rret_`` by the rule of the
interface, whatever the backend meant to send. A map unit ends at
``rret_last`` or at its beat 129, its beats are counted across core resets,
and a power-on reset clears the count. The first beat that shows a fault (an
early ``rret_last``, beat 129 without it, or another tag) sets the expected
``STATUS.PROTOCOL``. For each slot the testbench keeps the lines that the
port has written, beat by beat, and marks a line as unknown when a malformed
unit wrote one of its two beats, when a core reset cut the slot's own return,
or after the power-on reset. When a slot's own return ends malformed, the
command of its read is predicted again from those lines: every block of the
read is read in error, a block whose lines are all known is checked as its
contents give, its program data and protection field are predicted, and the
map updates that the read reaches carry ``ERROR`` and the command's last
update ``STATUS`` 1. Of a block with an unknown line only the reference tag
written at the destination is compared, and ``ERR_CAUSE`` only in bit 0 when
that block holds the first failing LBA. Old-contents reads of later commands
take the blocks so predicted, and a later command that would copy such a
block from its source fails the run, because its checks could not be
predicted. The expected error record is the first failure, in realigner
order, of the commands since the last ``ERR_CLEAR`` or core reset, so
failures that a malformed unit adds after its command was predicted keep
their place.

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
descriptor intake               from the acceptance of a header to that of its
                                command's last range beat, every range beat that
                                the FTL offers is taken at that edge, so a
                                descriptor sent back to back is taken in one cycle
                                per range beat. This holds also for a descriptor
                                opened by a header that interrupts a command. A
                                descriptor cut by a core reset is not judged, and a
                                beat held back within 16 cycles of a ``RATE`` write
                                is only counted. A beat held back after a header
                                that interrupts a command while four interrupted
                                commands wait is counted too. The bench counts an
                                interrupted command as waiting from the header that
                                interrupts it until three core clock edges after
                                the last read of the commands ahead of it is taken
                                at ``rreq_``, with the reads that the reference
                                model predicts
clock of the mode               the five valid and ready outputs change only on an
                                edge of the core clock of the mode
read requests                   unit, mask and ``OLD`` as predicted, reserved bits 0,
                                slot ``n mod 8`` since the core reset, ``GEN`` 0 after
                                the power-on reset and toggled by each core reset, no
                                request on a slot whose earlier read is outstanding,
                                by the backend's reads and by the slots of the
                                interface
read returns                    each map unit in the row of the table of returns that
                                the backend model sent it for, classed at its first
                                beat as described under Models; a foreign unit
                                writes no beat (program data), frees no slot (no
                                request on a slot whose read is outstanding) and
                                completes no read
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

================================================================ ==============================================================
Run                                                              Content
================================================================ ==============================================================
``+test=workload``                                               four single-unit copies one at a time (release latency), then
                                                                 six aligned commands of four 32-block ranges with returns in
                                                                 order and no back-pressure; the throughput is counted over a
                                                                 window of 8,192 cycles that starts 512 cycles after the first
                                                                 program beat
``+test=order +seed=2``                                          random aligned and unaligned commands with returns in reverse
                                                                 order, then in random order, with back-pressure on every port
``+test=unaligned +seed=3``                                      unaligned sources and destinations, destinations inside one
                                                                 map unit, back-to-back commands that share destination units,
                                                                 two ranges in one source unit, sources that overlap their
                                                                 destination, copies of earlier destinations, and chained
                                                                 random commands
``+test=largest +seed=4``                                        128 one-block ranges in consecutive LBAs, and 128 short ranges
                                                                 spread over many units; then twelve commands of one to six
                                                                 ranges of 8 to 127 blocks, each return 0 to 20 cycles after
                                                                 its request, from an FTL that holds ``mupd_ready`` low from
                                                                 the acceptance of each header to that of its last range beat;
                                                                 then twelve more from the same FTL, every second one cut
                                                                 before its last range beat and followed by the header of a
                                                                 command of two to four ranges, with ``mupd_ready`` low from
                                                                 the cut command's header to the last range beat of the command
                                                                 that interrupts it, and the run fails unless the six
                                                                 descriptors opened by those headers are judged by the
                                                                 descriptor intake check
``+test=errors +seed=5``                                         read errors on source and old-destination units, guard,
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
                                                                 data leave whole and in order; then the map units of broken
                                                                 framing in the Heliotrope-SCE interface (Read return), each on
                                                                 slots whose lines hold earlier returns and followed by a
                                                                 register check: ``STATUS.PROTOCOL`` at its edge, found first
                                                                 with well-formed foreign units and then sampled at the second
                                                                 and the third edge after an early ``rret_last`` on beat 64, a
                                                                 one-beat unit, another tag on beat 64 after a gap, beat 129
                                                                 without ``rret_last`` of a stale return after a gap and
                                                                 another generation on beat 1 of a foreign unit after a gap;
                                                                 ``DROPPED`` at the same edge; a slot's own return that is one
                                                                 beat long (on the head slot and behind it), ends at beat 1, 64
                                                                 (after a gap) or 128, lacks ``rret_last`` on beat 129 (after a
                                                                 gap, and on the head slot), or carries another tag on beat 1,
                                                                 64 or 129, the tag naming the same slot in the other
                                                                 generation, the live head slot, live slot 1 after a gap, slot
                                                                 1 complete and waiting for release, a stale slot with exactly
                                                                 its read's tag, and free slot 5; a core reset at beat 100
                                                                 after another tag on beat 64, at beat 20 before ``rret_last``
                                                                 on beat 64, and at beat 64 before beat 129 without
                                                                 ``rret_last``; design review P7, 130 beats without
                                                                 ``rret_last`` and the same tag at the next edge; stale returns
                                                                 and foreign units for a free slot or of the other generation
                                                                 with each fault, a beat of a foreign unit carrying the live
                                                                 read's tag on beat 64 and 129, and a foreign unit of one beat;
                                                                 the worked cases of a read on slot 2 abandoned after 1, 2, 65
                                                                 and 129 beats, followed by the return of a read on live slot
                                                                 5, on stale slot 5 or a foreign unit for free slot 5, and
                                                                 after 2 and 65 beats by a core reset and then the return of a
                                                                 read taken after it or of a stale read; after each core reset
                                                                 a command holds reads on all eight slots at once; the message
                                                                 model's counterexample 7, a read on slot 2 abandoned after 1
                                                                 or 65 beats and the whole return of a read on slot 5 (1, 64 or
                                                                 65 beats) ending at its ``rret_last`` inside the open unit,
                                                                 with ``STATUS.PROTOCOL`` sampled again at the second and the
                                                                 third edge after that return's first beat: slot 2 completes
                                                                 in error, the command stops at slot 5 with ``STATUS.IDLE``
                                                                 low, after a core reset a command of eight reads takes slots 0
                                                                 to 4 and stops, and after a power-on reset all eight slots
                                                                 take reads again; counterexample 8, a read on slot 2 abandoned
                                                                 after 2 or 65 beats and then a foreign unit for free slot 3,
                                                                 with the read on slot 3 taken at the foreign unit's beat 1 or
                                                                 64, before its last beats start a new unit: those beats are
                                                                 the read's own return, which ends early and completes slot 3
                                                                 in error, and the read's own return is dropped as foreign
``+test=reset +seed=6``                                          ``rst_n`` alone with every slot outstanding, a return on the
                                                                 port and a header held through the reset; a header in the
                                                                 first cycle after the reset; two core resets before the old
                                                                 returns arrive; a core reset in mid-descriptor and in
                                                                 mid-program-unit; a core reset with a return on the port after
                                                                 0, 1, 2, 3, 64, 126, 127, 128 and 129 of its beats and right
                                                                 after its last beat, and two or three core resets across one
                                                                 return (after beats 40 and 128; 1, 64 and 127; 20, 90 and 129;
                                                                 3, 70 and the last), each followed by a copy and a register
                                                                 check with ``STATUS.PROTOCOL`` clear
``+test=apb_reset +seed=7``                                      ``presetn`` alone while a core register read waits for the
                                                                 core, accesses from the first ``pclk`` cycle after it, and a
                                                                 second ``presetn`` in mid-traffic
``+test=rate +seed=8``                                           FULL to LOW and back with traffic paused and traffic in LOW,
                                                                 a refused switch, fourteen switches racing the first beat of a
                                                                 descriptor, a switch in the first ``pclk`` cycle after
                                                                 ``presetn``, and LOW kept through each reset alone
``+test=cases +seed=9``                                          a command of three 120-block ranges, the header of a command
                                                                 of three ranges cut after one range beat, and the header of a
                                                                 command of three ranges that interrupts it, every beat offered
                                                                 back to back and every return held for 3,000 cycles, with the
                                                                 three range beats of the last command taken in the three
                                                                 cycles after its header; three commands of three 24-block
                                                                 ranges with the same returns, each command's last range beat
                                                                 taken at most three cycles after its header; while a command
                                                                 has reads left to issue behind held returns, from an FTL that
                                                                 holds ``mupd_ready`` low inside each descriptor, a descriptor
                                                                 cut after two range beats, the header that interrupts it cut
                                                                 after one, a third header of three ranges, then a header cut
                                                                 right after itself by a header of two ranges; five headers in
                                                                 a row that interrupt a command while the command ahead has
                                                                 reads left to issue, first behind held returns and then, with
                                                                 the slots free, behind the map updates of an earlier command
                                                                 that the FTL holds back, so that the fifth header's range
                                                                 beats wait until the first interrupted command leaves, each
                                                                 interrupted command gets its one rejected update in order, and
                                                                 the run fails unless such a beat was held back; then the
                                                                 counterexamples of the protocol models in tests/cases: release
                                                                 while the next return's protection beats arrive (gaps of 0 to
                                                                 10 cycles), a core reset in each of the four cycles after a
                                                                 read request (held 1, 2 and 10 cycles, with and without a
                                                                 second reset), and two core resets before the held returns (0,
                                                                 1 and 100 cycles later, and a third reset across one return)
``+test=order +seed=10 +low=1``                                  the run ``+test=order`` in LOW, after a switch with the
                                                                 ports idle
``+test=order +seed=11 +foreign=5``                              the run ``+test=order`` with foreign units at a rate of 5%
                                                                 (the other generation ahead of a live read's own return or
                                                                 after a slot's own return, and units for a free slot); the run
                                                                 fails unless each kind is sent
``+test=foreign +seed=12 +foreign=20 +resets=10 +head=1``        the foreign map units of tests/cases: a unit for a live slot,
                                                                 for a free slot whose data wait for release and for a slot
                                                                 stale after one and after two core resets, each without a
                                                                 reset and with core resets at beats 0, 64, 127 and 128 of the
                                                                 unit, right after it, before its first beat, and twice (0 and
                                                                 64, 64 and 127, 64 and 128, 3 and the last); a unit with the
                                                                 tag of a return whose last beat was taken at the edge before;
                                                                 a unit for a free slot whose read transfers one edge before
                                                                 its first beat, at that edge, one edge after, at beat 64, at
                                                                 the last beat's edge and one edge after it, three of them with
                                                                 core resets after the read; the same reads on the free head
                                                                 slot, and N2 with slot 2 as the head; design review N1 and
                                                                 N2; then 24
                                                                 random commands, two at a time, with foreign units at 20% and
                                                                 core resets in 10% of the map units; the run fails unless each
                                                                 kind is sent
``+test=framing +seed=13 +malformed=20 +foreign=20 +resets=10``  the framing run, beside the twelve (see Results): a copy
                                                                 that writes every slot's lines, then 24 random commands, two at
                                                                 a time, with broken framing in 20% of the returns, foreign
                                                                 units at 20% and core resets in 10% of the map units, and a
                                                                 register check after each pair; the run fails unless each kind
                                                                 of broken framing and of foreign unit is sent
================================================================ ==============================================================

In the reset run the testbench also checks that the last beat of the return
fell where the resets were placed: after the last reset ends, at the second or
the first core clock edge after ``rst_n`` falls (beats 128 and 129, both taken
before the synchronized reset starts), or before ``rst_n`` falls. The foreign
run checks in the same way that each unit's first beat, each placed read and
the unit's last beat fell where the case placed them, and prints one line for
each directed case (``case passed`` or ``case failed`` with its error count).
The errors run prints the same lines for its cases of broken framing, and one
line for each map unit that the port frames in them, with its row and its
first fault.

A core register read samples the core at an edge that the interface does
not state, so the errors run measures ``STATUS.PROTOCOL`` against a
reference. It places the last beat of a well-formed foreign unit at chosen
core clock edges before a ``STATUS`` read that starts at a known ``pclk``
edge, and finds by bisection the distance from that ``pclk`` edge to the
sampling edge, taking the interface's rule that such a unit sets
``PROTOCOL`` from the third edge after its last beat. The faulty beat of
each case is then placed so that the read samples the second edge after it,
where ``PROTOCOL`` must be clear, and in a second copy of the case the third
edge, where it must be set. Every later read starts at a ``pclk`` edge of
the same phase against the core clock, within 20 ps. The two clocks drift
apart by a few femtoseconds a cycle, so the distance is found again before
the cases of counterexample 7. The distance was 8 edges at 0.833334 ns and 9
edges at 0.769231 ns in the runs of the testbench in the working tree on the
RTL of release 1.5, and 8 edges at both periods when found again.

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
* A beat of a foreign unit written into a slot whose own return has not
  arrived yet would be overwritten by that return, and cannot be seen at the
  ports. Written beats show only where the slot holds data that wait for
  release, as in the cases of a free slot waiting for release.
* Where a core reset acts in the cycle after a unit's last beat or later, it
  clears ``DROPPED`` and ``STATUS``, so a check of them there cannot fail
  (design review N7). Those cases check the slot's later use instead: a new
  command that must not take the slot before its old return, and that
  completes as predicted.
* A random foreign unit for a free slot never waits on the port through a
  core reset, because a read taken after the reset would carry its
  generation and make it the slot's own return. The directed cases hold a
  unit's first beat through a reset only where no read can take its tag.
* The edge at which ``PROTOCOL`` and ``DROPPED`` change is checked only
  against that of a well-formed foreign unit, because the sampling edge of a
  register read is found with such units. A design that set both one edge
  late or early for every unit would pass. Elsewhere they are read only when
  the engine is idle.
* A line of a slot of which a malformed unit wrote one beat is not
  predicted, because the interface does not say whether half a line is
  written, and neither is a slot after a core reset cut its own return. The
  blocks that hold such a line are compared only in the reference tag that
  the destination gives them.
* In random traffic an abandoned read is not followed by a return that ends
  inside the open map unit. That return's own slot would then stay
  outstanding until a power-on reset, as the interface gives it. Only the
  directed cases of counterexample 7 send such a return, and each ends with
  a power-on reset.
* The random framing run is an extra bench of sign-off, which counts it for
  coverage and mutants but not in the bench, gate-level or faults checks, nor
  at a release. The directed cases of broken framing are in the errors run,
  which those checks run.
* The core holds ``cmd_ready`` low for two cycles while it decides a rate
  switch, also when it refuses the switch during a descriptor, and the
  129-cycle bound of the Heliotrope-SCE interface (Copy descriptor) leaves
  those cycles out. The descriptor intake check therefore counts a range beat
  held back within 16 cycles of a ``RATE`` write and does not fail it, so it
  does not check that the hold lasts two cycles. The rate run has two such
  cycles.
* The bench cannot see when an interrupted command leaves the engine's queue,
  so it counts the command as waiting until three core clock edges after the
  last read ahead of it is taken at ``rreq_``. The engine lets it leave once
  the reads and reject tokens ahead of it have entered the command unit's
  output stage, where up to two of them can still wait (Heliotrope-SCE
  interface, Copy descriptor), so a range beat held back from then until three
  edges after the last read ahead is issued passes. Only range beats are
  judged, so a header held back while a descriptor is open is not judged. The
  count leaves out the reject tokens ahead, which stay in the command unit
  until the realigner, which holds nine reads and tokens in order, takes them.
  With eight reads outstanding behind held returns, a ninth header in a row
  that interrupts a command was held in a trial run while the count showed no
  command waiting, so the bench would fail such a case that the engine meets.
  No run sends more than five such headers in a row.
* Shifting in SHIFT is left to the scan shift simulation. The bench checks
  only that ``scan_out`` is low at every core edge outside scan mode and holds
  still while ``scan_mode`` stops the clocks.

Results
~~~~~~~

Sign-off's bench check runs the twelve runs in Verilator (``--binary
--timing``, ``+period_ns=0.833334``). The figures below come from sign-off's
design, bench, coverage and mutants checks in the record run of release 1.4
at commit 6a48c09 (runs/release_1_4.rst). Every run passes, and the workload
run gives 997 beats per 1,000 cycles. The twelve runs take 5.1 s of
simulation together (sign-off's ``rtl_simulation_s``, which moves with the
load of the machine), of which the foreign run takes about 1 s of processor
time. The coverage check gives 99.7% of lines (1,078 of 1,081) and 99.6% of
branches (453 of 455), and the mutants check catches 27 of 30 drawn mutants
and 20 of 20 in control logic. None of the 50 drawn mutants lies in the class
logic of the reorder buffer's port stage, which the planted faults of release
1.4 cover instead.

Sign-off's bench check of the 1.3 GHz grade runs the same twelve runs with
``+period_ns=0.769231``. In the same record run every run passes, the
workload run gives 997 beats per 1,000 cycles, coverage is 99.7% of lines and
99.6% of branches, and the mutants check catches 27 of 30 and 20 of 20 in
control logic.

Sign-off allows a design at most twelve runs, so the random framing run is
given to sign-off as an extra bench in both grades' configurations, and the
directed cases of broken framing joined the errors run. Sign-off's bench,
coverage and mutants checks of the 1.2 GHz grade on the RTL of release 1.5,
with the testbench in the working tree, pass every run, with 997 beats per
1,000 cycles and 5.7 s of simulation for the twelve runs. The errors run
takes about 0.9 s of processor time and ends at 93 us, and the framing run
about 0.3 s. Coverage is 99.7% of lines (1,087 of 1,090) and 99.6% of
branches (456 of 458), the same with the twelve runs alone, and the mutants
check catches 27 of 30 drawn mutants and 20 of 20 in control logic, with the
same three survivors as below. The 1.3 GHz grade's runs, the framing run
included, were run outside sign-off at 0.769231 ns with the same testbench
and pass. The errors run ends at 88 us there, and a core register read
samples the core 9 edges after its ``pclk`` edge.

With the cases of counterexamples 7 and 8 added, sign-off's bench check of
the 1.2 GHz grade, with the testbench in the working tree, passes every run,
with 997 beats per 1,000 cycles, and its coverage check gives 99.7% of lines
and 99.6% of branches. The errors run takes about 1.2 s of processor time and ends at 111 us, 9 us
inside the bench's 120 us limit. Run outside sign-off at 0.769231 ns, it
passes and ends at 105 us.

With the cases of a header that interrupts a command added, sign-off's bench
check passes every run in both grades, with 997 beats per 1,000 cycles and 6.4
s of simulation for the twelve runs of the 1.2 GHz grade. The largest run ends
at 112 us at 0.833334 ns and at 110 us at 0.769231 ns, 8 us inside the bench's
120 us limit, and the cases run ends at 85 us. The coverage check of the 1.2
GHz grade gives 100% of lines (1,115 of 1,115) and 99.8% of branches (475 of
476), and the mutants check catches 27 of 30 drawn mutants and 20 of 20 in
control logic, with the three survivors below. None of the drawn mutants lies
in the intake's queue of interrupted commands. Sign-off's faults check catches
all 27 faults in both grades. The changed runs also pass in the simulator at
both periods. The record run of release 1.7 gave the same coverage and
mutant figures in the 1.3 GHz grade.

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

Six runs of the 1.3 GHz grade pass the common rising edge at 30,048.125 ns,
and every one of them passes. The largest, errors and foreign runs also run
through the common falling edge at 60,096.25 ns, and the errors run through
the third common edge at 90,144.375 ns. The simulator wakes the process of the port
models once for the two rising edges, so the models count one edge of their
clock there, as the design sees one.

========================================================== ============ ================= =======
Run                                                        End, 1.3 GHz Common rising     Result
                                                                        edge, 1.3 GHz
========================================================== ============ ================= =======
``+test=workload``                                          12,168.1 ns  not reached       pass
``+test=order +seed=2``                                     19,743.1 ns  not reached       pass
``+test=unaligned +seed=3``                                 26,623.1 ns  not reached       pass
``+test=largest +seed=4``                                   89,523.1 ns  passed in FULL    pass
``+test=errors +seed=5``                                   104,703.1 ns  passed in FULL    pass
``+test=reset +seed=6``                                     29,523.1 ns  not reached       pass
``+test=apb_reset +seed=7``                                 17,953.1 ns  not reached       pass
``+test=rate +seed=8``                                      51,558.1 ns  passed in LOW     pass
``+test=cases +seed=9``                                     58,448.1 ns  passed in FULL    pass
``+test=order +seed=10 +low=1``                             38,093.1 ns  passed in LOW     pass
``+test=order +seed=11 +foreign=5``                         25,543.1 ns  not reached       pass
``+test=foreign +seed=12 +foreign=20 +resets=10 +head=1``   86,848.1 ns  passed in FULL    pass
========================================================== ============ ================= =======

The end times and the results come from ``make coincident-edge`` on the tree
of commit 9d56032. At 1.2 GHz no run reaches a common edge, and the end
times of release 1.6's runs at 0.833334 ns were not measured.
``make coincident-edge`` builds the testbench with a probe bound into it and runs the twelve runs of the
1.3 GHz grade. It fails unless every run passes, and every run that reaches
30,048.125 ns meets the common rising edge at that time and counts exactly
one edge of its model clock there. It was seen to fail on a copy of the
testbench whose models take ``clk_a`` and ``clk_b`` in two processes. The
models then count two edges at 30,048.125 ns, the rate and cases runs stop on
an assertion inside the design, ``+test=order +seed=10 +low=1`` fails with 46
errors from that time on, and ``+test=largest +seed=4`` passes its own checks
and is failed by the probe alone.

Release-bound assertion
~~~~~~~~~~~~~~~~~~~~~~~

The reads on the free head slot during a foreign map unit first stopped on
the release-bound assertion inside the reorder buffer, 8 cycles after the
last beat of the unit whose read came at the first beat's edge (commit
14b3b24). The assertion still took the head slot's return end from the tag
and the slot's flags at the last beat, so it expected a release for a unit
that, by the interface, completes no read. It fired for the reads at the
first beat's edge, one edge after it and at beat 64, and for N2 on the head
slot, and a copy of the RTL without the assertion passed every case. The
assertion now takes the return end from the class taken at the first beat,
and the cases are in the foreign run. The netlist is unchanged, since the
assertion's counter has no other load.

Other checks
------------

=========================== ======================================================
Check                       Content
=========================== ======================================================
clock-root bench            the control unit alone at 1 fs resolution, with
(``make clock-root``)       ``clk_a`` at 0.833334 ns and at 0.769231 ns, from a
                            random two-state start: the power-on reset once every
                            reset synchronizer has released, 52 rate switches, 48
                            of them with swept clock phases, a refused switch,
                            each reset alone; fails unless the power-on reset
                            acted on the clock selection flop, prints the worst
                            switch time in ``clk_b`` cycles and the narrowest
                            root pulse of each period over seeds 1 to 40, and
                            fails beyond 10 cycles or below half the generated
                            ``clk_a`` period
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

The clock-root bench gives the figures below over seeds 1 to 40, the set that
``make clock-root`` runs, and over seeds 1 to 1000, which ``SEEDS`` in the
environment selects. The pulse limit is half the generated ``clk_a`` period,
which is no shorter than half the grade's period (416.667 ps and 384.615 ps).

=========== ========== ============ =============== ===========
Period      Seeds      Worst switch Narrowest pulse Pulse limit
=========== ========== ============ =============== ===========
0.833334 ns 1 to 40    8.972 cycles 416.667 ps      416.667 ps
0.769231 ns 1 to 40    8.811 cycles 384.616 ps      384.616 ps
0.833334 ns 1 to 1000  8.992 cycles 416.667 ps      416.667 ps
0.769231 ns 1 to 1000  8.841 cycles 384.616 ps      384.616 ps
=========== ========== ============ =============== ===========

The simulator resets a flop on an edge of its asynchronous reset, or on a
clock edge while that reset is high, but not on the level alone, whereas in
silicon the level acts. A random start can therefore hold the output of a reset
synchronizer high with no edge to come. The bench first runs the clocks with
``rst_n`` and ``presetn`` high for two ``pclk`` cycles and until every reset
synchronizer of the control unit has released, and fails if they have not
released within 40 more cycles. It then applies the power-on reset, which gives
every asynchronous reset of the unit a rising edge. Before anything is judged,
the bench requires that the clock selection flop took its reset, which a
process with the flop's own event control records, and that the flop reads
FULL. A run in which the reset did not act fails without figures, and the
script also fails every run whose log lacks that record.

Seed 29 passes at both periods, with a worst switch of 8.818 cycles at
0.833334 ns and 8.498 cycles at 0.769231 ns. Its random start sets the
selection flop to LOW, the output of the flop's power-on reset synchronizer to
1 and both stages of the ``clk_a`` gate's synchronizer to 0. The bench of
commit 0dadf1a applied the power-on reset from time zero. With LOW selected
the ``clk_a`` gate stayed closed, the ``clk_b`` gate was held closed by its
own power-on reset synchronizer, and no root edge came during the reset, so
the flop was never reset and the seed failed at both periods. Seeds 1, 20, 21,
26, 31 and 33 start with the same values of the selection flop and its reset
synchronizer, and on that bench a root edge from the random start reset the
flop. Every seed of 1 to 40 gives the same figures on both benches.

Each of these was seen to fail on a bad input: the clock-root bench on a copy
without the closed-side condition (pulses down to 4 ps) and, with the period
as a parameter, on a copy whose ``clk_a`` high phase is 1 fs short (pulses of
416,666 fs and 384,615 fs at the two periods), the four-state simulation on a
copy without the reset of ``prog_valid``, and the shift simulation on a
netlist with two flops' shift inputs swapped. The reset checks of the
clock-root bench were seen to fail on copies of it run over seeds 1 to 40 at
both periods. A copy that skips the power-on reset fails every run because the
selection flop was not reset, and a copy that applies the power-on reset from
time zero fails on the same check at seed 29 alone. A copy whose ``rst_n``
starts low fails every run because the synchronizers never release, and a copy
that does not print its record of the reset is failed by the script on every
run.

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
reset starts (Resets). Two more break the bound on the acceptance of a
descriptor in the interface (Copy descriptor),
``intake_header_before_table_free`` for any header and
``intake_interrupt_waits_for_loaded`` for a header that interrupts a command.
The descriptor intake keeps interrupted commands in a queue of its own, in
lines that ``s2_range_beat_as_header`` and ``intake_header_before_table_free``
touch, so both patches were written anew with the behaviour that their first
lines name. Four faults of release 1.4 put back release 1.3's class taken at
the last beat and the failing cases of design review N1 and
N2. Release 1.4's reorder buffer has no lookup at each beat, so the five
earlier patches of that file (both of R8, P1 and both of E4) were written
anew for it, each with the behaviour that its first lines name. Six faults of
release 1.5 put back release 1.4's framing and break the rules of a
malformed map unit one at a time. Release 1.5 changes lines that six earlier
patches touch or stand beside (both of R8, P1, E4 ahead of a stale slot, N1
and N2), so they were written anew with the same behaviour, and the malformed
unit keeps its own ``PROTOCOL`` term in the two faults of the table of
returns. ``release_13_last_beat`` is the difference from the reorder buffer of
release 1.5 to that of commit 794a145, as before.

===================================== ======= ===================================== ==========================================================
Fault                                 Finding Behaviour planted                     Run that fails
===================================== ======= ===================================== ==========================================================
``r1_old_read_no_wait``               R1      an old-contents read does not wait    ``+test=unaligned +seed=3``
                                              for earlier map updates
``r1_no_old_read``                    R1      no old-contents read of a partly      ``+test=unaligned +seed=3``
                                              covered destination map unit
``r3_pi_on_phase``                    R3      the reorder protection macro is read  ``+test=workload``
                                              only in read cycles of the data banks
``r5_reset_closes_gate``              R5      ``rst_n`` closes the ``clk_a`` and    ``+test=reset +seed=6``
                                              ``clk_b`` root gates
``r6_select_reset_by_presetn``        R6      ``presetn`` alone resets the rate     ``+test=rate +seed=8``
                                              selection
``r7_switch_without_idle``            R7      a rate switch is taken without the    ``+test=rate +seed=8``
                                              core's idle check
``r8_tag_without_generation``         R8      requests carry ``GEN`` 0 and returns  ``+test=reset +seed=6``
                                              are not compared by generation
``r8_generation_not_compared``        R8      returns are not compared by           ``+test=errors +seed=5``
                                              generation
``s1_flags_cleared_by_core_reset``    S1      the outstanding and stale flags are   ``+test=reset +seed=6``
                                              cleared by the core reset
``s2_range_beat_as_header``           S2      a range beat is taken as a header     ``+test=reset +seed=6``
                                              while a header is expected
``intake_header_before_table_free``           a header is taken while the range     ``+test=cases +seed=9``
                                              table is still read, so its range
                                              beats wait for the table
``intake_interrupt_waits_for_loaded``         release 1.6's intake, in which a      ``+test=cases +seed=9``
                                              header that interrupts a command
                                              closes it into the one loaded-command
                                              register and waits until the
                                              sequencer takes it, so its range
                                              beats wait for every read of the
                                              commands ahead
``s3_update_before_prog_last``        S3      map updates are released by the       every run
                                              first beat of their program unit
``s5_core_reset_not_synchronized``    S5      ``rst_n`` asserts the core reset      ``+test=reset +seed=6``
                                              asynchronously
``protocol_outstanding_only``         P1      a dropped return sets ``PROTOCOL``    ``+test=errors +seed=5``
                                              only when its slot has no read
                                              outstanding, as in release 1.1
``protocol_on_stale_slot``            E4      a dropped return sets ``PROTOCOL``    ``+test=reset +seed=6``
                                              when its slot is stale and not when
                                              it is live
``slot_lost_at_reset_start``          E4      a return whose last beat is in the    ``+test=reset +seed=6``
                                              port register as a core reset starts
                                              leaves its slot outstanding
``release_13_last_beat``              N1, N2  release 1.3's reorder buffer, which   ``+test=foreign +seed=12 +foreign=20 +resets=10 +head=1``
                                              looks a map unit up at each beat and
                                              takes its outcome from the slot at
                                              the last beat
``foreign_unit_frees_slot``           N1      the last beat of a foreign unit frees ``+test=foreign +seed=12 +foreign=20 +resets=10 +head=1``
                                              its slot
``stale_either_generation``           N1      a stale slot takes a unit of either   ``+test=foreign +seed=12 +foreign=20 +resets=10 +head=1``
                                              generation as its old return
``issue_counts_at_first_beat``        N2      a read transferred on ``rreq_`` at    ``+test=foreign +seed=12 +foreign=20 +resets=10 +head=1``
                                              the edge of a unit's first beat
                                              counts as outstanding in its class
``release_14_framing``                P1      release 1.4's reorder buffer, which   ``+test=errors +seed=5``
                                              takes each beat's tag and ends a map
                                              unit only at ``rret_last``
``count_cleared_by_core_reset``       P1      a core reset restarts the beat count  ``+test=errors +seed=5``
                                              of the arriving map unit
``other_tag_without_generation``      P1      a later beat's tag is compared with   ``+test=errors +seed=5``
                                              the first beat's without the
                                              generation bit
``other_tag_written_to_named_slot``   P1      a beat with another tag is written    ``+test=errors +seed=5``
                                              into the slot that its tag names
``unit_frees_without_completing``     P1      a slot's own malformed map unit frees ``+test=errors +seed=5``
                                              its slot without completing it
``same_edge_end_at_last_only``        P7      the port lookup's same-edge term      ``+test=errors +seed=5``
                                              follows ``rret_last`` alone
===================================== ======= ===================================== ==========================================================

The six faults of release 1.5 were run on the RTL of release 1.5 with the
testbench in the working tree. Sign-off's faults check of the 1.2 GHz grade,
given ``release_14_framing`` and ``unit_frees_without_completing`` alone,
caught both in the errors run. ``release_14_framing`` fails the bench's own
checks first (the map update of a return with another tag on beat 64 lacks
``ERROR``, and ``PROTOCOL`` is clear at the third edge) and then stops on
release 1.4's length assertion inside the design. ``unit_frees_without_completing``
stops on the release-bound assertion inside the design, 9 cycles after the
head slot's malformed return ends, before the bench's own progress check
would fail. The other four were applied to copies of the RTL and the errors
run was built and run on each outside sign-off, and each fails on the
bench's own checks: a ``STATUS`` with ``PROTOCOL`` after a core reset cut a
return (``count_cleared_by_core_reset``, which also fails the reset run), map
updates without ``ERROR`` (``other_tag_without_generation``), and program
data that differ from the prediction (``other_tag_written_to_named_slot``
and ``same_edge_end_at_last_only``). The whole faults check, with the
patches that were written anew, has not been run on release 1.5 in either
grade.

The outstanding and stale flags of S1 already keep every old return out of a
reused slot, so the generation compare of the reorder buffer shows at the
ports only for a return of the other generation while the slot's own read is
outstanding. The errors run sends such a return for that reason.

Sign-off's faults check caught all nineteen faults in both grades in the
record run of release 1.4 at commit 6a48c09 (runs/release_1_4.rst), and the
clean copy passed every run. The figures of failing cases below come from
the same check on the testbench before the head-slot cases joined the foreign
run (commit 14b3b24 with the testbench in the working tree). Four
of the runs named in the table end on an assertion inside the design, after
the bench's own errors. The three faults of the table of returns fail on a register
check:

============================== ======================================================
Fault                          Failing checks
============================== ======================================================
``protocol_outstanding_only``  ``STATUS`` reads 0x1 where 0x9 is expected after the
                               unit of the other generation ahead of the head
                               slot's own return, the unit ahead of a slot behind
                               the head and the unit for a slot taken again (4
                               errors in ``+test=errors +seed=5``), and after the
                               foreign units for a live or stale slot in the
                               foreign run (30 errors)
``protocol_on_stale_slot``     ``STATUS`` reads 0xD where 0x5 is expected after the
                               core reset with every slot outstanding (18 errors in
                               ``+test=reset +seed=6``); the errors, cases, foreign
                               and ``+foreign=5`` runs fail as well
``slot_lost_at_reset_start``   ``STATUS`` reads 0x0 where 0x1 is expected after the
                               core reset placed on beat 128 of a return, and the
                               watchdog then ends ``+test=reset +seed=6``; no
                               other run fails
============================== ======================================================

The four faults of release 1.4 fail only the foreign run, except
``foreign_unit_frees_slot``, which fails the errors run and
``+test=order +seed=11 +foreign=5`` as well. In the foreign run of the
1.2 GHz grade, ``release_13_last_beat`` fails 39 of the 56 directed cases:
every case of a stale slot, the live slot with a core reset before the unit's
last beat or before its first, the reads at the first beat's edge, one edge
after it, at beat 64 and at the last beat's edge (with and without later core
resets), and N1 and N2.
``stale_either_generation`` fails 24 (the stale slots, the live slot whose
unit waits through a reset, and N1), and ``issue_counts_at_first_beat`` fails
3 (the read at the first beat's edge, with and without a later reset, and
N2). ``foreign_unit_frees_slot`` ends the run at its first case: the unit frees
the live slot, the slot's own return that follows is dropped, and the command
never completes.

The last fault shows only at the reset placed on beat 128, whose last beat is
taken at the second core clock edge after ``rst_n`` falls. The bench of
commit b42bbcf passes with it.
