=================================
First whole sign-off of the slice
=================================

The sign-off command ran whole on the slice (``signoff run
signoff/snr_slice.toml -j 4``) at commit 76524f4, on the layout of run
routed-1, in 25 minutes. Its verdict was SIGNOFF FAIL: 23 checks passed and
five failed. The excerpt is in `signoff/snr_slice-1.txt <signoff/snr_slice-1.txt>`_.

Passed: lock, placement, size, structure, grid, design, LVS (metal and vias
traced to the cells' pins, since the kit has no LVS deck), equivalence with
the synthesized netlist, the RTL check, crossings, power, routing, macros,
bench, parasitics, corners, coverage, DRC, gate-level simulation of all
twelve runs from random starts and from all ones, exceptions, constrained,
clocks and SDC. Setup slack was +51.3 ps; power at the workload 35.4 mW.

.. list-table:: What failed
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ir
     - 1.24% on VDD, 1.19% on VSS, at most 0.4%
     - The slice's M5 and M6 straps are too sparse around the bitmap and
       wheel, which draw through the grid from the M6 pins.
   * - slack
     - hold in capture -57.5 ps at SS on two SE pins
     - ``scan_en`` reaches two scan-enable pins of a merge lane too early;
       the flow repaired hold in function mode only.
   * - electrical
     - ``scan_en`` has no port buffer
     - Case analysis holds ``scan_en`` in function, and port buffering skips
       a constant input.
   * - mutants
     - 23 of 30 caught, 85% needed
     - The slice's own draw hits cut retransmits to slots that no test cuts,
       the test-mode clock and reset selects, which no run raises, the
       walker's tick backlog while a walk is in progress, and the wheel's
       BIST sequencer.
   * - record
     - no row in runs/signoff.csv
     - The figures are recorded once the slice closes.

The gate-level simulation closes the gate-level parts of R2 (a start from
all ones) and R6 for the slice.
