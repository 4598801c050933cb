==================================
First synthesis and the lane count
==================================

The slice was synthesized at the slow corner with both values of
``MERGE_LANES`` at commit 0a8f8d4 (``make count-lanes``), with clock gating
and scan-ready flip-flops, and the top with the slice as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - ``MERGE_LANES``
     - Cells
     - Registers
     - Area (um2, with macros)
   * - snr_slice
     - 8
     - 31,925
     - 8,648
     - 8,273
   * - snr_slice
     - 4
     - 28,367
     - 8,362
     - 7,866
   * - snr_engine (own cells)
     - n/a
     - 12,742
     - 2,910
     - 1,749 without macros

Four lanes come nearer the planned 26,000 cells, so ``MERGE_LANES`` is 4.
The slice is still 9% above the plan and the top 6% above its 12,000, so the
plan's sizes were corrected to the counts above. Most of the slice's
registers are the eight-beat ingress (about 2,300), the slot table (about
2,300) and the lane pipeline; nothing was cut or padded.

An earlier synthesis of the same RTL gave 39,782 cells at eight lanes: the
test clock mux was an inferred multiplexer, and synthesis inferred no clock
gate behind it, so every enable stayed a multiplexer. With the mux built of
kit cells (an inverter and an AO22), 1,264 clock gates were inferred in the
slice, which took about 8,000 cells out.
