Heliotrope-SCE interface
========================

Heliotrope-SCE is seen by three neighbors. The FTL, to the north, sends copy
descriptors and receives read requests and map updates. The flash backend, to
the south, delivers read returns and receives program units. Software
configures the engine and reads its status over APB3. This page defines every
port, every transfer format and every register, and states the outcome
wherever two requests meet on one address or resource.

Conventions
-----------

Every bus is little-endian: byte ``k`` of a 256-bit beat is ``data[8k+7:8k]``
and holds the lower address. An LBA is 48 bits and addresses a 512-byte block.
A map unit is 4 KiB, eight consecutive blocks, and is addressed by
``LBA[47:3]`` (45 bits). A program unit holds up to four map units, called
frames. Reserved fields are driven as 0 by the engine and must be 0 in
descriptors.

All streaming ports use valid/ready. A transfer happens on a rising edge of
the core clock where both are high. Once valid is high, the sender holds valid
and every data bit stable until the transfer. Ready may change at any time and
may depend on valid. No port of the engine transfers while the core is in
reset (``cmd_ready``, ``rret_ready``, ``rreq_valid``, ``prog_valid`` and
``mupd_valid`` are low).

Ports
-----

The core clock is ``clk_a`` in FULL and ``clk_b`` in LOW. Every ``cmd_``,
``rreq_``, ``mupd_``, ``rret_`` and ``prog_`` signal is timed against the core
clock of the mode.

========================= ===== ===== ==================================================
Port                      Dir   Width Function
========================= ===== ===== ==================================================
``clk_a``                 in    1     PLL A, 1.2 GHz, core clock in FULL
``clk_b``                 in    1     PLL B, 800 MHz, core clock in LOW
``rst_n``                 in    1     core reset, active low
``pclk``                  in    1     APB clock, 200 MHz
``presetn``               in    1     APB reset, active low
``scan_clk``              in    1     scan shift clock, 100 MHz, SHIFT only
``scan_mode``             in    1     1 selects the scan clock for every flop
``scan_en``               in    1     1 shifts the scan chains
``scan_in``               in    16    scan chain inputs
``scan_out``              out   16    scan chain outputs
``cmd_valid``             in    1     descriptor beat valid
``cmd_ready``             out   1     descriptor beat accepted
``cmd_first``             in    1     beat is a command header
``cmd_data``              in    128   descriptor beat
``rreq_valid``            out   1     read request valid
``rreq_ready``            in    1     read request accepted
``rreq_data``             out   72    read request
``mupd_valid``            out   1     map update valid
``mupd_ready``            in    1     map update accepted
``mupd_data``             out   96    map update
``rret_valid``            in    1     read return beat valid
``rret_ready``            out   1     read return beat accepted
``rret_data``             in    256   read return beat
``rret_tag``              in    5     tag of the read request being returned
``rret_last``             in    1     last beat of a map unit
``rret_error``            in    1     uncorrectable read error on this beat
``prog_valid``            out   1     program beat valid
``prog_ready``            in    1     program beat accepted
``prog_data``             out   256   program beat
``prog_first``            out   1     first beat of a program unit
``prog_last``             out   1     last beat of a program unit
``apb_psel``              in    1     APB3 select
``apb_penable``           in    1     APB3 enable
``apb_pwrite``            in    1     APB3 write
``apb_paddr``             in    12    APB3 byte address
``apb_pwdata``            in    32    APB3 write data
``apb_prdata``            out   32    APB3 read data
``apb_pready``            out   1     APB3 ready
``apb_pslverr``           out   1     APB3 error
========================= ===== ===== ==================================================

Copy descriptor
---------------

A command is one header beat with ``cmd_first`` high, followed by one range
beat for each source range with ``cmd_first`` low.

Header beat:

======== ========================= =====================================================
Bits     Field                     Meaning
======== ========================= =====================================================
47:0     ``SDLBA``                 first destination LBA
54:48    ``NR``                    number of source ranges minus 1 (1 to 128 ranges)
55       reserved
58:56    ``PRCHK``                 checks requested: bit 56 guard, 57 application tag,
                                   58 reference tag
