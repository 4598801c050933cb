==========================================
Compiegne-SNR recovery engine: interface
==========================================

This document specifies what is seen at every port and register of
``snr_engine``, and at the boundary of ``snr_slice``, fully enough to verify
the design from it. The engine parks the FP32 partials of reduction slots
that missed their deadline, NACKs the children that are still missing, with
backoff per child, merges their late BF16 retransmits into the partial, and
sends the partial out once it is complete or its slot runs out of attempts.

All times are in cycles of ``clk`` (1.25 ns) unless a TCK period is named.
An edge is a rising edge of ``clk``. A transfer on a valid/ready interface
happens at an edge where valid and ready are both high. Once a valid is high
it stays high, with its data unchanged, until the transfer, except through
``rst_n``.

Ports
=====

.. list-table:: Top-level ports of ``snr_engine``
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Fabric clock, 800 MHz.
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asserted asynchronously.
   * - ``contrib_valid``, ``contrib_ready``
     - in, out
     - 1, 1
     - Contribution handshake.
   * - ``contrib_kind``
     - in
     - 2
     - 0 retransmit, 1 park data, 2 park header, 3 reserved (malformed).
   * - ``contrib_slot``
     - in
     - 8
     - Global slot: slice in bits 7:6, local slot in bits 5:0.
   * - ``contrib_child``
     - in
     - 6
     - Sending child of a retransmit. Ignored for other kinds.
   * - ``contrib_beat``
     - in
     - 2
     - Beat number of a retransmit or park data beat. Ignored for a park
       header.
   * - ``contrib_epoch``
     - in
     - 16
     - Epoch of the reduction. Taken from a park header and compared for a
       retransmit. Ignored for park data.
   * - ``contrib_data``
     - in
     - 256
     - Element i in bits 32i+31:32i. FP32 for park data, BF16 in bits
       32i+31:32i+16 for a retransmit (bits 32i+15:32i ignored), the
       missing-child bitmap in bits 63:0 for a park header (bit c is child c).
   * - ``partial_valid``, ``partial_ready``
     - out, in
     - 1, 1
     - Partial-out handshake.
   * - ``partial_data``
     - out
     - 256
     - Eight FP32 elements of the partial, as in ``contrib_data``.
   * - ``partial_slot``, ``partial_epoch``, ``partial_beat``
     - out
     - 8, 16, 2
     - Global slot, epoch of its park, beat number 0 to 3.
   * - ``partial_abandoned``
     - out
     - 1
     - The slot was given up (attempt or expiry limit, or a cut retransmit);
       the data is the partial as it stood.
   * - ``nack_valid``, ``nack_ready``
     - out, in
     - 1, 1
     - NACK handshake.
   * - ``nack_data``
     - out
     - 64
     - NACK word, see `NACK word`_.
   * - ``ahb_*``
     - 
     - 
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in; ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
       ``ahb_hresp`` out. See `Registers`_.
   * - ``test_mode``
     - in
     - 1
     - 0 in function and memory BIST, 1 in shift and capture. Selects the
       scan clocks at every clock root and bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens every slice's root clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - Chains 0 to 7 belong to the top, chains 8k+8 to 8k+15 to slice k.
   * - ``scan_clk_top``, ``scan_clk_slice0`` to ``scan_clk_slice3``
     - in
     - 1 each
     - Scan clocks, 100 MHz, in shift and capture.
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port, TCK at 25 MHz, asynchronous to ``clk``.

Contribution in
===============

A beat is one transfer of 256 bits. Packets are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Beats
     - Content
   * - 0
     - retransmit
     - 4, beats 0 to 3 in order
     - Eight BF16 per beat from child ``contrib_child`` for epoch
       ``contrib_epoch``. Every beat carries the same slot, child and epoch.
   * - 2 then 1
     - park
     - 1 header and 4 data beats
     - The header (kind 2) carries the missing-child bitmap. It is followed
       straight away by four park data beats (kind 1), beats 0 to 3 in order,
       for the same slot.

The beats of one packet, and a park's header and its data, are consecutive
on the port: no beat of another packet comes between them. Idle cycles
(``contrib_valid`` low) may come between beats.

