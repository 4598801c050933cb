==================================================
Compiegne-SNR recovery engine: integration notes
==================================================

The engine is delivered as one hard block, ``snr_engine``, with four copies of
the hardened slice ``snr_slice`` inside. The planned outline is 277.2 x 277.7
um, and the LEF gives the final one. Its pins lie on the west, north and south
edges, and the east edge has none. What the ports do is specified in
"Compiegne-SNR recovery engine: interface", and the floorplan and clocking in
"Compiegne-SNR recovery engine: plan".

Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - View
     - ``snr_engine``
     - ``snr_slice``
     - Note
   * - GDS
     - Merged, slices included
     - Own
     -
   * - LEF
     - Abstract with pins, obstructions on every layer and the bump
       footprints as supply pins on M9
     - Abstract, supply pins on M6
     -
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - The same corners
     - The SRAM arcs rest on typical-only views and are estimates.
   * - Netlist
     - Verilog, with the slices as instances of ``snr_slice``
     - Verilog
     -
   * - SPEF
     - One per corner
     - One per corner
     - A flat run reads the slice's for each of the four instances.
   * - SDC
     - ``func``, ``mbist``, ``shift``, ``capture``
     - The same four modes
     -
   * - Static drop maps
     - Full-load function and shift with the clock gates open
     - The same two
     -

Clocks and resets
=================

The integrator provides the clocks and resets below. The engine synchronizes
the release of ``rst_n`` itself, and it may rise at any time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Requirement
   * - ``clk``
     - 800 MHz in ``func`` and ``mbist``
   * - ``scan_clk_top``, ``scan_clk_slice0`` to ``scan_clk_slice3``
     - 100 MHz in ``shift`` and ``capture``. In shift the rising edges come
       at 0, 2, 4, 6 and 8 ns in that order, and in capture all five pulse
       together.
   * - ``jtag_tck``
     - 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - Asserted asynchronously, low for at least 8 edges of ``clk``
   * - ``jtag_trst_n``
     - Low for at least one TCK period
   * - ``test_mode``
     - 0 in ``func`` and ``mbist``, 1 in ``shift`` and ``capture``, held
       within a mode
   * - ``scan_en``
     - 1 in shift, 0 in every other mode

Every functional port is registered inside the engine, and the engine meets
the budgets below at its pins. A ready input keeps the budget of its
interface.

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

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
0x15352001. It has no boundary-scan register, and it can be chained with other
TAPs through TDI and TDO. Its instructions start and read memory BIST, as the
interface's section "Memory BIST and the TAP" describes. TDI and TMS are timed
at 40% of the 40 ns period (16 ns), and so is TDO, which changes on the
falling edge of TCK.

Scan
====

The engine has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0
to 7 run on ``scan_clk_top``, and chains 8k+8 to 8k+15 run on
``scan_clk_slice<k>``. Each scan port is timed against the clock of its
chain's group, with an input and output delay of 40% of the 10 ns period (4
ns). ``scan_en`` is timed the same way in capture and held in shift.

The shift offsets must be kept as given. The engine balances its five scan
clock trunks to within 100 ps, and the 1.5 ns required between the groups'
edges at the registers holds only with offsets of 2 ns at the pins.

Bumps
=====

The engine takes its supply from bumps over its whole area, on M9. They form a
6 x 6 array on a 50 um pitch, VDD and VSS alternating along every row and
column, 18 of each, centred on the 292.752 x 292.68 um die. Counted from its
lower-left corner, bump (i, j) stands at x = 21.376 + 50i um and
y = 21.34 + 50j um, and carries VDD when i + j is even. Each is a 16 um square pad footprint on M9, which the LEF
gives as a supply pin. The static drop limits assume a bump on every one of
the 36 footprints.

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
* The port budgets, which the chip's logic must meet at the engine's pins.
* The ``MERGE_LANES`` parameter of ``snr_slice``, which the netlist and views
  are built for.