63:59    reserved
79:64    ``CID``                   command identifier, returned in the map updates
127:80   reserved
======== ========================= =====================================================

Range beat:

======== ========================= =====================================================
Bits     Field                     Meaning
======== ========================= =====================================================
47:0     ``SLBA``                  first source LBA of the range
63:48    ``NLB``                   number of blocks minus 1
79:64    ``ELBAT``                 expected application tag
95:80    ``ELBATM``                application tag mask (1 compares the bit)
127:96   reserved
======== ========================= =====================================================

The destination is contiguous. Range ``i`` is copied to the LBAs that follow
those of range ``i-1``, starting at ``SDLBA``. Ranges may overlap each other
and the destination, and are read in descriptor order.

A descriptor is malformed when a reserved bit is set in any of its beats, or
when a header arrives before the previous command's last range beat. A
malformed command is rejected whole: no read is issued for it, and it gets one
map update with ``status`` = 2 (rejected). A header that interrupts a command
rejects the interrupted command and starts a new one. A range beat that
arrives while a header is expected is accepted and discarded. Every rejected
command and every discarded range beat sets ``STATUS.REJECT``.

The engine accepts a whole descriptor before it issues the first read of the
command. After a command's last range beat, ``cmd_ready`` stays low until
every range of that command has been read out of the range table. Once a
header is taken, range beats offered back to back are taken in consecutive
cycles, so a command is accepted in at most 129 cycles of the core clock,
counted from the acceptance of its header while the FTL offers every beat
back to back, apart from the cycles in which a rate switch holds every ready
low (Rate switch). The bound holds also for a command whose header interrupts
another, with up to four such headers in a row, because the engine keeps up
to four interrupted commands apart until their map updates can follow those
of the commands ahead. An interrupted command leaves once every read and
reject token ahead of it has entered the command unit's output stage, so up to
two of them can still be there. The stage takes the next read or token only
once the one before has moved on to its port register. That register takes a
token once it is free, and a read once it is free and the read may be issued:
a reorder slot is free, the realigner, which holds nine reads and tokens in
order, has a place, and a read with ``OLD`` = 1 also waits as Read request
says. The port register holds a read until it is issued and a token until the
realigner takes it. A fifth header in a row that interrupts a command is
taken, and so is the beat after it, but the header is loaded only when the
oldest interrupted command has left, so its range beats from the second wait
until then.

Read request
------------

Every read covers one map unit. ``rreq_data``:

======== ========================= =====================================================
Bits     Field                     Meaning
======== ========================= =====================================================
3:0      ``SLOT``                  reorder slot (0 to 7)
4        ``GEN``                   generation of the engine's core reset
12:5     ``MASK``                  blocks that the engine will use (bit ``b`` is block
                                   ``b`` of the map unit)
13       ``OLD``                   1 for a read of the old contents of a destination
                                   map unit
58:14    ``UNIT``                  map unit address
71:59    reserved
======== ========================= =====================================================

``{GEN, SLOT}`` is the request's tag. The backend returns every accepted
request exactly once, whole, and also across a core reset of the engine. It
may return requests in any order.

For each command the engine issues, in this order:

1. when ``SDLBA`` is not the first block of a map unit, a read of the first
   destination map unit with ``OLD`` = 1 and a mask of the blocks before
   ``SDLBA``; when the whole destination lies inside that map unit, the mask
   also holds the blocks after the last destination LBA;
2. for each range in order, one read for each map unit that the range touches,
   with a mask of the range's blocks in it;
3. when the destination ends before the last block of a map unit that
   step 1 did not read, a read of that map unit with ``OLD`` = 1 and a mask of
   the blocks after the last destination LBA.

A read with ``OLD`` = 1 is issued only after every map update of every
earlier command has been accepted on ``mupd_``. Back-to-back commands that
share a destination map unit therefore see each other's data. (This is a
stricter form of the rule that only earlier updates of the same map unit must
have been accepted.)

While a command's destination has a partly covered first or last map unit,
the FTL must hold every other write to that map unit from the acceptance of
the command's header until the map update of that map unit is accepted. The
engine merges the old blocks of such a map unit with the copied ones, and a
write by another agent in between would be overwritten.

Read return
-----------

