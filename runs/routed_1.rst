============================
First routing of both levels
============================

Both levels were taken from detailed placement through the clock tree,
post-tree repair at the slow and fast corners, global and detailed routing,
fill, the final netlist and SPEF, and the GDS merge, with the scripts of
commit 016ff90 on the RTL of commit 0a8f8d4.

The first global route of the top overflowed by about 7,300 tracks. Three
causes showed in the congestion report and in the nets of its hot spots:
about 1,000 repair buffers of the lower slices' buses sat in the west gap and
the channels, the 42 um tall NACK queue blocked M1 to M4 across the band's
east-west buses, and every slice net was held to M6 and M7, leaving the band
only M6 for east-west traffic. Rows were taken out of the channels, the NACK
path moved to the east end under its pins, only the lower slices' nets were
held to M5 to M7, and M4 and M6 got a smaller global-route adjustment. Global
routing then had no overflow. Detailed routing left 419 to 649 M4 shorts at
the FIFO register files' pin edges until the FIFO macros got 16 um channels
and an x offset of 0.120 um past the 0.144 um track grid, after which the
top routed with no violation.

Figures from the flow's own reports (extracted parasitics, 5% derates, 10%
on the SRAMs):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Route violations
     - Hold buffers (share of cell area)
   * - snr_slice
     - SS
     - +46.0
     - +31.8
     - 0
     - 2,755 cells, 3.8%
   * - snr_slice
     - FF
     - +269.2
     - +11.1
     -
     -
   * - snr_engine
     - SS
     - +21.5
     - +28.5
     - 0
     - 2,602 cells, 6.6% of the top's own cells
   * - snr_engine
     - FF
     - +291.0
     - +6.0
     -
     -

The sign-off command's checks (``--only``) on these databases disagreed with
the flow in places, and these are the open items that followed:

* Slice: placement, grid, routing and clocks passed. Static drop was 1.24%
  on VDD and 1.19% on VSS against the slice's 0.4% share, worst at the
  bitmap. Capture-mode hold missed by 58 ps on two scan-enable pins, and the
  ``scan_en`` port had no buffer, because case analysis holds it in function
  and port buffering skips it.
* Top: placement and routing passed. Function setup missed by 31 ps on three
  endpoints from ``u_slice2/out_data`` to the partial-out register (the flow
  read +21.5 ps). In shift and capture, ``rst_n`` to ``contrib_ready`` missed
  output setup by up to 510 ps and ``scan_in`` to the slices' scan inputs
  missed hold by up to 155 ps, because the flow repairs function only. 157
  pins broke the slew limit on long band and M7 wires.
* The top's registers are clocked about 185 ps after the slices' registers at
  the slow corner, against the 100 ps allowed through the hierarchy. The scan
  clocks have no balanced trunks yet. DRC and LVS were not run.