Well-formed and malformed sequences
-----------------------------------

The top tracks the packet under way on the port. A beat continues that packet
when it has the expected kind, the same slot (and, for a retransmit, the same
child and epoch) and the next beat number. A beat that does not continue an
unfinished packet **cuts** it. The beat that cuts is then judged as the start
of a new packet. A retransmit beat 0 or a park header starts a packet. Any
other beat that continues nothing (park data without its header, a retransmit
beat other than 0, kind 3) is dropped at the top and counted in
``MALFORMED``.

.. list-table:: Outcome of a cut packet (counted once in ``MALFORMED``)
   :header-rows: 1

   * - Packet that was cut
     - Outcome
   * - Retransmit, refused at its beat 0 (late, duplicate or stale)
     - Nothing changes. It was already counted in ``RETRANSMITS_DROPPED``.
   * - Retransmit, accepted at its beat 0
     - Its child's bit stays clear. The beats already merged stay merged and
       the rest never arrive, so the partial is torn: the slot is abandoned.
       It drains once every merge of the slot has retired, with
       ``partial_abandoned`` set, and is counted in ``ABANDONED``.
   * - Park, header or some data beats seen
     - The park is withdrawn and the slot stays FREE. A withdrawn park is
       counted in neither ``PARKS_ACCEPTED`` nor ``PARKS_DROPPED``. If the
       park was being dropped (busy slot), it is counted in
       ``PARKS_DROPPED`` and the busy slot is untouched.

A cut never touches another slot and never leaves a slice waiting for beats:
the top forwards an abort marker after the last beat it forwarded of the cut
packet, in the same order as those beats.

Slot life
=========

Each slice owns 64 slots. Every slot is FREE, PARKED, CLOSING or DRAINING,
and has a 16-bit epoch, a 4-bit attempt count, a 4-bit expiry count, a 7-bit
due row of the timer wheel, and a count of accepted retransmits whose last
merge write has not retired (the in-flight count). A slot that is being
filled by a park is not yet PARKED.

Rules
-----

1. **Park.** A park header to a FREE slot takes the slot, records its epoch
   and bitmap, and its data beats write the partial. When data beat 3 has been
   written the slot becomes PARKED, with attempt and expiry counts 0 and its
   due row at the slice's current row plus ``INITIAL_DELAY``. Admission
   decides in port order, so a retransmit whose beat 0 follows data beat 3 on
   the port finds the slot PARKED even while that beat still waits to be
   written. A park whose
   bitmap is empty goes to CLOSING instead, and drains as a complete partial.
   A park to a slot that is not FREE (including one that is being filled) is
   dropped whole, data beats included, and counted in ``PARKS_DROPPED``; the
   busy slot is untouched. An accepted park is counted in ``PARKS_ACCEPTED``.
2. **Retransmit.** A retransmit is accepted at its beat 0 only if its slot is
   PARKED, its epoch equals the slot's and its child's bit is set. Acceptance
   clears the bit and raises the slot's in-flight count until the packet's
   last merge write retires. Each beat merges its eight BF16 elements into
   the partial (see `Merge arithmetic`_). A clear that empties the bitmap
   moves the slot to CLOSING at once. Any other retransmit is dropped whole
   and counted in ``RETRANSMITS_DROPPED``: late (slot not PARKED), stale
   (epoch differs) or duplicate (bit already clear). An accepted retransmit
   is counted in ``RETRANSMITS_ACCEPTED`` and ends its child's backoff.
3. **Wheel.** The timer wheel has 128 rows. Each slice walks one row per tick
   pulse, in order, and never skips a row: when expiries back up, it falls
   behind and catches up later. A slice whose slots are all FREE has nothing
   to expire and lets the tick pulse pass without a walk. The slice's current row is the row whose walk
   started last. A walk takes the row's slots that are PARKED and whose due
   row is this row, handles them in ascending slot order, and clears the row.
   Each slot is checked again when its turn comes: it is handled only if it
   is still PARKED and still due in this row, because an earlier slot's
   expiry can take many cycles, during which a retransmit can close the slot
   or a drain and a new park can take it over. Bits left in a row by an
   earlier occupant, by reset or by BIST never act.
