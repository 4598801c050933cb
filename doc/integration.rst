==================================================
Compiegne-SNR recovery engine: integration notes
==================================================

The engine is delivered as one hard block, ``snr_engine``, which holds four
copies of the hardened slice ``snr_slice`` and the top's own logic and
memories. Every functional port is registered inside the engine. What the
ports do is specified in "Compiegne-SNR recovery engine: interface", and the
floorplan and clocking in "Compiegne-SNR recovery engine: plan". Figures name
the run that made them, as listed in the run table of "Runs". The figures
come from the run of release 1.3 (commit e7c4618): signoff-slice-9 and
signoff-engine-eco-2, and "own checks, release 1.3", the project's own
checks on the same layouts. Release 1.3 is a functional ECO on the routed
top of release 1.2, and the slice is that of 1.2. The section on release
1.6 takes its figures from the runs of release 1.6, signoff-slice-18 and
signoff-engine-12, and the sections on the layout after release 1.6 and on
what is not signed off from the runs of commit cd43a85, signoff-slice-19
and signoff-engine-13.

The layout after release 1.6
============================

Both levels were laid out again from the unchanged RTL of release 1.6 at
commit cd43a85, to bring the project's crosstalk bound and glitch estimate
back past the figures listed for release 1.5 (record of the fourth
crosstalk bound). The register map, the ports, the pins, the bumps, the
outline, the modes and the port budgets stay as in release 1.6; the
hand-off views change with the layout. What the chip sees:

* Each slice holds 72 more hold cells, on its scan and data inputs (729 in
  all), and the top 614 more, on its functional inputs and on paths into
  the slices (1,999 in all; 346 more cells in all, since its other repairs
  took fewer). Sign-off's hold at the top keeps +7.3 ps (shift and capture at
  FF), setup +63.6 ps at SS (signoff-engine-13).
* The top's placed cells are 19,593 and its cell area 2,584.7 um2; the
  slice's 32,217 and 5,635.5 um2. Power at full load stays 109.7 mW.
* ``scan_clk_top`` reaches the top's registers earlier than before in
  capture at SS (mean 415.1 ps against the slices' 469.5 to 471.8 ps, own
  checks after release 1.6); the spread stays under 100 ps.

What changes in release 1.6
===========================

Release 1.6 is a new base layout of both levels from RTL, which holds the
change of release 1.5 and mends six faults of its RTL. The register map, the
ports, the pins, the bumps, the outline, the modes and the port budgets stay
as in release 1.5. What software and the chip see:

* ``STATUS`` bit 1 now reads 1 only while a slot is not FREE. Before, a walk
  of a wheel row also set it, so at short tick periods it read 1 with every
  slot FREE.
* A retransmit straight behind its park on the port is accepted. Before, it
  could be dropped as late and its child NACKed.
* ``ABANDONED`` counts two abandonments of one slice at one edge as two.
* A memory BIST run presents no partial packet after the one under way on
  the port; a packet that waited behind it is lost with the other parks.
* The ready and valid outputs release with the logic's reset at every
  resolution of the reset synchronizer, so a transfer in the first ready
  cycle is taken.
* ``rst_n`` during a read of ``MBIST_STATUS`` after a run gives either the
  status from before the reset or zeros.
* ``ID`` still reads 0x534E5203. Software that needs the mended ``STATUS``
  bit 1 cannot tell the releases apart by ``ID``.

What changes in release 1.5
===========================

Release 1.5 is a change in the metal layers alone on the routed top of
release 1.4. The slice and its views are those of 1.4, and the top keeps
every cell, pin and bump of 1.4. The figures below compare the top's views
of 1.4 with those of the ECO's top, both from the release rebuild of 1.5 at
commit 6e1f914.

* ``ID`` reads 0x534E5203, against 0x534E5202 in releases 1.3 and 1.4.
* ``STATUS`` bit 2, ``ERROR_SEEN``, reads 1 once an event has been counted
  by ``PARKS_DROPPED``, ``RETRANSMITS_DROPPED``, ``MALFORMED`` or
  ``ABANDONED`` since reset or the last accepted read of ``STATUS``, which
  clears it. Software that polls ``STATUS`` can read the four counters only
  when the flag is set. It should check ``ID`` first, since earlier
  releases read bit 2 as 0. The edge rules are given in "Compiegne-SNR
  recovery engine: interface", section "Error flag".
