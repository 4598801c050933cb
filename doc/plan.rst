=====================================
Compiegne-SNR recovery engine: plan
=====================================

The design
==========

The switch has one recovery engine beside its reduction tree. When a reduction
slot misses its deadline, the tree parks the slot here, as a header beat with
the missing-child bitmap and four beats of FP32 partial. The engine NACKs
every child that is still missing, with a backoff per child, merges their late
BF16 retransmits into the partial, and sends the partial back out once the
last missing child has merged. A slot that runs out of attempts leaves the
same way, marked abandoned. What is seen at the ports and registers is
specified in "Compiegne-SNR recovery engine: interface", and this plan does
not repeat it.

Take global slot 0x47 as an example. It is local slot 7 of slice 1, and it is
parked with children 9 and 17 missing. The header and the four data beats go
through the top's input register and the dispatch register above the east
column into slice 1, which writes the bitmap and the partial store and puts
the slot into its timer wheel ``INITIAL_DELAY`` rows ahead. When that row is
walked, slice 1 sends the top one NACK request for child 9 and one for child
17. The top looks up each child's backoff, issues the two NACKs and sends them
on the NACK port. The four beats of child 9's retransmit are accepted at beat
0, which clears the child's bit at once, and each beat is merged into the
partial, eight elements at a time. Child 17's retransmit clears the last bit
and closes the slot. Once its last merge write has retired, slice 1 reads the
four beats and the top's arbiter sends them on the partial-out port.

The engine is built as one hardened slice, placed four times in a 2x2 array,
and a top that holds the slices, its own logic and six macros. Slice k owns
global slots 64k to 64k+63. The top's logic sits in a band along the north
edge of the die, and every functional signal between the two levels is
registered on both sides.

Units and pipelines
===================

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Memory
   * - Input stage
     - Input register with a skid entry, packet tracking, cut detection and
       abort markers
     - flip-flops
   * - Staging FIFO
     - Retransmit beats and markers that cannot go straight to their slice,
       bypassed when empty
     - 4 x ``fakeregfile_128x64``
   * - Dispatch
     - Eight credits per slice, one beat per cycle into the dispatch register
       above the target column
     - flip-flops
   * - Partial-out arbiter
     - Round robin by packet over the four slices, output register with a
       skid entry
     - none
   * - NACK arbiter and backoff
     - One NACK register per slice, a grant at most every other cycle, backoff
       read, decision and scrub
     - ``fakeram7_64x28``
   * - NACK queue
     - Issued NACK words, bypassed when empty, push and pop on alternate cycles
     - ``fakeram7_256x34``
   * - Registers
     - AHB-Lite slave, counters, tick prescaler, tick counter and the tick
       pulse to the slices
     - flip-flops
   * - Slice clock enables
     - Functional enable of each slice's root clock gate
     - flip-flops
   * - TAP and BIST controller
     - IEEE 1149.1 TAP, March C- over the top's six macros, and control of the
       slices' BIST engines
     - flip-flops

.. list-table:: Units of the slice
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Memory
   * - Ingress
     - Input register and a buffer of eight beats, one credit back for every
       beat taken
     - flip-flops
   * - Admission
     - Slot check with the bitmap read, then the decision with its masked
       bitmap write
     - ``fakeregfile_64x64``
   * - Slot table
     - State, epoch, attempt and expiry counts, due row and in-flight count of
       the 64 slots
     - flip-flops
   * - Partial store and merge lanes
     - Park data writes, merges (read, add in the lanes, write back), drain
       reads, read-after-write interlock
     - 4 x ``fakeram_256x64``
   * - Wheel walker
     - Walks one row per tick, expiries, NACK requests and their answers
     - ``fakeregfile_128x64``
   * - BIST engine
     - March C- over the slice's six macros
     - none

Each merge lane adds a BF16 element to an FP32 element in four register
stages. With ``MERGE_LANES`` lanes side by side, a beat takes
8/``MERGE_LANES`` passes. The partial store writes a merge result back a
fixed, odd number of cycles after its read. A stream of merges therefore
settles into reads and writes on alternate cycles, and a write never waits.

The two paths with latency limits run through the registers below. The first
edge is the port transfer or the tick counter, as the interface's section
"Latency" counts them, and the stages are those of its section "Slice
boundary".

.. list-table:: Arrival to bitmap update (limit 6 edges)
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Level and place
   * - 1
     - Input register, at the port transfer
     - top, west end of the band
   * - 2
     - Dispatch register above the slice's column
     - top, band above the column
   * - 3
     - Slice ingress register
     - slice, north edge
   * - 4
     - Slot check and bitmap read
     - slice, north half
   * - 5
     - Acceptance and masked bitmap write
     - slice, north half

.. list-table:: Wheel expiry to NACK out (limit 10 edges)
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Level and place
   * - 1
     - Tick counter
     - top, registers
   * - 2
     - Slice tick register
     - slice
   * - 3
     - Wheel row read
     - slice, north half
   * - 4
     - Slot pick and bitmap read
     - slice, north half
   * - 5
     - Child pick into the request register
     - slice, north edge
   * - 6
     - The slice's NACK register
     - top, NACK path
   * - 7
     - Backoff read
     - top, NACK path
   * - 8
     - Decision, queue bypass and NACK output register
     - top, under the NACK pins