A map unit returns as 130 beats, numbered 0 to 129, that carry its tag on
``rret_tag`` and arrive without beats of another map unit in between.
``rret_last`` is high on beat 129 only.

========= =====================================================================
Beat      Content
========= =====================================================================
0         protection fields of blocks 0 to 3, block ``i`` in bits
          ``64i+63:64i``
1         protection fields of blocks 4 to 7, block ``4+i`` in bits
          ``64i+63:64i``
2 to 129  data, block ``b`` in beats ``2+16b`` to ``17+16b``, in address order
========= =====================================================================

A protection field holds the guard in bits 63:48, the application tag in bits
47:32 and the reference tag in bits 31:0. ``rret_error`` on any beat marks all
eight blocks of the map unit as read in error. Such blocks are still moved.

Every return is accepted at the port. Its tag names a reorder slot (bits 3:0)
and a generation (bit 4). A read is outstanding on its slot from the
acceptance of the request until the acceptance of the last beat of its
return. Each slot also keeps the generation of that read, and a read that was
outstanding at a core reset leaves its slot stale until its return has
arrived (see Resets).

A map unit ends at its ``rret_last`` or at its beat 129, whichever comes
first, and the next beat accepted is the first beat of a new map unit. The
beats are counted from the first beat, and gaps in ``rret_valid`` do not
count.

A map unit is classed once, at its first beat, by its slot's state as it
stood before the edge that accepts that beat, and it keeps that class to its
end. A read accepted on ``rreq_`` at that edge or later does not count, and a
map unit whose end was accepted at an earlier edge has already freed its
slot. The slot and the whole tag of the first beat, generation bit included,
are kept to the end of the unit.

=============================================== ============== =========== ===================
Slot named by the tag, before the first beat    Map unit       ``DROPPED`` ``STATUS.PROTOCOL``
=============================================== ============== =========== ===================
no read outstanding, or a slot number above 7   dropped        counted     set
read outstanding, other generation than the     dropped        counted     set
read's
read outstanding and stale, the read's          dropped, frees counted     not set
generation                                      the slot
read outstanding, not stale, the read's         written, frees not counted not set
generation                                      the slot
=============================================== ============== =========== ===================

A correct backend sends only the last two kinds, so ``PROTOCOL`` reports a
map unit that the engine cannot expect. The first two kinds are foreign. A
foreign map unit is dropped whole: it writes no beat, frees no slot and
completes no read, whatever core resets or read acceptances fall inside it.
A read that is accepted on its slot during it waits for its own return, which
is written and released whole and in order when it arrives, and the command
completes. A map unit that carries exactly the tag of a stale slot's read
cannot be told from that read's return, and is taken as it, so it frees the
slot without ``PROTOCOL``. The read's own return is then foreign when it
comes, unless a second core reset and a new read of the same tag on that slot
have come first, in which case it is written as the new read's data.

``DROPPED`` counts a dropped map unit once, and both take effect on its last
beat. ``DROPPED`` has counted it and ``STATUS.PROTOCOL`` is set from the third
rising edge of the core clock after the edge that accepts the last beat.

A map unit is malformed when its framing breaks the rule above. Each kind of
fault shows at one beat:

================================================== ==========================
Fault                                              Beat that shows it
================================================== ==========================
``rret_last`` on beat ``k`` below 129 (early end)  beat ``k``
beat 129 without ``rret_last`` (missing last)       beat 129
a beat after the first with another ``rret_tag``,  that beat
generation bit included (other tag)
================================================== ==========================

``STATUS.PROTOCOL`` is set from the third rising edge of the core clock after
the edge that accepts a beat that shows a fault, so a unit with several
faults sets it at the first. The outcome of a malformed map unit follows its
class:

====================== ===================================== ================================ =========== ===================
Class of the first     Beats written                         At its end                       ``DROPPED`` ``STATUS.PROTOCOL``
beat
====================== ===================================== ================================ =========== ===================
the slot's own return  those with the first beat's tag, into completes and frees the slot,    not counted set
                       the first beat's slot, at their beat  every block of it read in error
                       numbers
stale return           none                                  frees the slot                   counted     set
foreign                none                                  nothing                          counted     set
====================== ===================================== ================================ =========== ===================