* The LEF has the same pins, shapes and layers as in 1.4 (only the order of
  its PIN entries differs), and the GDS differs from that of 1.4 on M2 to
  M4 and the vias V1 to V3 alone (the mask list among the views).
* In the top's Liberty views the setup requirement of ``ahb_haddr[6:2]``
  rises at SS by 19 to 41 ps (``ahb_haddr[2]`` from 107.7 to 149.0 ps), and
  of ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready`` and ``ahb_hsize[1]`` by
  about 5 ps, all well inside their 625 ps budgets. The hold requirement of
  ``ahb_haddr[3:2]`` rises by 28 ps at SS and 19 ps at FF. Every other arc
  moves by less than 2 ps. The mean clock arrivals of the arrival files
  move by 0.1 ps.
* The top's views are built from the ECO's database, under
  ``build/eco/snr_engine/views``, which also holds the mask list and the
  spare table after the change.

What changes in release 1.3
===========================

* ``ID`` reads 0x534E5202, against 0x534E5201 before.
* A read of an event counter (0x040 to 0x060) that the slave accepts clears
  the counter at the edge that ends its address phase, and the counter
  restarts from that edge's events. Software adds each value read to its
  own total and no longer writes the counter after reading it. A write
  still clears as before. The cases in which a read meets a write or
  an event are given in "Compiegne-SNR recovery engine: interface",
  section "Counter reads".
* Nothing else of the register map, the ports, the pins, the bumps, the
  outline, the clock tree or the port budgets changes. The slice and its
  views are those of release 1.2.
* In the top's Liberty views the AHB-Lite inputs now also reach the
  counters. At SS the largest setup requirement rises on ``ahb_haddr``
  from 126.1 to 151.8 ps, on ``ahb_hsize`` from 54.0 to 80.4 ps and on
  ``ahb_hwrite`` from 23.7 to 57.5 ps, all well inside their 625 ps
  budgets. The clock-to-output arc of ``ahb_hrdata[0]`` rises from 594.7 to
  638.0 ps, and of ``ahb_hrdata[1]`` and ``[3]`` by about 10 ps. The
  first is the ECO's placement: the new gate that holds the register's
  value sits 48 um from the output inverter that it shares a net with,
  where the old one sat beside it (record of the functional ECO). The mean
  clock arrival at the top's registers in the arrival files moves from
  454.9 to 456.2 ps at SS.
* The top's views are built from the ECO's database, under
  ``build/eco/snr_engine/views``.

Outline
=======

The four slices stand in a 2x2 array in the south part of the die, all in R0.
The top's logic and its six SRAMs fill a band along the north edge. The plan
gives a die of 277.2 x 277.7 um, which rested on the planned cell count. The
final die below is larger, because the slice's outline was derived from its
synthesized area.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die of ``snr_engine``
     - 292.752 x 292.68 um (85,683 um2)
   * - Die of ``snr_slice``
     - 134.352 x 113.4 um (15,236 um2)
   * - Channels between the slices
     - 11.952 um, in x and in y
   * - Slices to the west, east and south edges
     - 6.048 um
   * - Top's band
     - y = 244.8 to 292.68 um, 47.88 um high

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Lower-left corner (um)
     - Scan clock
     - Chains
   * - ``u_slice0``
     - north-west
     - (6.048, 131.4)
     - ``scan_clk_slice0``
     - 8 to 15
   * - ``u_slice1``
     - north-east
     - (152.352, 131.4)
     - ``scan_clk_slice1``
     - 16 to 23
   * - ``u_slice2``
     - south-west
     - (6.048, 6.048)
     - ``scan_clk_slice2``
     - 24 to 31
   * - ``u_slice3``
     - south-east
     - (152.352, 6.048)
     - ``scan_clk_slice3``
     - 32 to 39