4. **Expiry.** For a slot taken by a walk of row r:

   a. If its in-flight count is not zero, its due row becomes r+1, nothing
      else changes, and no count rises.
   b. Otherwise, if its attempt count is at least ``ATTEMPT_LIMIT``, or its
      expiry count is at least ``EXPIRY_LIMIT``, the slot is abandoned: it
      goes to DRAINING with ``partial_abandoned`` set, without a NACK, and is
      counted in ``ABANDONED``.
   c. Otherwise the slot sends one NACK request to the top for each child
      whose bit is set, in ascending child order, and its expiry count rises
      by one. The top answers each request issued or held (see `Backoff`_).
      When the last answer has come back, and only if the slot is still
      PARKED and has not been emptied or reparked since the expiry began,
      its attempt count rises by one if any request was issued, and its due
      row becomes r plus ``RETRY_INTERVAL``. A held request is tried again at
      the slot's next expiry.

   The walk of a row waits until the expiry in progress has ended.
5. **Drain.** A CLOSING slot whose in-flight count is zero goes to DRAINING.
   A DRAINING slot is read from the partial store and sent as one partial-out
   packet of four beats. The slot is FREE once its slice has read beat 3,
   which can be before the packet leaves the port, and the partial of a
   later park of the slot leaves after this packet. Only CLOSING and
   abandonment start a drain, so every park drains exactly once.

The tree must not reuse a slot's epoch while a retransmit, a queued NACK or
an expiry's request of an older park of that slot with the same epoch is
still out. The engine cannot tell such a retransmit from one of the new park.

Retransmits into a slot are merged in port order. Two packets for one slot
(from two children) may be in the merge pipeline together, and the partial
after both equals ``(p + a) + b`` element by element, with ``a`` the earlier.

Merge arithmetic
----------------

Each element is ``p' = p + bf16_to_fp32(b)``, where the BF16 value is the
upper 16 bits of its lane shifted left by 16. The sum is IEEE 754 binary32
addition with round to nearest, ties to even, with these exceptions:

* a subnormal operand is taken as a zero of its own sign;
* a result whose magnitude is below 2^-126 is returned as a zero with the
  sign of the exact result (a sum that is exactly zero is +0, unless both
  operands are -0);
* any NaN result, from a NaN operand or from the sum of opposite infinities,
  is the canonical NaN 0x7FC00000;
* an overflow gives an infinity of the result's sign.

Park data is stored as given, subnormals and NaN payloads included; the rules
above apply when an element takes part in a merge.

Partial out
===========

A partial leaves as four beats, 0 to 3 in order, each with the slot's global
number, the epoch of its park and ``partial_abandoned``. The beats of one
packet are consecutive on the port. The order between the packets of
different slots is free. Every park that was accepted leaves exactly once; a
dropped or withdrawn park never leaves.

NACK word
=========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Global slot
   * - 13:8
     - Child
   * - 29:14
     - Epoch of the slot's park
   * - 33:30
     - Attempt number of this NACK, the slot's attempt count plus one
   * - 57:34
     - Issue tick: the value that ``TICK`` holds at the edge that loads the
       word into the output register, before a tick pulse at that edge
   * - 63:58
     - Sequence number: 0 for the first NACK word after reset, then plus one
       for each word, wrapping at 64

NACK words leave in the order in which the top issued them.

Backoff
-------

The top keeps, per child, a 24-bit hold-until tick and a 4-bit level in its
backoff memory, with two flip-flops: hold valid and level valid. Reset and
BIST clear both for every child. A request for child c at tick T is:

* **held** if hold valid is set and the hold has not passed, that is
  ``(hold_until - T) mod 2^24`` lies in 1 to 2^23 - 1;
* **issued** otherwise. The NACK is queued, the child's hold becomes
  ``T + (BACKOFF_BASE << L)`` with ``L`` its level if level valid is set and
  0 if not, its level becomes ``min(L + 1, BACKOFF_CAP)``, and both valid
  flip-flops are set.