Memories
========

The engine has 30 macros, six in each slice and six in the top. The
``fakeram`` macros are single-port, and the ``fakeregfile`` macros have one
read and one write port. Sizes are from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 10 6 22 16 10 36

   * - Level
     - Count
     - Macro
     - Size (um)
     - Area (um2)
     - Content
   * - slice
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - Partial store at address {slot, beat}. SRAM k holds elements 2k and
       2k+1.
   * - slice
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 234.1
     - Missing-child bitmap, one word per slot
   * - slice
     - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - Timer wheel, one 64-bit slot mask per row
   * - top
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - Staging FIFO, one 64-bit quarter of every 256-bit word each
   * - top
     - 1
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 87.8
     - Backoff, a 24-bit hold-until tick and a 4-bit level per child
   * - top
     - 1
     - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 375.1
     - NACK queue, slot, child, epoch and attempt of each issued NACK

A slice's macros cover 3,324 um2, the four slices 13,296 um2 and the top's six
1,586 um2, which makes 14,882 um2 in all. Timing through the SRAMs is an
estimate, because their views are typical-only, and carries a 10% derate.

A retransmit beat carries only 128 bits of BF16, and the FIFO word packs the
beat's header into the unused lower halves of the lanes. Park beats never
enter the FIFO. They go from the input register straight to dispatch, and a
park waits while the FIFO holds anything. A slice thus sees its beats in port
order.

Rates
=====

The port brings at most one beat per cycle. Because the partial store of a
slice is single-ported, a merge costs two accesses (the read and the write
back), and a slice merges at most half a beat per cycle. Park data and drain
cost one access per beat. Four slices therefore give two beats per cycle of
merge capacity against the one that arrives, as long as the traffic is spread
over them. The number of lanes sets latency, not rate. With eight lanes a beat
takes one pass, and with four it takes two, which still fits in the two cycles
for which the beat holds the store.

The credit loop from the dispatch register through the slice's ingress and
back to the top's credit counter is about five cycles. Five credits cover a
slice fed at one beat per cycle for the length of the loop. A retransmit that
arrives at one beat per cycle but merges at half a beat per cycle leaves two
more beats waiting. A slice therefore needs at most seven of its eight
credits. A park (header and four data beats to one slice) drains at a beat per
cycle and needs five. Neither stalls the port.

The workload is balanced when every run of four consecutive packets covers the
four slices, with a park's header and data counted as one packet. A slice then
gets at most every fourth packet, at least 12 cycles after its previous one,
and its eight store cycles for a retransmit are over by then. On this
workload, with parks and retransmits mixed, the engine must accept one beat
per cycle, which the bench reports as ``FIGURE beats_per_kcycle`` of at least
1000. With uniformly random slots and a third of the packets parks, the
architecture plan's behavioural estimate (section "Rates and latency") is
about 0.96 beats per cycle, lost to head-of-line blocking when the slice of
the beat at the head has no credit. The bench reports that figure too, and it
is not a target.

Latency
=======

Arrival to bitmap update takes 5 edges against the limit of 6, and wheel
expiry to NACK out takes 8 against 10, both uncontended (the staging FIFO and
the NACK queue empty, and the target slice holding a credit). The dispatch
register is also the register above the column. The dispatch decision and the
wire from the west end to the east column (about 190 um) share its cycle.