Pins
====

The engine has 823 signal pins on the west, north and south edges, and none
on the east edge. The counts below come from the final layout's DEF.
Positions are pin centres along the edge, measured from the die's lower-left
corner. The supply enters only through the bumps on M9 (see `Bumps`_).

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 7 7 7 7 22

   * - Edge
     - Group
     - Ports
     - M3
     - M4
     - M5
     - M6
     - Position (um)
   * - West
     - Contribution in
     - ``contrib_*``
     -
     - 166
     -
     - 126
     - y = 265.5 to 285.5
   * - West
     - Partial out
     - ``partial_*``
     -
     - 163
     -
     - 122
     - y = 246.9 to 278.0
   * - North
     - Clock and reset
     - ``clk``, ``rst_n``
     - 2
     -
     -
     -
     - x = 134.3 and 135.6
   * - North
     - AHB-Lite
     - ``ahb_*``
     - 46
     -
     - 40
     -
     - x = 152.3 to 216.6
   * - North
     - NACK out
     - ``nack_*``
     - 42
     -
     - 24
     -
     - x = 222.5 to 279.7
   * - South
     - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_clk_*``
     - 49
     -
     - 37
     -
     - x = 2.0 to 290.6
   * - South
     - Test mode
     - ``test_mode``
     - 1
     -
     -
     -
     - x = 153.9
   * - South
     - TAP
     - ``jtag_*``
     - 2
     -
     - 3
     -
     - x = 154.9 to 157.2, ``jtag_tdo`` at 290.7

By edge this makes 577 pins on the west (329 on M4, 248 on M6), 154 on the
north (90 on M3, 64 on M5) and 92 on the south (52 on M3, 40 on M5). The
west pins lie within the band, because the 6 um beside the upper slice has
too few tracks for them.

Bumps
=====

The engine takes its supply from bumps over its whole area, on M9. They form
a 6 x 6 array on a 50 um pitch, VDD and VSS alternating along every row and
column, 18 of each, centred on the die. Counted from its lower-left corner,
bump (i, j) stands at x = 21.376 + 50i um and y = 21.34 + 50j um, and carries
VDD when i + j is even. Each is a 16 um square pad footprint on M9, which the
LEF gives as a supply pin. The static drop figures assume a bump on every one
of the 36 footprints.

Clocks, resets and modes
========================

The integrator provides the clocks and resets below. The engine synchronizes
the release of ``rst_n`` itself, and it may rise at any time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Requirement
   * - ``clk``
     - 800 MHz in ``func`` and ``mbist``, held low in ``shift`` and
       ``capture``
   * - ``scan_clk_top``, ``scan_clk_slice0`` to ``scan_clk_slice3``
     - 100 MHz in ``shift`` and ``capture``, at the offsets given under
       `Scan`_, held low in ``func`` and ``mbist``
   * - ``jtag_tck``
     - 25 MHz, asynchronous to ``clk``, in every mode
   * - ``rst_n``
     - Asserted asynchronously, low for at least 8 edges of ``clk``
   * - ``jtag_trst_n``
     - Low for at least one TCK period

``test_mode`` and ``scan_en`` set the mode and are held within it. Each mode
is timed with the clocks that it does not use held low, and the chip must
hold them low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``
   * - ``mbist``
     - 0
     - 0
     - ``clk``, while a run started through the TAP lasts
   * - ``shift``
     - 1
     - 1
     - the five scan clocks, staggered
   * - ``capture``
     - 1
     - 0
     - the five scan clocks, pulsed together

Port timing
===========

The engine meets the budgets below at its pins. A ready input keeps the
budget of its interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - Contribution in
     - 500 ps
     - 500 ps
   * - Partial out
     - 560 ps
     - 560 ps
   * - NACK out
     - 680 ps
     - 680 ps
   * - AHB-Lite
     - 625 ps
     - 625 ps
   * - Scan and TAP pins
     - 40% of the period
     - 40% of the period

The budgets count from the clock at the engine's registers, not at its clock
pin. Each port delay is referenced to the mean clock arrival at the top's own
registers. The chip's clock tree must therefore deliver the clock to the
logic on the other side of a port at the engine's insertion delay, given in
the next section.