An accepted retransmit from child c clears both of its valid flip-flops.
A scrub clears hold valid for every child whose hold has passed, and leaves
level valid alone. It takes the backoff memory in idle cycles and at least
once in every 64 cycles, so it visits every child within 8,192 cycles, far
less than 2^22 ticks at any tick period. Requests
from several slices are granted round robin, at most one every other cycle.
Two requests for one child see each other's update: with a base of at least
1, the second is held.

Registers
=========

The AHB-Lite slave answers 32-bit transfers (``ahb_hsize`` = 2) to the
addresses below with no wait state. A transfer with another size, to an
address not listed, or a write to a read-only register gets the two-cycle
ERROR response and changes nothing. ``ahb_htrans`` IDLE and BUSY are
ignored. Bits not listed read as 0 and are ignored on write. A read returns
the value that the register holds at the edge that ends the address phase.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x534E5203
     - Identification. It reads 0x534E5203 from release 1.5 on; releases 1.3 and 1.4
       read 0x534E5202 and have no ``ERROR_SEEN`` (``STATUS`` bit 2 reads
       0); releases before 1.3 read 0x534E5201 and clear a counter only on a
       write. Software reads ``ID`` once after reset and uses ``STATUS``
       bit 2 only if ``ID`` is 0x534E5203.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0: a memory BIST run is under way. Bit 1: any slot is not FREE.
       Bit 2, ``ERROR_SEEN``: an event has been counted by
       ``PARKS_DROPPED``, ``RETRANSMITS_DROPPED``, ``MALFORMED`` or
       ``ABANDONED`` since reset or the last accepted read of ``STATUS``,
       cleared by that read as in `Error flag`_ (from release 1.5).
   * - 0x010
     - ``TICK_PERIOD``
     - RW
     - 64
     - Cycles per tick, 1 to 65535 in bits 15:0. A write of 0 stores 1.
   * - 0x014
     - ``INITIAL_DELAY``
     - RW
     - 4
     - Rows from park to first expiry, 1 to 127 in bits 6:0. A write of 0
       stores 1.
   * - 0x018
     - ``RETRY_INTERVAL``
     - RW
     - 8
     - Rows between expiries, 1 to 127 in bits 6:0. A write of 0 stores 1.
   * - 0x01C
     - ``ATTEMPT_LIMIT``
     - RW
     - 4
     - Expiries with an issued NACK before a slot is abandoned, 1 to 15 in
       bits 3:0. A write of 0 stores 1.
   * - 0x020
     - ``EXPIRY_LIMIT``
     - RW
     - 15
     - Expiries with requests, issued or held, before a slot is abandoned, 1
       to 15 in bits 3:0. A write of 0 stores 1.
   * - 0x024
     - ``BACKOFF_BASE``
     - RW
     - 16
     - Base hold in ticks, 1 to 65535 in bits 15:0. A write of 0 stores 1.
   * - 0x028
     - ``BACKOFF_CAP``
     - RW
     - 3
     - Highest backoff level, 0 to 7 in bits 2:0 (bit 3 ignored).
   * - 0x02C
     - ``TICK``
     - RW
     - 0
     - Tick counter, bits 23:0, plus one at every tick pulse.
   * - 0x030
     - ``CYCLE``
     - RO
     - 0
     - Edges since the end of reset, bits 31:0, wrapping. A read whose
       address phase ends at the first edge at which ``ahb_hreadyout`` is
       high after ``rst_n`` rises returns 0.
   * - 0x034
     - ``ACCEPT_STAMP``
     - RO
     - 0
     - ``CYCLE`` at the edge that wrote the bitmap clear of the most recent
       accepted retransmit.
   * - 0x040 to 0x060
     - counters
     - RW
     - 0
     - 16-bit event counters in bits 15:0, wrapping, cleared by a read or a
       write as in `Counter reads`_. In address order: ``PARKS_ACCEPTED``, ``PARKS_DROPPED``,
       ``RETRANSMITS_ACCEPTED``, ``RETRANSMITS_DROPPED``, ``MALFORMED``,
       ``NACKS_ISSUED``, ``NACKS_HELD``, ``PARTIALS_OUT``, ``ABANDONED``.