A beat with another tag is never written, and it never completes or frees
the slot that it names. A malformed own return completes its slot, so its
eight blocks are released, realigned and programmed as a read in error:
``rret_error`` on a beat has the same effect. The map update of each
destination map unit that they reach carries ``ERROR``, ``ERR_CAUSE`` bit 0
records the read error, ``FIRST_LBA`` the first failing source LBA, and the
command's last map update has ``STATUS`` 1. Lines of the slot that no beat
wrote carry whatever the slot held before. The slot is never freed without
being completed, since a freed slot can take a new read, whose data would
then be released as the first read's.

Correct traffic is framed as before, and its outcome is unchanged. A core
reset does not restart the count of a map unit that is arriving, so it never
makes a correct map unit malformed. A power-on reset clears the count.

A read that the backend abandons after ``k`` beats costs the next map unit
too. The open unit runs on into the next map unit's beats and ends at its
beat 129, which is that unit's beat ``129-k`` and lacks ``rret_last``. The
remaining ``k`` beats of the next map unit form a map unit of their own, which
ends early at their ``rret_last``. Both are malformed, and the port is back in
step from that ``rret_last``. A map unit that the core reset leaves open runs
into the first return after the reset in the same way. The examples below are
for read A on slot 2, abandoned after ``k`` beats, followed by the correct
130-beat return of read B on slot 5:

======================== ============================================ ============================================
Case                     First map unit (A's ``k`` beats and B's      Second map unit (B's last ``k`` beats,
                         beats 0 to ``129-k``)                        classed by slot 5 at B's beat ``130-k``)
======================== ============================================ ============================================
``k`` = 1, 2, 65 or 129, B's beats are not written. Slot 2 completes  B's beats are written into slot 5 at unit
slot 5 live              in error and is freed at B's beat            beats 0 to ``k-1``. Slot 5 completes in
                         ``129-k``. ``PROTOCOL`` is set from B's      error and is freed at B's beat 129.
                         beat 0.
``k`` as above, slot 5   as above                                     nothing is written, slot 5 is freed at B's
stale                                                                 beat 129, counted in ``DROPPED``
``k`` as above, slot 5   as above                                     dropped whole, counted in ``DROPPED``,
free                                                                  nothing freed
``k`` = 1                as above; the first unit holds A's beat 0    a one-beat unit, B's beat 129, classed and
                         and B's beats 0 to 128                       ended at one edge
core reset after A's     the unit keeps its count and becomes a       classed after the reset: if B is a read
``k`` beats, then B's    stale return. B's beats are not written;     accepted after the reset, as for slot 5
return                   slot 2 is freed at B's beat ``129-k``,       live above
                         counted in ``DROPPED``, with ``PROTOCOL``
                         set from B's beat 0
======================== ============================================ ============================================

These outcomes hold for one fault at a time, that is, when the port is back
in step before the backend's next fault. Two cases with a second fault before
that have weaker outcomes:

* A read whose whole return falls inside the open unit of an abandoned read,
  because that return ends early, never has a first beat. Its slot stays
  outstanding, is made stale by the next core reset and is freed only by the
  power-on reset, so the command stops at that slot.
* A foreign map unit that follows an abandoned read is split in the same
  way. Its remaining beats are classed at the first of them, so a read
  accepted on the slot that their tag names in the meantime takes them as
  its own return, which ends early and completes the slot in error. That
  read's own return is foreign when it comes, or, if a new read with the
  same tag holds the slot by then, it is written as that read's data without
  an error, as for a stale slot.

``PROTOCOL`` is set by the first fault in both cases, and only ``ERR_CLEAR``
or a reset clears it. The FTL therefore treats ``PROTOCOL`` as a fault of the
backend channel, not of one command (see the integration notes).

Ending a map unit at the first beat with another tag would cost the
abandoned read alone, and it closes both cases above. That rule compares the tag with the first beat's in
the class decision on the ``rret_tag`` path, and it ends one map unit and
starts the next in one port cycle, so it changes more than the metal layers
of a released block. It is the rule for the next full layout.

A core reset never sets ``PROTOCOL`` by itself, and never makes a foreign map
unit write a beat or free a slot. A slot's own return during which a
core reset falls is dropped without ``PROTOCOL`` and frees its slot, whichever
of its beats the reset falls in. The edges are counted as under Resets, where
a beat accepted at the first or second edge after ``rst_n`` falls is accepted
before the reset acts.

=============================== ===========================================================
Core reset                      Outcome
=============================== ===========================================================
acts before the first beat      the map unit is classed after the reset, by the slot's state
                                then (a read outstanding at the reset has made its slot
                                stale)
acts after the first beat is    the class taken at the first beat holds, except that a slot's
accepted and before the end     own return is dropped and frees its slot, and is counted in
                                ``DROPPED`` after the reset; the beats are counted on across
                                the reset, and a fault shown after it sets ``PROTOCOL``
acts in the cycle after the     a slot's own return frees its slot and its data is discarded
end is accepted                 with the reset; a foreign map unit frees nothing; neither is
                                counted in ``DROPPED``, and neither sets ``PROTOCOL`` for a
                                fault shown by that beat
acts later                      the map unit's outcome stands; the reset clears ``DROPPED`` and
                                ``STATUS`` bits 3:1 as it always does, so they no longer show
                                the map unit
=============================== ===========================================================

A power-on reset clears the outstanding and stale flags, the read
generations and the beat count. If it falls inside a map unit, the rest of
that unit is classed as a new map unit at its first beat after the reset, and
so is dropped as foreign.

Protection information
----------------------

The guard is CRC-16 with polynomial 0x8BB7, initial value 0 and no final
inversion, over the 512 data bytes of the block in address order, each byte
most significant bit first. (The string "123456789" gives 0xD0DB.) Protection
is Type 1, so the expected reference tag of a source block is its source
``LBA[31:0]``.

The checks that run on a source block are ``PRCHK`` of its command ANDed with
``CONTROL.PRCHK_MASK``. A block whose application tag is 0xFFFF is not
checked. The application tag check compares ``(tag ^ ELBAT) & ELBATM`` with 0.
Blocks of reads with ``OLD`` = 1 are never checked.

Every source block leaves with its reference tag replaced by its destination
``LBA[31:0]``. The guard and the application tag are unchanged, because the
guard covers the data only. Blocks of reads with ``OLD`` = 1 keep their
protection field unchanged.

Program unit
------------

A program unit holds the frames of up to four consecutive destination map
units of one command. A command's first program unit starts at the map unit
of ``SDLBA``, and each following one four map units later. The last program
unit of a command may hold fewer than four frames, and holds only frames that
received data. For a unit of ``F`` frames, ``prog_`` carries ``130F`` beats:

=================== ===========================================================
Beat                Content
=================== ===========================================================
0 to 128F-1         data, frame ``f`` block ``b`` in beats ``128f+16b`` to
                    ``128f+16b+15``
128F to 130F-1      protection fields, frame ``f`` in beats ``128F+2f`` (blocks
                    0 to 3) and ``128F+2f+1`` (blocks 4 to 7), laid out as in
                    a read return
=================== ===========================================================

``prog_first`` is high on beat 0 and ``prog_last`` on the last beat. A backend
that sees ``prog_first`` before the ``prog_last`` of the previous unit
abandons the previous unit. This happens only when the engine's core reset
interrupts a program unit.

Map update
----------

One map update is sent for each destination map unit of a command, in
ascending map unit order. ``mupd_data``:

======== ========================= =====================================================
Bits     Field                     Meaning
======== ========================= =====================================================
44:0     ``UNIT``                  destination map unit
52:45    ``MASK``                  blocks of the map unit that were copied from a
                                   source range
68:53    ``PU``                    program unit number, counted from 0 at the core
                                   reset
70:69    ``FRAME``                 frame of the map unit in its program unit
71       ``ERROR``                 a block of this map unit was read in error or
                                   failed a check
72       ``LAST``                  last map update of the command
74:73    ``STATUS``                with ``LAST``: 0 success, 1 data error in the
                                   command, 2 rejected; 0 without ``LAST``
79:75    reserved
95:80    ``CID``                   command identifier from the header
======== ========================= =====================================================

The map updates of a program unit are sent only after the program unit's
``prog_last`` beat has been accepted on ``prog_``. A rejected command's only
update has ``UNIT`` = ``SDLBA[47:3]``, ``MASK`` = 0, ``PU`` = the number that
the next program unit will carry, ``FRAME`` = 0, ``ERROR`` = 0, ``LAST`` = 1
and ``STATUS`` = 2, and follows the updates of every earlier command.

Registers
---------

The registers lie in the pclk domain, or in the core domain behind a
handshake. An access to a core register (marked core) holds ``apb_pready``
low until the core has answered. Such an access waits while the core is in
reset. A core register read that waits through a core reset returns the values
after it, and its ``STATUS.IDLE`` can read 0. An address that is not listed
ends with ``apb_pslverr`` high, and a read of it returns 0. An address that is
not a multiple of 4 is not listed. A write to a read-only register is ignored
and a read of ``ERR_CLEAR`` returns 0, both without ``apb_pslverr``.

====== ============== ====== ===== =================================================
Offset Name           Access Where Fields
====== ============== ====== ===== =================================================
0x000  ``ID``         RO     pclk  0x5CE0_0100
0x004  ``CONTROL``    RW     pclk  bits 2:0 ``PRCHK_MASK``, reset 0b111
0x008  ``RATE``       RW     both  bit 0 ``LOW`` (write: requested rate, read:
                                   rate in force), bit 1 ``DONE`` (RO)
0x00C  ``STATUS``     RO     core  bit 0 ``IDLE`` (no command, outstanding read,
                                   stale ones included, program unit or map
                                   update), bit 1 ``ERROR``, bit 2 ``REJECT``,
                                   bit 3 ``PROTOCOL``
0x010  ``ERR_LBA_LO`` RO     core  first failing LBA, bits 31:0
0x014  ``ERR_LBA_HI`` RO     core  bits 15:0 first failing LBA bits 47:32, bit 31
                                   ``VALID``
0x018  ``ERR_CAUSE``  RO     core  the failures of the block at the first failing
                                   LBA: bit 0 read error, 1 guard, 2 application
                                   tag, 3 reference tag
0x01C  ``ERR_CLEAR``  WO     core  writing 1 to bit 0 clears ``ERR_*`` and
                                   ``STATUS`` bits 3:1
0x020  ``COMMANDS``   RO     core  commands whose last map update was accepted
0x024  ``BLOCKS``     RO     core  blocks copied from source ranges
0x028  ``DROPPED``    RO     core  map units of read returns that were dropped
====== ============== ====== ===== =================================================

``CONTROL.PRCHK_MASK`` is sampled by the core at each command header.
Software changes it only while ``STATUS.IDLE`` is 1.

The first failing LBA is that of the first block, in the order in which blocks
leave the realigner, that was read in error or failed a check. For a read of
the old contents of a destination map unit it is that block's destination LBA.
Later failures do not overwrite it until ``ERR_CLEAR``. Counters wrap at
2\ :sup:`32` and are cleared by the core reset.

Rate switch
-----------

A write to ``RATE`` requests a rate: ``LOW`` = 0 selects ``clk_a`` (FULL) and 1
selects ``clk_b`` (LOW). The request crosses into the core. In the cycle it
arrives, the core drops every ready and stops issuing. In the next cycle it
checks that no command, read, program unit or map update is in progress, and
only then moves the clock selection. (A unit that registers its ready can
still complete one transfer in the first cycle, which the second cycle then
sees.) The access then ends with ``apb_pslverr`` low and, once the
new clock runs at the root, ``RATE.DONE`` is set. If the core was busy, the
access ends with ``apb_pslverr`` high and the selection unchanged. A write of
the rate in force ends without a switch and without error, and sets ``DONE``.
A switch decided in the first cycle of a core reset is taken if the core is
idle, and one decided later in the reset or in the first cycle after it is
refused. ``DONE`` is cleared by the next write to ``RATE``.

With traffic paused, the first full-width edge of the new clock reaches the
core within 10 cycles of ``clk_b`` (12.5 ns) of the ``pclk`` rising edge that
samples the setup phase of the access, and the root output has no high or low
pulse shorter than half the ``clk_a`` period. Software selects only a running
PLL. The PLL that is not selected may be stopped once the access that switched
away from it has ended.

Resets
------

``rst_n`` and ``presetn`` low together are the power-on reset. It clears every
flop of the engine, selects ``clk_a`` and starts the read tag generation at 0.
The two are low together only in a power-on reset of the whole controller,
with the backend and the FTL reset with it and no read in flight. A core reset
and an APB reset that overlap while a map unit is arriving are a power-on
reset all the same: the slots lose their reads, and the rest of the unit is
dropped as foreign (see Read return).

``rst_n`` low alone is a core reset. It passes a two-stage synchronizer in
the core clock, in both directions, so every output changes on a clock edge.
Transfers can still complete at the first two rising edges of the core clock
after ``rst_n`` falls, and they belong to the traffic that the reset abandons.
From the third edge on, no transfer completes until the reset ends, two edges
after ``rst_n`` rises. It clears the command unit,
the reorder buffer, the realigner, the packer and the core registers, and
abandons the command, the program unit and the map updates in progress. It
leaves the clock selection, the APB registers and the following alone:

* The tag generation bit toggles at each core reset.
* Each reorder slot keeps an outstanding flag, set when its read request is
  accepted and cleared when the return's last beat arrives, and the
  generation of that read. A slot whose read was outstanding at the core
  reset is not reused until that return has arrived, and that return is
  dropped. So a return from a correct backend is never taken for a later
  request, however many core resets come between.
* A map unit that is arriving keeps its class, its first beat's tag and its
  beat count across the reset (see Read return).

After a core reset the engine expects a header: range beats before it are
accepted and discarded. Its first program unit starts with ``prog_first``.
Beats that arrive in the first cycle after the reset ends are accepted.

``presetn`` is sampled on ``pclk``: it must be asserted and released
synchronously to ``pclk``, as the APB3 reset is. Low alone, it resets the APB
registers and the pclk side of the crossings. The clock selection, the core
and the traffic are not affected. ``RATE.LOW`` reads the selection in force
after the reset. An access whose setup phase is sampled at the first ``pclk``
rising edge with ``presetn`` high is served. ``presetn`` clears ``RATE.DONE``.
A core register access or a rate switch that the reset interrupts may still
be carried out by the core. Its answer is discarded, and the next access
that needs the core waits until the core has finished the interrupted one.

``scan_mode`` high stops ``clk_a``, ``clk_b`` and ``pclk`` at the clock roots
and gives every flop to ``scan_clk``. It is raised only with the ports idle.
``scan_out`` is low while ``scan_mode`` is low, and carries the last flop of
each chain while it is high.
An APB access whose setup phase falls while ``scan_mode`` is high is never
answered, and the APB master abandons it.

Where requests meet
-------------------

================================ ==================================================
Case                             Outcome
================================ ==================================================
Two commands share a destination The second command's old-data read waits until
map unit                         the first's map updates are accepted, so the unit
                                 holds the data of both
A source range overlaps the      The engine does not order the read of an
destination                      overlapping source block against the program of
                                 its destination unit, so the block copied is the
                                 old or the new contents. The FTL holds a command
                                 whose sources overlap the destination of an
                                 earlier command until that command has retired
Two ranges touch one source map  Each range gets its own read
unit
Rate switch while a command is   The switch is refused with ``apb_pslverr``; the
in progress                      command continues
Rate switch and a header in the  The switch is decided in the core: either the
same cycle                       header is accepted and the switch refused, or the
                                 switch is taken and ``cmd_ready`` stays low until
                                 the new clock runs
``rst_n`` alone in mid-traffic   See Resets; returns of earlier requests are
                                 accepted and dropped, without ``PROTOCOL``
``presetn`` alone in mid-traffic Traffic continues; a core register access or
                                 rate switch in progress is abandoned by the pclk
                                 side and may still take effect in the core
APB write and core update of an  ``ERR_CLEAR`` takes effect first; a failure in the
error record in one cycle        same cycle is recorded after it
================================ ==================================================

Throughput
----------

While returns keep the reorder slots busy and neither neighbor holds ready
low, the engine takes one ``rret_`` beat and sends one ``prog_`` beat in every
cycle, protection beats included.