In ``shift`` and ``capture`` the functional pins are timed like test pins, at
40% of the scan period against ``scan_clk_top``. ``ahb_htrans[0]`` and
``ahb_hwdata[31:24]`` are not read. The slave treats SEQ and NONSEQ alike,
and no register has a bit above 23.

Clock insertion
===============

The sign-off command gives, for each clock, the mean arrival at a level's
registers, measured from that level's clock pin. This is the arrival that the
port budgets count from. At the top each slice is a timing view without
registers, so the top's figures cover its own registers, and the slices'
scan clocks appear in the slice's run only.

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 24 34 10 10 10 12

   * - Clock
     - From
     - SS
     - TT
     - FF
     - Run
   * - ``clk``
     - the engine's pin
     - 456.6
     - 340.0
     - 275.3
     - signoff-engine-eco-2
   * - ``jtag_tck``
     - the engine's pin
     - 213.2
     - 170.0
     - 145.3
     - signoff-engine-eco-2
   * - ``scan_clk_top``
     - the engine's pin
     - 274.1
     - 212.7
     - 178.7
     - signoff-engine-eco-2
   * - ``clk``
     - the slice's ``clk`` pin
     - 235.8
     - 173.8
     - 140.2
     - signoff-slice-9
   * - ``scan_clk_slice0`` to ``scan_clk_slice3``
     - the slice's ``scan_clk`` pin
     - 227.7
     - 166.2
     - 133.3
     - signoff-slice-9

The project's flat timing check reads both levels together and gives the
insertion from the engine's pins to every register, through the slices.

.. list-table:: Insertion from the engine's pins to every register (ps), own checks, release 1.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, earliest to latest of 36,248 registers
     - 432.9 to 487.0
     - 327.0 to 360.3
     - 263.4 to 289.8
   * - ``scan_clk_top``, mean
     - 274.4
     - 213.0
     - 179.0
   * - ``scan_clk_slice0``, mean
     - 275.0
     - 203.3
     - 165.4
   * - ``scan_clk_slice1``, mean
     - 277.5
     - 205.7
     - 167.5
   * - ``scan_clk_slice2``, mean
     - 269.3
     - 193.5
     - 152.1
   * - ``scan_clk_slice3``, mean
     - 270.0
     - 194.0
     - 152.4
   * - Spread of the five scan means (at most 100)
     - 8.2
     - 19.5
     - 26.9
   * - Shift, least gap between groups at the registers (at least 1,500)
     - 1,970.8
     - 1,968.8
     - 1,965.5

Power and static drop
=====================

Full load is the bench's workload, one beat per cycle with parks and
retransmits mixed, at TT in ``func``. Idle is the bench's idle window, with
nothing parked and no traffic while the tick runs, so the slices' clock gates
stay closed.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Load
     - Power
     - Run
   * - Full load
     - 109.3 mW: the top's standard cells 7.9 mW, its six SRAMs 11.9 mW, and
       22.4 mW for each slice (8.1 mW standard cells, 14.2 mW SRAMs). Each
       SRAM is clocked only in the cycles that access it.
     - signoff-engine-eco-2, with the slices from signoff-slice-9
   * - Idle
     - Standard cells 4.01 mW, 9.9% of the 40.5 mW that the same check
       reads at full load (at most 15%). The SRAMs are not counted.
     - own checks, release 1.3

The static drop is shared between the levels. The slice may take 0.4% of the
supply from its pins, and the top 2.0% from the bumps to the slices' pins and
its own cells, which keeps the sum within 2.4% at the workload's power (3% at
1.25 times it). Shift is checked with every clock gate open, with the
activity of a shift simulation of the routed netlists with random scan data
(61.0 mW for the engine, 12.5 mW for a slice), and as a bound with every
register changing on every shift cycle (74.0 mW and 15.2 mW).