A counter counts each packet or request once: a park or retransmit when it is
accepted or dropped, a NACK request when it is issued or held, a partial when
its beat 0 leaves the port.

Counter reads
-------------

From release 1.3 a counter is cleared by its own read. A read of a counter
that the slave accepts returns the count that the counter holds at the edge
that ends the read's address phase, like any other read, and at that same
edge the counter restarts from the events counted at that edge alone. The
values of successive reads of one counter, plus the count after the last
read, therefore add up to every event since reset or the last write, modulo
2^16, with none lost and none counted twice. Software reads a counter and
adds the value to its own total. It no longer writes the counter after the
read.

A write still clears the counter at the edge that ends its data phase, and
the counter then holds the events counted at that edge. An accepted read is
one with ``ahb_hsize`` = 2 at a listed address. A read that gets the ERROR
response returns nothing and leaves the counter as it is. Releases before 1.3
clear a counter only on a write, and ``ID`` tells the two apart.

.. list-table:: Counter requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An event counted at the edge that ends the read's address phase
     - Not in the value returned. The counter holds it after that edge, so
       the next read returns it.
   * - A write's data phase and a read's address phase of the same counter
       end at one edge
     - The read returns the count held at that edge, before the write's
       clear. The counter then holds the events counted at that edge, as
       after either request alone.
   * - Two reads of one counter back to back
     - The first returns the count at its edge. The second returns the
       events counted at the first read's edge (0 to 4).
   * - A read of a counter that gets the ERROR response (``ahb_hsize`` other
       than 2)
     - Nothing returned and nothing cleared. The counter keeps counting.
   * - A read whose address phase ends at the first edge that
       ``ahb_hreadyout`` is high after ``rst_n`` rises
     - Taken normally. The reset cleared the counter and no event can be
       counted before that edge, so the read returns 0, and the counter
       restarts from the events of that edge.
   * - A read while a memory BIST run holds a data phase
     - The slave takes no address phase while its data phase waits. The read
       clears at the edge at which its address phase is finally taken.
   * - A read presented during a memory BIST run while no data phase waits
     - Taken at once. The counter restarts at that edge, and the read
       returns the count of that edge when its data phase ends after the
       run.

Error flag
----------

From release 1.5 ``STATUS`` bit 2, ``ERROR_SEEN``, tells software that an
error event has happened without reading four counters. It is set at every
edge at which ``PARKS_DROPPED``, ``RETRANSMITS_DROPPED``, ``MALFORMED`` or
``ABANDONED`` counts an event, from any slice. A read of ``STATUS`` that the
slave accepts returns the flag as it stands at the edge that ends the read's
address phase, like any other read, and clears it at that same edge, unless
one of those counters counts an event at that edge: the flag is then set
after the edge, so the next read returns it. No event is lost, as with the
counters' read clear, and the flag never reports an event twice.

The flag does not count: several events between two reads set it once, and
the counters give their number. A read of ``STATUS`` that gets the ERROR
response (``ahb_hsize`` other than 2) returns nothing and leaves the flag as
it is; a write to ``STATUS`` gets the ERROR response as before and changes
nothing. A write to a counter clears that counter but not the flag.

.. list-table:: Error flag requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An event counted at the edge that ends a ``STATUS`` read's address
       phase
     - Not in the value returned, unless the flag was already set. The flag
       is set after that edge, so the next read returns 1.
   * - Two reads of ``STATUS`` back to back
     - The first returns the flag at its edge and clears it. The second
       returns 1 only if an event was counted at the first read's edge.
   * - A read of ``STATUS`` that gets the ERROR response
     - Nothing returned and nothing cleared.
   * - A read of ``STATUS`` whose address phase ends at the first edge that
       ``ahb_hreadyout`` is high after ``rst_n`` rises
     - Taken normally. The reset cleared the flag and no event can be
       counted before that edge, so bit 2 reads 0.
   * - A read of ``STATUS`` while a memory BIST run holds a data phase
     - The slave takes no address phase while its data phase waits. The
       read clears the flag at the edge at which its address phase is
       finally taken.
   * - A read of ``STATUS`` presented during a memory BIST run while no data
       phase waits
     - Taken at once. The flag is cleared at that edge (bar an event at that
       edge), and the read returns it when its data phase ends after the
       run.