The same-slot check is a one-cycle path from the bitmap's read data through
the acceptance decision to the bitmap write and the slot table. The clear of
an accepted child is written whenever the slot is PARKED with the right epoch,
because clearing a clear bit changes nothing. The write's mask and data thus
do not wait for the read data. The read data decides acceptance, the empty
test (a 64-input NOR of the word with the child's bit cleared) and the slot
table's update. The estimate for this path is below.

.. list-table:: One-cycle bitmap path at SS (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Clock period
     - 1,250
   * - Read data after the clock (218 ps with the 10% derate)
     - -240
   * - Setup, 50 ps at the SRAM pins and less at flip-flops
     - -50
   * - Setup uncertainty
     - -40
   * - Left for about ten gate levels and the wire to the slot table
     - 920

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Clock
     - Period
     - Modes
     - Uncertainty setup, hold
     - Port
   * - ``clk``
     - 1.25 ns
     - func, mbist
     - 40 ps, 10 ps
     - ``clk``
   * - ``scan_clk_top``
     - 10 ns
     - shift, capture
     - 300 ps, 10 ps
     - ``scan_clk_top``
   * - ``scan_clk_slice0`` to ``scan_clk_slice3``
     - 10 ns
     - shift, capture
     - 300 ps, 10 ps
     - the top's ports of the same names
   * - ``tck``
     - 40 ns, asynchronous
     - all
     - none
     - ``jtag_tck``

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the roots
   * - func
     - 0
     - 0
     - ``clk``, slice gates by their functional enables
   * - mbist
     - 0
     - 0
     - ``clk``, every slice gate open while the run lasts
   * - shift
     - 1
     - 1
     - scan clocks at their offsets, every slice gate open
   * - capture
     - 1
     - 0
     - scan clocks aligned, slice gates by their enables

Each level selects its test clock at its own clock root, by a multiplexer on
``test_mode``. The top's root takes ``clk`` or ``scan_clk_top``, and a slice's
root takes ``clk`` or its own scan clock. Each slice then has a root clock
gate, whose test enable is ``scan_en`` and which is therefore open in shift.
Its functional enable is computed in the top on the free-running clock and
registered into the slice. It is high while a beat is about to be dispatched
to the slice, while the slice is busy, while a BIST run is under way and while
reset is asserted, and stays high for six edges after the last of them. The
slice's reset synchronizer is clocked ahead of the gate, and a slice whose
gate is closed still sees reset. In capture the gate follows the enable
register, which is a scan flip-flop of the top, and the pattern decides
whether a slice captures.

Each SRAM clock pin has a clock gate of its own in the macro's wrapper. Its
enable is the access enable that the macro itself sees: the chip enable of a
single-port SRAM, and the read or the write enable of each port of a register
file, after the BIST multiplexer. A macro thus sees a clock edge only in a
cycle that uses it. The macros' views charge 1.345 pJ at every transition of
a clock pin, whether the macro is selected or not, which is 2.15 mW a clock
pin at 800 MHz. With its 42 clock pins always clocked, that was about 90 mW
of the engine's 181.2 mW in release 1.1. A macro that is not clocked keeps its
read data, as it does in a cycle without its enable, so the function does not
change. The gates' test enables are on ``scan_en``, like those of every other
gate of the level, and are open in shift.

In the layout each SRAM clock gate stands beside the register leaf buffer
nearest to its SRAM pin and is fed from the tree above that leaf: two levels
above it in the slice, and one in the top, whose tree is shallower.
The gate is slower than a leaf buffer, and the kit's SRAMs need 50 ps of hold
at their inputs, while the paths into them have setup to spare. Fed at the
leaf's own input, the gates clocked the SRAMs 30 to 45 ps after the
registers, and half of the slice's hold buffers stood at SRAM inputs (record
of the fifth closure).

The gates lengthen the slices' insertion delay. The top's clock tree takes
each slice's insertion from the mean clock arrival at the slice's registers,
which comes with the slice's views, and balances its own
registers against the slices' registers, within the 100 ps fabric skew allowed
through the hierarchy. Placement estimates put the top's tree tens of
picoseconds away from the routed result, so the balance is measured again on
the global routes at the slow corner. Each slice whose registers run ahead of
the top's by more than 12 ps gets delay buffers in front of the buffer that
drives its ``clk`` pin, and each slice's scan trunk loses or gains buffers
until its registers lie within 12 ps of the top's scan registers.

The five scan clocks come from the south pins along balanced trunks, so that
the five groups' insertion delays agree within 100 ps at every corner. In
shift the tester drives them at the offsets below, 2 ns apart over the 10 ns
period, including the step from the last group back to the top. Every group's
rising edge then switches its own clock tree and registers alone. The current
step on the shared grid is that of one group, at most a slice with about a
fifth of the cells. At the registers the offsets are at least 1.9 ns apart,
against the 1.5 ns required. With a 50% duty cycle the falling edges land
halfway between, 1 ns from the nearest rising edge. They switch only the clock
networks, not the registers.

.. list-table:: Shift offsets
   :header-rows: 1

   * - Group
     - Clock
     - Rising edge
   * - top
     - ``scan_clk_top``
     - 0 ns
   * - slice 0
     - ``scan_clk_slice0``
     - 2 ns
   * - slice 1
     - ``scan_clk_slice1``
     - 4 ns
   * - slice 2
     - ``scan_clk_slice2``
     - 6 ns
   * - slice 3
     - ``scan_clk_slice3``
     - 8 ns

In capture the five clocks pulse together. Paths between groups then see at
most the 100 ps spread of the trunks, and the hold padding across the levels
stays small. The top's own trunk runs about 220 um from the south pins to the
band, and the trunks to the slices are built to match it.

No chain crosses from one group to another. A chain that did would copy a bit
in shift, because the later group would take the value that the earlier group
had just shifted in. In shift the only paths between groups therefore end at
functional D pins, which shift does not use. Their hold check is released in
shift mode, with that reason, and kept in capture mode. With the offsets in
the constraints, such a path has a setup window of 2, 4, 6 or 8 ns and the
rest of the period as hold margin. The release therefore removes no padding,
and only keeps paths that shift does not use out of the shift reports.

Resets
======

``rst_n`` is asserted asynchronously and released synchronously. The top and
each slice have their own two-stage synchronizer, bypassed when ``test_mode``
is high. All other flip-flops take the synchronized reset as a synchronous
reset and can be plain scan flip-flops. The outputs that must be low from the
edge at which reset arrives (the interface's section "Resets" lists them) are
gated in the top from the same synchronizer's second stage, through a gate
of their own that keeps their paths off the reset tree. The gate falls at
once with ``rst_n`` and releases the ports at the same edge as the logic
behind them. A synchronizer of their own would release on its own first
stage's edge, which can come an edge before the logic's.

The minimum lengths are the interface's, 8 edges of ``clk`` for ``rst_n`` and
one TCK period for ``jtag_trst_n``. For ``rst_n`` the longest chain is a slice
whose gate was closed. The enable register opens at the first edge, the gate
passes the second, and the slice's flip-flops take their reset there. The rest
of the eight edges is margin.

Flip-flops outside the scan chains
==================================

Two kinds of flip-flop stay out of the chains, because they need an
asynchronous reset and ASAP7 has no scan flip-flop with one. Its scan
flip-flops (``SDFH`` and ``SDFL``) have no reset, and its only flip-flop with
an asynchronous reset (``DFFASRHQNx1``) has no scan input.

* The TAP's registers, which run on TCK and are reset by ``jtag_trst_n``, as
  IEEE 1149.1 requires.
* The stages of the five reset synchronizers, two per level.

The TAP is exercised by the BIST run through the TAP on the final netlist.

Scan
====

Every level has eight chains, 40 in all. Each slice's chains run on its own
scan clock and stay inside the slice, and the top's chains hold only the top's
flip-flops. Within a level every chain is within 10% of that level's mean
length. The chains are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Top ports
     - Clock
   * - 0 to 7
     - top
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``scan_clk_top``
   * - 8 to 15
     - slice 0
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``scan_clk_slice0``
   * - 16 to 23
     - slice 1
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - ``scan_clk_slice1``
   * - 24 to 31
     - slice 2
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - ``scan_clk_slice2``
   * - 32 to 39
     - slice 3
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - ``scan_clk_slice3``

Chain 8k+8+i of the top is chain i of slice k, on the slice's ports
``scan_in[i]`` and ``scan_out[i]``. There is no register between a top port
and the slice, and each port is timed against its own group's clock, at 40% of
the period.

Memory BIST
===========

Memory BIST runs March C- over all 30 macros on ``clk``. The top's controller
runs the top's six macros and starts the four slices' engines, each of which
runs its own six. Every macro's wrapper holds its BIST multiplexer.

A run is started and read through the TAP with a four-phase handshake. The
MBIST_CTRL register holds the start request as a level in the TCK domain. A
synchronizer carries it into ``clk``, where an acknowledge follows it, and a
run starts only when the request is seen high while the acknowledge is low.
Clearing the request, by Update-DR or by ``jtag_trst_n``, lets the acknowledge
fall and never starts a run. ``rst_n`` loads the acknowledge from the
synchronized request, and a reset never starts one either. The status comes
back as data qualified by done, which crosses into TCK through its own
synchronizer. The result has no reset: it changes only at the end of a run,
64 cycles before done rises and a whole run after done last fell, so it holds
still around every change of done. ``rst_n`` clears done alone, and a
Capture-DR then reads either the status from before the reset or zeros.

A run first quiets the engine. ``contrib_ready`` falls, AHB transfers wait in
their data phase and the tick stops, while a partial-out packet or NACK word
already on its port is completed. The partial arbiter grants the next packet
as the last beat of the current one enters its output stage, so a packet can
be granted before the run and not yet be on the port; the arbiter withdraws
it, and the slice loses it with the rest of its parks. Because March C- overwrites all the macros,
at the end of a run the slot tables are FREE, the ingress buffers, the staging
FIFO and the NACK queue are empty, and every backoff valid flip-flop is clear.
The counters and configuration registers keep their values. The interface's
section "Memory BIST and the TAP" gives the outcome at the ports.

Floorplan
=========

Slice outline
-------------

The slice's core is sized for 54% utilization. Its width is its height plus 21
um, which gives a square die in the arithmetic of the next section. The
outline adds a margin of 1.08 um (four rows) around the core.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Planned figure
   * - Standard cells, 26,000 at about 0.14 um2
     - 3,640 um2
   * - Six macros
     - 3,324 um2
   * - Core at 54%
     - 12,896 um2
   * - Core, width = height + 21 um, on the row and site grid
     - 124.42 x 103.68 um (53.99%)
   * - Outline, core plus 1.08 um each side
     - 126.58 x 105.84 um

These figures rest on the planned cell count. The first synthesis (run
first-synthesis in runs/) gave 28,367 cells at four lanes and 31,925 at
eight, so ``MERGE_LANES`` is 4, the nearer to the plan, and the planned size
of the slice is corrected to about 28,400 cells. The top's own logic came to
12,742 cells against the 12,000 planned. The layout flow derives the outline
from the synthesized area in the same way:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - From the first synthesis
   * - Standard cells, 28,367 (synthesized area)
     - 4,609 um2
   * - Six macros
     - 3,324 um2
   * - Core at 54%
     - 14,690 um2
   * - Core on the row and site grid
     - 132.19 x 111.24 um (53.9%)
   * - Outline, core plus 1.08 um each side
     - 134.35 x 113.40 um

Scan flip-flops, tap cells and timing repair raise the placed utilization to
about 60% (run placed-1). The outline joins the limits at RTL freeze.

Die
---

The four slices stand in a 2x2 array, all R0, 12 um apart, 6 um from the west,
east and south die edges, under the top's band of 48 um along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Dimension
     - Sum
     - Planned (um)
     - Architecture example (um)
     - First synthesis (um)
   * - Width
     - 6 + slice + 12 + slice + 6
     - 277.15
     - 272
     - 292.90
   * - Height
     - 6 + slice + 12 + slice + 48
     - 277.68
     - 274
     - 292.95

The architecture plan's example took the 124 x 104 um core as the outline,
which gives 272 x 274 um. With 12 um to the die edges as well, the same slices
would need 284 x 280 um. The upper slices' north edge is at y = 229.68 um, so
the band spans y = 229.68 to 277.68 um.

Macro placement
---------------

In the slice the four partial-store SRAMs stand on the south edge as two
pairs, one at the west end and one at the east end. In each pair the west SRAM
is MY and the east one R0, so that their pins face each other across a 20 um
channel that holds the pair's merge lanes. The kit's SRAMs have every pin on
one edge and need 50 ps of hold on each input, and the channel also leaves
room for their hold buffers. The 17.5 um between the pairs holds the test
pins. The bitmap (MY) and the wheel (R0) face each other across a 24 um
channel in the north half, which holds the slot table, with 14 um left above
them for the ingress and the output and request registers along the north
pins. A gap beside a macro is either 14 um or more or blocked for placement,
because shorter row segments get no tap cells.

In the band the staging FIFO's four macros stand in a row at the west end,
close to the contribution pins, with the input register and the partial-out
register between them and the pins. The dispatch registers stand above the
middle of each column. The NACK path (NACK registers, backoff memory, decision
and NACK queue) stands at the east end under the NACK pins. The queue is 42 um
tall in a 48 um band, and over its width only M6 and about 6 um of M4 are left
for horizontal wires, about 780 tracks. The two buses of the east column (288
bits in, 283 out) would need most of them. The queue stays out of their way at
the east end. The AHB registers sit in the middle of the band under their
pins.

Pins
----

.. list-table:: Pins of the top
   :header-rows: 1
   :widths: 10 36 8 10 18 18

   * - Edge
     - Ports
     - Count
     - Layers
     - Length used (um)
     - Mean pitch (um)
   * - West
     - contribution in (292), partial out (285)
     - 577
     - M4, M6
     - 46, in the band
     - 0.080
   * - North
     - ``clk``, ``rst_n`` (2), NACK (66), AHB-Lite (86)
     - 154
     - M5
     - 273
     - 1.77
   * - South
     - scan (87), TAP (5)
     - 92
     - M5
     - 273
     - 2.97
   * - East
     - none
     - 0
     -
     -
     -

.. list-table:: Pins of the slice
   :header-rows: 1
   :widths: 10 36 8 10 18 18

   * - Edge
     - Ports
     - Count
     - Layers
     - Length used (um)
     - Mean pitch (um)
   * - North
     - every functional port, ``clk`` and ``rst_n`` included
     - 656
     - M3, M5
     - 122.6
     - 0.187
   * - South
     - ``scan_in``, ``scan_out``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 19
     - M3, M5
     - 15.5, between the SRAM pairs
     - 0.82

The west pins must stay in the band. The 6 um margin beside the slices has
about 380 vertical tracks on M3, M5 and M7 together, fewer than the 577 wires.
The band's west edge is 48 um long, and 46 um of it remain after the corner.
With a pin on every other track, to leave the router a track between pins, M4
(pitch 0.048 um) gives 479 places and M6 (pitch 0.064 um) 359. The 577 pins
take 69% of these 838 places. M4 alone would not do. For the same reason no M6
power strap runs through the first 12 um from the band's west edge. The cells
there draw their current along the rails to the first strap. With the straps
stopped 24 um in, at the FIFO, the top's drop in the shift workload reached
2.2% at global route, against 0.7% with 12 um.

The slice's north pins need one pin every 0.187 um on average. Split evenly,
that is one pin on every tenth M3 track and every seventh M5 track, about 11%
of the tracks of both layers. The north and south edges of the top are far
from full. The ``clk`` pin stands in the middle of the north edge, above the
channel between the columns, so that the clock reaches both columns alike.

Wiring to the slices
--------------------

The inbound bus (288 bits, with a valid per slice) is broadcast from the west
end to the two dispatch registers. Each dispatch register drives the upper
slice of its column straight down into its north pins, and the lower slice on
M7 over the upper one, about 125 um. The partial-out arbiter's selection is a
4-to-1 multiplexer whose first level, between the two slices of a column, is
placed above that column. Only one 283-bit bus per column then runs west.

Over an upper slice M7 has 1,977 tracks (126.58 um at a pitch of 0.064 um).
The M7 power straps take about 13% of them. The 656 wires of the lower slice
use 38% of the remaining 1,720. The wire delay on M7 over this length is about
12 to 30 ps.

A lower slice's net that also runs far along the band, 175 um or more in all,
gets a buffer in the band's first rows right above the slice's pin (about 340
nets). Only the crossing keeps the M5 to M7 layers, and the band's side is
repaired on every layer. Driven whole from the slice's port buffer, such nets
of 350 to 410 um broke the slew limit at their far end. A buffer on every
crossing net (1,163) crowded the band's edge, and detailed routing did not
converge.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Layer
     - Use
   * - slice
     - M1, M2
     - Rails along the rows, each net every 0.54 um
   * - slice
     - M5
     - Straps 0.12 um wide at a pitch of 5.4 um, over the macros' M4 supply
       pins
   * - slice
     - M6
     - Straps 0.288 um wide at a pitch of 5.4 um, which are also the slice's
       power pins
   * - top
     - M1 to M6
     - The same grid in the top's own area, with no M6 strap in the first
       12 um from the west edge, where the band's west pins are
   * - top
     - M7
     - Straps 0.544 um wide in VDD and VSS pairs at a pitch of 10.8 um, landing
       on the slices' M6 straps
   * - top
     - M8, M9
     - Mesh over the whole die, straps 2 um wide (the widest that the layers
       allow), each rail every 6 um
   * - top
     - M9
     - Bump footprints

The bumps stand on a 50 um pitch over the whole die, with VDD and VSS
alternating along every row and column. Each bump is modelled as its pad
footprint on M9, a 16 um square, and the rail is fed over the straps of that
rail under the whole footprint. M9 is thin, so the drop depends on the
footprint's width, and a single source point per bump would overstate it. With
each rail's M9 straps every 6 um and 2 um wide, a footprint always covers at
least one whole strap of its own rail.

.. list-table:: Bumps of the die
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Array
     - 6 x 6, centred, the outer bumps 21.4 um (x) and 21.3 um (y) from the
       edges of the 292.752 x 292.68 um die
   * - Bumps per rail
     - 18 VDD, 18 VSS
   * - Nearest bump of the same rail
     - 70.7 um, on the diagonal

Static drop
-----------

The limit is 3% of the supply per rail at 1.25 times the workload's power.
Drop is linear in current, so at the workload's own power the limit is 2.4%.
The drops of the two levels add along the path from a bump through M9, M8 and
M7 to a slice's M6 pins and down to its cells, and the 2.4% is shared out. The
slice gets 0.4%, measured from its pins, and the top 2.0%, from the bumps to
the slices' pins and the top's own cells. Most of the drop is in the top,
because a rail's bumps are 70.7 um apart and the current spreads over tens of
microns in M8 and M9, while inside a slice no cell is more than 2.7 um along
its rail from a strap.

.. list-table::
   :header-rows: 1

   * - Share
     - Supply
     - At 0.7 V (TT)
   * - Limit at 1.25 times the power
     - 3.0%
     - 21.0 mV
   * - Limit at the workload's power
     - 2.4%
     - 16.8 mV
   * - Slice, from its pins
     - 0.4%
     - 2.8 mV
   * - Top, bumps to the slices' pins and the top's cells
     - 2.0%
     - 14.0 mV

Both workloads are checked, the full-load function workload of the bench and
shift with every clock gate open. Every SRAM counts 1.5 mW when it is
accessed.

Idle power
----------

The fabric is quiet when no traffic arrives, every slot is FREE, no BIST runs
and the AHB port is idle. The slices' enables are then low and their root
gates closed, and only the top's clock tree and registers, the four gates and
the slices' reset synchronizers see the clock. The design review record
estimates the standard-cell power in this state at about 5 to 10% of full
load, against the 15% allowed. A slice with a slot parked stays busy and keeps
its clock. A slice whose slots are all FREE lets tick pulses pass without a
walk of the wheel, so its gate closes at any tick period.

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a late fix can be
made in the metal layers alone. The spares stand in clusters, and each
cluster holds one or more of every kind, so that a fix of several gates and
a flip-flop finds all it needs in one place and a fix of a few tens of gates
in the two or three clusters around it.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16

   * - Kind
     - Cell
     - Slice, per cluster
     - Top, per cluster
   * - Inverter
     - INVx2
     - 2
     - 2
   * - Buffer
     - BUFx2, BUFx4
     - 1 and 1
     - 1 and 0
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - 1 each
   * - AOI and OAI
     - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - 1, 1 and 0
   * - XOR2
     - XOR2x2
     - 1
     - 1
   * - Multiplexer
     - AO22x1 with the cluster's inverter
     - 1
     - 1
   * - Flip-flop
     - DFFHQNx1
     - 2
     - 1
   * - Tie low
     - TIELOx1, at most 16 inputs each, clocks included
     - 2
     - 2

All are RVT, the kit's lowest-leakage flavour. The kit has no two-input
multiplexer, so the AO22 serves with one of the cluster's inverters on its
select. XOR2x2 is narrower than XOR2x1 in this kit.

Every input of a spare is tied low through its cluster's own tie cells and
every output is left open. The combinational spares, the tie cells and the
tie nets are held from the repairs (dont_touch), because the repairs would
otherwise remove or resize cells that drive nothing. The flip-flops are not
held, since a held flip-flop stops the clock tree builder.

A spare flip-flop's clock is tied low too. A change that takes one into use
joins its clock pin to the nearest leaf net of the register tree in metal,
as it joins the data pins, and the hold of that one register is then
checked with the change. We first clocked the spares from the level's
register clock, so that a spare would already be a balanced leaf, but in
the slice the 54 spare clock pins cost 24 more tree buffers and left the
tree less balanced, and the slice came out 16 um2 over its area target for
the logic with 245 more hold buffers than in release 1.3 (run table,
signoff-slice-10). With the clocks tied, the spares add no sink, buffer or
clock power to any tree. The spares are plain DFFHQN, never swapped for
scan cells, so they stay out of the scan chains and leave the eight chains
of each level as they were. The project's chain check counts scan cells
alone and reports the spare flip-flops apart, and the cell-count report
counts every spare as a spare. A change that takes a spare flip-flop into
use keeps full scan by putting a spare AO22 before its D as a scan mux (the
B pair takes the scan enable and the chain, the A pair the function) and
cutting it into a chain in metal after a neighbour on its clock leaf. The
chain check follows such a mux into the flip-flop and counts it as a scan
register, and the shift-drop check counts it as a register once the edit
table names it. Release 1.5 did this for its error flag in chain 7 of the
top (record of the metal-only ECO of release 1.5).

The clusters are planned on the rows after global placement. A grid of 3 um
squares is laid over the rows, and a greedy cover places cluster centres on
row squares until every row square lies within 19 um of a centre. A trial
global route of the placed design runs first, and no centre is put within
9 um of a gcell that it overflows, unless no other centre can cover a
square. Without that rule the first layout of the top put two clusters at
the mouth of the staging FIFO's east channel, where the FIFO's nets leave
the band, and its global route overflowed 370 tracks against 172 without
spares, which detailed routing could not clear. Each cluster is inserted as
two lines of cells about its centre, beside the placed logic, and detailed
placement legalizes it. The spares are then held in place (FIRM), so that
the legalizations around the clock tree and the repairs cannot push them
away.

The requirement is 25 um from every standard cell of the slice's core and
of the top's band and strip to every spare of one cluster, measured between
cell centres on the final DEF. The 6 um between the plan's 19 um and the
requirement covers the cluster's own spread of about 3 um, legalization and
the grid. Trial insertions into the placed layouts of release 1.3 and the
first placement of release 1.4 gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - Figure
     - Slice
     - Top
   * - Clusters
     - 27
     - 36
   * - Spare cells and tie cells
     - 405 and 54
     - 360 and 72
   * - Area
     - 53.538 um2
     - 45.665 um2
   * - Share of the other cells' area (at most 2%)
     - 0.95% on the final layout
     - about 1.8% once repaired
   * - Farthest cell from a whole cluster, after legalization (1.3 trial)
     - 21.2 um
     - 22.6 um

The top's band and strip are long and thin, so the top needs more clusters
for its area than the slice, and its clusters are leaner to stay within 2%.
The targets of release 1.1 for cell count and area hold for the logic, so
each level's goals rise by exactly the spares and their tie cells: the
slice to 32,459 cells and 5,653.538 um2, and the top to 20,432 cells and
2,745.665 um2. The cover's count follows from the rows and the trial
route: the trial route's overflow moves with the placement, and the top's
cover took 33, 34, 35, 36 and 38 clusters in the layouts of its first
attempts, so its goals were set again before its first sign-off run, to
the 36 of the slice of 1.4 with tied spare clocks. Since then, a cover that
needs fewer clusters than the goals count takes the rest at the row points
farthest from every centre, clear of the overflow where it can, which only
tightens the cover. A cover that needs more is planned again with centres
6 um, then 3 um, then 0 um from the overflow, never on it; one that still
needs more stops the flow, since the goals would no longer be exact. The
slice's cover takes exactly 27 at its chosen placer seed (three of six
draws needed 28). The top's took 35 and one more on the slice of 1.4
(record of the second slice layouts with spare cells); on the placement of
commit cd43a85 it takes 37 at 9 um and 35 at 6 um, and one more fills the
count (record of the fourth crosstalk bound).

A table of every spare (name, kind, cell, cluster, location and tie nets) is
written from each level's final DEF with the hand-off views, so that a later
change in metal can find them.

Crosstalk
---------

The sign-off command does not analyse crosstalk, and the router's noise
cures have been off on every net since release 1.1, when at the top they
had added 4,657 cells. The most exposed wires are the lower slices' buses,
which cross the upper slices on M7 for a slice's whole height (113.4 um) with
another signal on the next track. On the routed top of release 1.2, 706 nets
ran so, 143 of them with neighbours on both sides.

We bound the delay effect with the layout tool's timer on the final layouts.
Each coupling capacitance of the extracted parasitics is grounded at twice
its value for late timing and taken away for early timing, in one session.
A setup path then sees its launch clock and data slowed as if every
neighbour switched against them, and its capture clock sped up as if every
neighbour switched with it, and a hold path the other way round. Common
path pessimism removal takes back the clock path that both share. Grounding
one factor for both would move the capture clock with the data and cancel
the coupling of the clock branches that the two do not share, which is
where the fabric skew lives. Setup is judged at SS and hold at SS and FF, in
every mode, at each level alone and flat, beside the same sessions with the
coupling as extracted. The bound must leave setup and hold at 0 ps or
better, while the targets of release 1.3 without it (setup at least
+25 ps, hold at least +7 ps) stand as before.

The bound has known gaps. It covers a neighbour no faster than the victim,
and a much faster one can act like more than twice its capacitance. Each
level's parasitics see only its own wires, so the coupling between the
top's M7 buses and the upper slices' M4 to M6 wires below them is in
neither. No timing window is used, so the bound is pessimistic wherever
neighbours cannot switch together.

Glitch is estimated for the nets whose noise does harm beyond timing: the
reset trees (``rst_n``, the synchronized resets and ``jtag_trst_n``), scan
enable, test mode, the MBIST start and status, and every clock net. For each
net the peak is the smaller of two bounds, charge sharing over the net's
coupling and ground capacitance, and the holding resistance times the
coupling current of every neighbour switching together at its fastest
transition. The holding resistance is the driver's, from the slope of its
delay table against load at the smallest input slew, plus the whole
resistance of the net's wire, since the far end of a long net holds through
it. The peak must stay at or below 20% of the supply at each corner.

A miss is fixed at its cause: wider spacing or a shield for the buses over
the upper slices, another track or layer, or a buffer in the band. The
router's noise cures are turned on again only on the nets that a report
names.

The flow meets the bound part of the way at both levels (records of the
third and fourth crosstalk bounds). The top's ECO stage reads the extracted
coupling in the bound's two readings and sizes up late paths that miss
under it, or gives their cells a faster threshold voltage; only cells
change. After its other repairs, the ECO stage of each level brings every
hold under the bound up to a floor with hold cells, -25 ps at the top with
15 ps more on the paths into the slices, whose own clock trees the top sees
only through their timing views, and -2 ps in the slice. It then routes the
touched nets, extracts again and repeats the repair until the holds stay
at the floor, for up to three passes. A floor, not zero, since a hold
repair to zero took 980 hold cells at the top of release 1.4, over the
target of 6% of the cell area. The top's repairs take the setup budgets of
the partial outputs, ``partial_ready`` and the AHB inputs tighter than
sign-off does, and time the functional inputs in test too, so that the
floor sees shift and capture. The top's MBIST run register's tree is among
the quiet nets, and ``scan_clk_top``'s trunk, from the south pin to the
clock mux, keeps five times the spacing on M6 and M7: the test budgets of
the functional inputs count from a register behind it. Spacing every second
crossing net, hold margins on every input group in the repairs, three times
the width on that trunk, and the router's own noise cures were tried too,
and are not used: each moved the misses elsewhere, was not routed as asked,
or cost more cells than the targets leave.

Checks
======

Sign-off runs the installed command at each level. The checks below are the
project's own, for what the command does not measure. ``make signoff``
rebuilds every level from a clean checkout, runs the sign-off command and then
all of them. The floorplan check also runs in CI on the placed design, and
``make model`` runs the Murphi models outside CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Scan shift simulation
     - A pattern shifts through all 40 chains with the staggered clocks
   * - Chain balance
     - Every chain is within 10% of its level's mean
   * - Shift offsets and capture insertion
     - At the registers, the groups' edges are at least 1.5 ns apart in shift
       and within 100 ps in capture, at every corner
   * - Four-state reset simulation
     - No control output is unknown after reset
   * - Flat timing
     - Both levels together meet timing with the 100 ps fabric skew
   * - SLVT share
     - At most 32% of the cells
   * - Hold-buffer area
     - Under 10% of the cell area at each level
   * - Idle power
     - Standard-cell power at most 15% of full load
   * - Static drop in shift
     - Within each level's share with every clock gate open
   * - Floorplan check
     - Utilization, channel widths, keep-outs, pin sides and layers, macro
       orientation, chains and routing layers as planned
   * - Memory BIST through the TAP
     - Every macro passes on the final netlist
   * - Murphi models
     - Every park drains exactly once and no slot stays parked for ever
   * - Spare cells
     - Every cluster holds every kind, inputs tied and outputs open, the
       spares within 2% of the cell area, and every standard cell within
       25 um of every spare of one cluster
   * - Crosstalk bound
     - Setup and hold at least 0 ps with the coupling doubled on late paths
       and removed on early ones, in every mode, at each level and flat
   * - Glitch estimate
     - Peak at most 20% of the supply on the reset, test, MBIST and clock
       nets