.. list-table:: Worst static drop, percent of 0.7 V
   :header-rows: 1
   :widths: 14 14 18 18 10 26

   * - Level
     - Workload
     - VDD
     - VSS
     - Share
     - Run
   * - Top
     - Full load
     - 1.13% (7.9 mV)
     - 1.64% (11.5 mV)
     - 2.0%
     - signoff-engine-eco-2
   * - Slice
     - Full load
     - 0.37% (2.6 mV)
     - 0.30% (2.1 mV)
     - 0.4%
     - signoff-slice-9
   * - Top
     - Shift
     - 0.355% (2.48 mV); bound 0.497%
     - 0.531% (3.72 mV); bound 0.551%
     - 2.0%
     - own checks, release 1.3
   * - Slice
     - Shift
     - 0.062% (0.44 mV); bound 0.103%
     - 0.067% (0.47 mV); bound 0.104%
     - 0.4%
     - own checks, release 1.3

TAP and memory BIST
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
0x15352001. It has no boundary-scan register, and it can be chained with
other TAPs through TDI and TDO. TDI and TMS are timed at 40% of the 40 ns
period (16 ns), and so is TDO, which changes on the falling edge of TCK.
Capture-IR loads 0101, and Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0010
     - 32 bits, 0x15352001
   * - MBIST_CTRL
     - 1000
     - 1 bit, the start request. Capture-DR loads the request, and Update-DR
       sets it from the shifted bit.
   * - MBIST_STATUS
     - 1001
     - 32 bits, read only. Bit 0 is done and bit 1 pass. Bits 7:2 are the
       fail bits of the top's staging FIFO 0 to 3, backoff memory and NACK
       queue, and bits 6k+13:6k+8 those of slice k's partial store 0 to 3,
       bitmap and wheel. Every bit reads 0 while done is 0.
   * - BYPASS
     - 1111 and every other code
     - 1 bit

A run tests all 30 macros with March C- on ``clk``, in ``mbist`` mode. It is
started and read as follows:

1. Select MBIST_CTRL. The request is a level, and a run starts only when it
   rises. If Capture-DR shows it set from an earlier run, shift a 0 first.
   Clearing the request never starts a run.
2. Shift a 1. The Update-DR that sets the request starts the run.
3. Select MBIST_STATUS and shift out 32 bits until done reads 1. At 25 MHz
   TCK and 800 MHz ``clk``, done reaches the TAP at the 84th rising TCK edge
   after that Update-DR. A Capture-DR at that edge still reads done as 0, and
   every later one reads done.
4. Read pass and the fail bits. They hold until the next run starts.

.. list-table:: Run time from the Update-DR that sets the request, bench run ``test=bist`` on the frozen RTL
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - ``clk`` cycles
     - TCK cycles
   * - Run starts, ``contrib_ready`` falls
     - 3
     - 0
   * - March C- starts at the top, and the slices follow
     - 4
     - 0
   * - The top's macros are done
     - 2,565
     - 80
   * - Every slice is done
     - 2,568
     - 80
   * - Done is set and ``contrib_ready`` rises
     - 2,633
     - 82
   * - Done is seen in the TCK domain
     - 2,672
     - 84

The counts are rising edges after the falling TCK edge of that Update-DR.
They were the same in the five runs of the test that start from an idle
engine, and the run with eight slots parked set done one ``clk`` cycle
earlier. The ``clk`` cycles of a run do not depend on TCK. A partial-out
packet already under way and a NACK word already presented are completed
before March C- starts, and a run that meets them takes longer by that.

During a run ``contrib_ready`` is low, an AHB transfer waits in its data
phase until the end of the run (about 2,630 cycles), and the tick stops. At
the end every slot is free and whatever was parked is lost. The counters and
configuration registers keep their values. ``rst_n`` aborts a run and leaves
done at 0, while ``jtag_trst_n`` clears the request and lets a run complete.

Scan
====