A new value of ``INITIAL_DELAY`` or ``RETRY_INTERVAL`` applies from the next
schedule, and of a limit from the next expiry; both limits are compared with
greater-or-equal, so a limit lowered below a running count abandons the slot
at its next expiry. A new ``BACKOFF_BASE`` or ``BACKOFF_CAP`` applies from
the next issued request. A write to ``TICK_PERIOD`` or ``TICK`` restarts the
tick prescaler: the next tick pulse comes ``TICK_PERIOD`` edges after the edge
that ends the write's data phase. A tick pulse that was due at that edge does
not come. ``TICK`` rises by one at the edge of the next pulse, so a read whose
address phase ends at that edge returns the old value.

Latency
=======

Both figures are counted in edges, the first being the edge of the port
transfer or event that starts the path.

.. list-table::
   :header-rows: 1

   * - Path
     - How it is observed
     - Limit
   * - Arrival to bitmap update, uncontended
     - From the edge of the retransmit's beat 0 transfer to the edge recorded
       in ``ACCEPT_STAMP``, both counted.
     - 6
   * - Wheel expiry to NACK out, uncontended
     - From the edge at which ``TICK`` reaches the tick whose pulse walks the
       slot's due row to the edge at which ``nack_valid`` rises with the
       slot's first NACK, both counted.
     - 10

