=====================================
Slice closure: SRAM grid and scan_en
=====================================

The slice was rebuilt from synthesis to its views (``make snr_slice-route
views THREADS=8``) with three changes to the flow. The sign-off checks were
run with ``--only``: ``grid,ir`` into ``build/signoff-ir-slice`` and
``slack,electrical,routing,clocks`` into ``build/signoff-slice-closure``.

Static drop
-----------

The routed slice dropped 1.24% on VDD and 1.19% on VSS against its 0.4%
share, worst at the bitmap. The drop of the standard cells alone was small
(0.18 mV on average), so the fault lay in the way into the SRAMs. Their supply
pins are M4 rows along the macro, and the core's M5 straps, one pair every
5.4 um, crossed the 8.4 um bitmap once a rail: 23 vias carried its 8.5 mA.
We gave the SRAM grid its own M5 straps, 0.216 um wide at a 1.08 um pitch,
joined to the M4 pins below and to the M6 pins above. The grid's halo went
from 2 to 1 um, because at 2 um one rail below the bitmap lost its vias up
(PDN-0257).

Narrower or sparser straps were tried on the grid stage alone, with the
macros' powers from the failing run:

.. list-table::
   :header-rows: 1

   * - SRAM straps on M5
     - VDD drop
     - VSS drop
   * - none (core straps only)
     - 1.24%
     - 1.19%
   * - 0.12 um, 2.16 um pitch
     - 0.50%
     - 0.47%
   * - 0.12 um, 1.08 um pitch
     - 0.30%
     - 0.31%
   * - 0.216 um, 2.16 um pitch
     - 0.31%
     - 0.27%
   * - 0.216 um, 1.08 um pitch (taken)
     - 0.16%
     - 0.20%

Sign-off on the routed slice with every cell::

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD: 0.29386 % (at most 0.4), 2.06 mV at clkbuf_leaf_66__08747_ (111.618, 39.69)
    drop/VSS: 0.28114 % (at most 0.4), 1.97 mV at clkbuf_leaf_66__08747_ (111.618, 39.96)

The worst point is now among the cells. This figure is from the first
rebuild; the second one changed only the output buffers, not the grid, and
its drop was not measured again.

Scan enable
-----------

``buffer_ports`` leaves out ports under case analysis, and function holds
``scan_en`` at 0, so the port drove two SE pins directly and failed the
port-buffer check. Those two pins also missed hold in capture by 58 ps,
because the flow timed only function, where scan_en is constant. The repair
stage now puts a kept BUFx4 on the port, and ``repair_design`` builds the tree
behind it. The stages after the clock tree read ``flow/snr_slice.repair.sdc``,
which defines clk and scan_clk as exclusive clocks and leaves test_mode and
scan_en free, so shift and capture paths get their hold repaired with those of
function.

Output drivers
--------------

At the top, 156 of its 159 slew violations were on nets driven by the lower
slices' outputs, which cross the upper slice on M7 with no row on the way.
The slice's output ports now get BUFx12f buffers, kept through the repairs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - Setup WNS, sign-off SS
     - +75.8 ps
     - +76.0 ps
   * - Hold in capture, sign-off SS
     - -57.7 ps (2 SE pins)
     - +26.7 ps
   * - Worst hold, every mode and corner
     - -57.7 ps
     - +10.5 ps (capture, FF)
   * - Port buffers
     - scan_en without one
     - passes
   * - Flow setup / hold WNS at final, slow
     - n/a
     - +68.7 / +27.6 ps
   * - Hold buffers
     - n/a
     - 1,351 cells, 1.9% of cell area
   * - Router violations
     - 0
     - 0

Sign-off lines of the rebuilt slice::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  routing      6 of 6 items passed

The clocks check of the second rebuild failed on two register clock pins::

    fail slew/func/TT: 62.025 ps (at most 60), u_walker.current_row[2]$_DFFE_PP_/CLK; 2 of 8362 pins over

The tree's leaves had aimed at 37.5 ps at the slow corner (44.8 ps at the
worst register before routing). A third rebuild aims them at 28 ps
(``clock_leaf_slew``), which gave 28.4 ps at the worst register and added
about 20 ps of insertion (267.7 to 283.2 ps). Its flow figures are setup
+37.6 ps and hold +32.8 ps (slow) and +9.8 ps (fast), with no router
violation. Sign-off was not run again on it: its slack, electrical, clocks,
grid and drop checks are still to be repeated, and the drop was not measured
on the second or third rebuild.