The engine has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, eight
for the top and eight inside each slice. No chain crosses from one clock
group to another. Chain lengths are those of each level's scan stitching
report, and the polarity that of the own checks, release 1.3.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers per chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 7
     - ``scan_clk_top``
     - 349 (even chains), 350 (odd chains)
     - even chains inverted, odd chains true
   * - 8 to 15
     - ``scan_clk_slice0``
     - 1,045
     - inverted
   * - 16 to 23
     - ``scan_clk_slice1``
     - 1,045
     - inverted
   * - 24 to 31
     - ``scan_clk_slice2``
     - 1,045
     - inverted
   * - 32 to 39
     - ``scan_clk_slice3``
     - 1,045
     - inverted

In shift the tester drives the five scan clocks at 100 MHz with a 50% duty
cycle, staggered so that only one group switches at a time. In capture all
five pulse together.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rising edge in shift
     - Rising edge in capture
   * - ``scan_clk_top``
     - 0 ns
     - 0 ns
   * - ``scan_clk_slice0``
     - 2 ns
     - 0 ns
   * - ``scan_clk_slice1``
     - 4 ns
     - 0 ns
   * - ``scan_clk_slice2``
     - 6 ns
     - 0 ns
   * - ``scan_clk_slice3``
     - 8 ns
     - 0 ns

A pattern is applied as follows, with ``test_mode`` at 1 and ``clk`` held low
throughout:

1. Set ``scan_en`` to 1 and shift 1,045 cycles. The top's chains are shorter,
   so their patterns start with 695 or 696 bits that only pass through.
2. Set ``scan_en`` to 0 and give all five clocks one pulse together.
3. Set ``scan_en`` to 1 and shift the response out while the next pattern
   goes in.

Each ``scan_in`` and ``scan_out`` pin is timed against the clock of its
chain's group at 40% of the 10 ns period (4 ns). ``scan_en`` is timed the
same way against ``scan_clk_top`` in capture and is held in shift. In test
mode ``rst_n`` bypasses the reset synchronizers and acts at once. It may move
only between capture pulses, and it is timed like a test pin.

Test mode is entered and left with ``rst_n`` asserted and every clock held
low:

1. Stop ``clk`` low and assert ``rst_n``.
2. Change ``test_mode`` and wait at least one ``clk`` period before any clock
   edge.
3. Entering test mode, start the scan clocks; ``rst_n`` may rise once they
   are running, between pulses. Leaving it, start ``clk`` and release
   ``rst_n`` no earlier than its eighth edge.

``test_mode`` selects each clock root's source in a combinational mux and
the reset synchronizers' bypass in another. With a clock high, or with
``rst_n`` high, a change of ``test_mode`` can pass a short pulse to the
registers' clocks or resets. With both clocks low and ``rst_n`` low, every
arm of both muxes is 0, and the change is clean. The registers hold scan
data on leaving test mode, so the functional reset of at least eight edges
follows.

The shift offsets must be kept as given. The engine balances its five scan
clock trunks to within 100 ps, and the 1.5 ns required between the groups'
edges at the registers holds only with offsets of 2 ns at the pins.

Views
=====