With the slots spread over the slices, so that every run of four consecutive
packets (a park's header and data counting as one) covers the four slices,
the engine accepts one beat per cycle without a break.

Memory BIST and the TAP
=======================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101. After Test-Logic-Reset the instruction is IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0010
     - 32 bits, 0x15352001 (version 1, part 0x5352, no manufacturer code).
   * - MBIST_CTRL
     - 1000
     - 1 bit, the start request. Capture-DR loads the request; Update-DR sets
       it from the shifted bit.
   * - MBIST_STATUS
     - 1001
     - 32 bits, read only. Bit 0 done, bit 1 pass (no macro failed), bits
       31:2 one fail bit per macro. Bits 7:2 are the top's staging FIFO 0 to
       3, backoff memory and NACK queue; bits 6k+13:6k+8 are slice k's
       partial store 0 to 3, bitmap and wheel. Every bit but done reads 0
       while done is 0.
   * - BYPASS
     - 1111 and every other code
     - 1 bit.

TDO changes on the falling edge of TCK and is 0 outside Shift-IR and
Shift-DR.

A run starts when the start request rises: it is set by Update-DR while it
was clear. The request is carried into ``clk`` by a synchronizer, and the
``clk`` side keeps an acknowledge that follows the request; only a request
seen high while the acknowledge is low starts a run. Clearing the request,
by Update-DR or by ``jtag_trst_n``, never starts one. ``rst_n`` loads the
acknowledge from the synchronized request, so a reset never starts a run.

When a run starts, ``contrib_ready`` falls, AHB transfers wait in their data
phase, and the tick prescaler and ``TICK`` hold until the end of the run,
then go on from there. A partial-out packet already under way on the port
is completed and a NACK word already presented is kept until it is taken. No
other packet or word is presented. Then March C- runs over all 30 macros.
At its end every slot is FREE, the staging FIFO, the NACK queue and the
ingress buffers are empty, every backoff valid flip-flop is clear, and the
waiting AHB transfer completes. Whatever was parked is lost and never leaves.
A packet under way on the contribution port is forgotten as well. Its cut is
not counted, and each beat after the run that would have continued it is
counted in ``MALFORMED``.
Done rises and the status holds until the next run starts. The run itself
changes no counter or configuration register, and leaves ``ERROR_SEEN`` as
it is: parks lost to the run are not counted and do not set it. A counter
read taken during the run clears the counter as at any other time, and a
``STATUS`` read taken during the run clears ``ERROR_SEEN`` in the same way.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Reset
     - Minimum length
     - Behaviour alone
   * - ``rst_n``
     - 8 edges of ``clk`` while low
     - Resets the whole ``clk`` domain: slots FREE, buffers empty, registers
       to their reset values (``ERROR_SEEN`` 0, counters 0), backoff
       cleared, ``CYCLE`` and ``TICK`` to 0, a
       BIST run under way aborted (status: done 0). The TAP keeps its state;
       the acknowledge is loaded from the synchronized request.
   * - ``jtag_trst_n``
     - 1 TCK period while low
     - Resets the TAP: controller to Test-Logic-Reset, instruction IDCODE,
       start request clear. The ``clk`` domain carries on; a run under way
       completes.

While ``rst_n`` is low, and from the edge at which it falls, ``contrib_ready``,
``ahb_hreadyout``, ``ahb_hresp``, ``partial_valid`` and ``nack_valid`` are
low, so no transfer completes at the edge at which the reset arrives. The
first ``contrib_ready`` and ``ahb_hreadyout`` come no later than the fourth
edge after ``rst_n`` rises, and a transfer in that first cycle is taken
normally. While ``jtag_trst_n`` is low ``jtag_tdo`` is 0.

In shift and capture (``test_mode`` high) the reset synchronizers are
bypassed, so ``rst_n`` acts at once.

``test_mode`` changes only while ``rst_n`` is low and ``clk`` and every scan
clock are held low, and no clock edge comes within one ``clk`` period of the
change. It selects the clock roots' sources and the reset synchronizers'
bypass through combinational muxes, and a change with a clock or ``rst_n``
high can give the registers a short clock or reset pulse. After test mode
``rst_n`` stays low for at least eight edges of ``clk``, since the registers
hold scan data.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two retransmits for one slot, back to back
     - Both accepted if their bits are set; merged in port order; the slot
       drains only after the later one's last merge write (in-flight count).
   * - A retransmit and its slot's expiry in the same cycle
     - The order is free for the NACK: the expiry may or may not NACK that
       child. The retransmit is accepted either way. If it empties the
       bitmap, the expiry's answers change nothing and the slot drains
       complete, not abandoned.
   * - A retransmit at the expiry of a slot at its attempt limit
     - If the expiry began (rule 4b) first, the slot is abandoned and the
       retransmit is late and dropped; otherwise it is accepted. The order is
       free.
   * - A park to a busy slot
     - Dropped whole and counted; the busy slot is untouched.
   * - A duplicate, late or stale retransmit
     - Dropped whole and counted; no bit, count, hold or partial changes.
   * - A drain against a merge
     - A slot drains only when its in-flight count is zero, so every merge
       write lands before the drain reads.
   * - Two requests for one child at the backoff memory
     - Served in grant order; the second sees the first's update.
   * - A configuration write while slots are parked
     - Applies from the next schedule or expiry, as in `Registers`_.
   * - A read, a write and events on one counter
     - As in `Counter reads`_.
   * - A ``STATUS`` read and an error event at one edge
     - As in `Error flag`_.
   * - BIST against traffic
     - As in `Memory BIST and the TAP`_.
   * - A packet cut by a new one, data without a header
     - As in `Well-formed and malformed sequences`_.
   * - A NACK request while the NACK queue is full
     - Not granted until there is room; the slice's walk waits.

Slice boundary
==============

``snr_slice`` is hardened once and placed four times. Its functional ports
are registered on both sides, in the ``clk`` domain. ``MERGE_LANES`` (4 or 8)
is its only parameter and is never overridden at instantiation.

.. list-table:: Ports of ``snr_slice``
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - The top's ``clk`` and ``rst_n`` ports. The slice has its own reset
       synchronizer, ahead of its root clock gate.
   * - ``clk_enable``
     - in
     - 1
     - Functional enable of the root clock gate, registered in the top.
   * - ``test_mode``, ``scan_en``, ``scan_clk``
     - in
     - 1 each
     - As at the top; ``scan_clk`` is the top's ``scan_clk_slice<k>``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The slice's eight chains.
   * - ``in_valid``
     - in
     - 1
     - A beat from the top's dispatch register.
   * - ``in_kind``
     - in
     - 2
     - 0 retransmit, 1 park data, 2 park header, 3 abort marker (ends the
       packet in progress, which was cut on the port). The marker's slot,
       child, beat, epoch and data are ignored.
   * - ``in_slot``, ``in_child``, ``in_beat``, ``in_epoch``
     - in
     - 6, 6, 2, 16
     - Local slot and the contribution fields.
   * - ``in_data``
     - in
     - 256
     - Beat data in the port's format.
   * - ``in_credit``
     - out
     - 1
     - One pulse for each ingress entry freed. The top holds 8 credits per
       slice after reset and sends a beat or marker only against a credit.
   * - ``tick``
     - in
     - 1
     - One-cycle tick pulse.
   * - ``cfg_initial_delay``, ``cfg_retry_interval``
     - in
     - 7, 7
     - ``INITIAL_DELAY`` and ``RETRY_INTERVAL``.
   * - ``cfg_attempt_limit``, ``cfg_expiry_limit``
     - in
     - 4, 4
     - ``ATTEMPT_LIMIT`` and ``EXPIRY_LIMIT``.
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1, 1
     - NACK request handshake; ``req_valid`` comes from a register.
   * - ``req_slot``, ``req_child``, ``req_epoch``, ``req_attempt``
     - out
     - 6, 6, 16, 4
     - One missing child of an expiring slot; the attempt is the slot's
       count plus one.
   * - ``ans_valid``, ``ans_issued``
     - in
     - 1, 1
     - Answer to the oldest unanswered request of this slice: 1 issued, 0
       held. Answers come back in request order, and an answer may come any
       number of cycles after its request's transfer.
   * - ``accept_valid``, ``accept_child``
     - out
     - 1, 6
     - Pulse at the bitmap write of an accepted retransmit, with its child.
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Partial-out handshake to the top's arbiter; the four beats of a packet
       are consecutive.
   * - ``out_slot``, ``out_epoch``, ``out_beat``, ``out_abandoned``,
       ``out_data``
     - out
     - 6, 16, 2, 1, 256
     - As at the top, with the local slot.
   * - ``event_park_accepted``, ``event_park_dropped``,
       ``event_retransmit_accepted``, ``event_retransmit_dropped``,
       ``event_abandoned``
     - out
     - 1 each
     - One-cycle pulses for the counters, high at one edge for each event.
       Two abandonments at one edge give ``event_abandoned`` high at two
       edges in a row. ``event_park_dropped`` pulses at the park's header and
       ``event_park_accepted`` once the park has completed, so the two kinds
       can come out of port order.
   * - ``occupied``
     - out
     - 1
     - A slot is not FREE, from a register; ``STATUS`` bit 1 is the OR of
       the four slices' ``occupied``.
   * - ``busy``
     - out
     - 1
     - Wakes the slice's root gate: a slot is not FREE, the ingress holds a
       beat, an admission decision, store write or merge is under way, a
       wheel walk or tick pulse is pending (ticks are taken only while a
       slot is not FREE), a NACK request waits for its answer, a drain is
       under way, or a park completion or abandonment pulse is out.
   * - ``bist_run``
     - in
     - 1
     - Held high by the top for the whole memory BIST run.
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 6
     - Done once March C- has ended over the slice's six macros, low again
       after ``bist_run`` falls; one fail bit per macro (partial store 0 to
       3, bitmap, wheel), valid while done. When ``bist_run`` falls the slice
       restarts with every slot FREE and its ingress empty.

Arrival to bitmap update takes five edges: the top's input register, the
dispatch register above the slice's column, the slice's ingress register, the
slot check with the bitmap read, and the acceptance with its masked write.
Wheel expiry to NACK out takes eight: the tick counter, the slice's tick
register, the wheel row read, the slot pick with the bitmap read, the child
pick into the slice's request register, the top's NACK register, the backoff
read, and the decision into the NACK output register.