``make views`` builds the hand-off views of both levels from their final
layouts, the slice's under ``build/snr_slice/views`` and the top's, from
the ECO's database, under ``build/eco/snr_engine/views``, and lists every file with a short note in
``build/views.txt``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 26 28

   * - View
     - ``snr_engine``
     - ``snr_slice``
     - Note
   * - GDS
     - ``snr_engine.gds``, slices merged
     - ``snr_slice.gds``
     -
   * - Netlist
     - ``snr_engine.v``, the slices as instances of ``snr_slice``
     - ``snr_slice.v``
     -
   * - LEF
     - ``snr_engine.lef``, an abstract with the signal pins, obstructions on
       M1 to M9, and VDD and VSS on M9 with the 36 bump footprints as ports
     - ``snr_slice.lef``, obstructions on M1 to M6, supply pins on M6
     -
   * - Liberty
     - ``snr_engine.lib`` (SS, 0.63 V, 100 C), ``snr_engine_typical.lib``
       (TT, 0.7 V, 25 C), ``snr_engine_fast.lib`` (FF, 0.77 V, 0 C)
     - ``snr_slice.lib``, ``snr_slice_typical.lib``,
       ``snr_slice_fast.lib``, the same corners
     - Arcs through the SRAMs are estimates.
   * - Clock arrival
     - ``snr_engine.arrival``, ``snr_engine_typical.arrival``,
       ``snr_engine_fast.arrival``
     - ``snr_slice.arrival``, ``snr_slice_typical.arrival``,
       ``snr_slice_fast.arrival``
     - The mean clock arrival at the level's registers for each clock, in
       ps from the level's pin, one file a corner. The top balances its tree
       against the slice's. The Liberty's clock tree path attributes count
       the SRAMs' clock pins as well, which their gates clock ahead of the
       registers.
   * - SPEF
     - ``snr_engine_SS.spef``, ``snr_engine_TT.spef``,
       ``snr_engine_FF.spef``
     - ``snr_slice_SS.spef``, ``snr_slice_TT.spef``, ``snr_slice_FF.spef``
     - The three files of a level come from one extraction, because ASAP7
       has one set of extraction rules. A flat analysis reads the slice's
       for each of the four instances.
   * - SDC
     - ``snr_engine.func.sdc``, ``.mbist.sdc``, ``.shift.sdc``,
       ``.capture.sdc``
     - The same four modes
     - Written out resolved on the final layout with the clock tree
       propagated, so they need none of the project's scripts.
   * - Static drop maps
     - Full load and shift, per rail
     - The same
     - ``make drop-maps`` draws them into ``build/drop_maps``.

What is not signed off
======================

The slice is signed off: its whole run ends in SIGNOFF PASS (run
signoff-slice-19 at commit cd43a85; slice-release-6 for the release 1.6
layout). The top is not. Its whole run ends OPEN with 28 checks passed and
its DRC row open on its pending list (run signoff-engine-13), and the
release run of 1.6, where nothing may be open, failed on that row alone
(run engine-release-5).

* DRC at the top shows M4.W.3 markers (3,127 in signoff-engine-13), every
  one over an SRAM inside a slice, on the M4 of the vias that join the
  slices' SRAM M4 supply pins to their M5 straps. The top's DRC draws as
  pins only the macros placed at its own level, so the pins of the SRAMs
  inside the slice's GDS are missing there and the vias' ends stand alone.
  This is a limit of the sign-off command. The slice's own runs, which draw
  those pins, show no marker. The project's own checks stand in: every
  M4.W.3 marker lies over an SRAM inside a slice (3,127 of 3,127), and every one
  of the 7,758 supply vias over the slice's SRAMs and of the 3,736 over the
  top's lies wholly on a pin of its net (own checks after release 1.6).
* Crosstalk is bounded by the project's own estimate, which the design
  misses: under the bound the top reads -19.0 ps (SS) of setup and
  -19.1 ps (SS) / -24.1 ps (FF) of hold, flat timing -77.9 / -19.1 / -28.1 ps, and 13 / 28 nets (slice /
  top) exceed 20% of the supply by the glitch estimate, the worst at
  55.0% (a reset branch in the band). The remaining misses are port paths into the top, the
  slices' output buses into the partial arbiter, and the band's reset and
  test branches.
* The SRAMs have typical-only views. Timing through them carries a 10% derate
  each way, and their arcs in the Liberty views are estimates.
* Setup at the top keeps +63.6 ps at SS; hold keeps at least +7.3 ps in
  every mode and corner (run signoff-engine-13).
* Five mutants survive, one at the top and four in the slice, none of which
  a test of the specified behaviour can catch; the project's README lists
  them. Both levels pass their thresholds.

What must not change
====================

* The bumps, their positions and their rails. The drop is signed off with
  exactly these sources.
* Routing over the engine. Signals use M1 to M7 and power uses M8 and M9 over
  the whole area, and the abstract blocks all nine layers.
* The shift offsets and the order of the five scan clocks.
* The scan port mapping, and ``test_mode`` and ``scan_en`` as given for each
  mode.
* The minimum reset lengths.
* The port budgets, which the chip's logic must meet at the engine's pins,
  with the clock at the engine's insertion delay.
* The ``MERGE_LANES`` parameter of ``snr_slice``, which the netlist and views
  are built for.
