===========================================
Top closure: clocks, test modes and slews
===========================================

The top was rebuilt four times on the slices of the slice closure record
(``make snr_engine-route THREADS=8``), and each routed database was checked
with ``signoff run signoff/snr_engine.toml --only slack,electrical,routing``.
The starting point was the routed top of the first routing record:

.. code-block:: text

    fail setup/func/SS: -0.03142 ns, u_slice2/out_data[39] to u_partial_arbiter.output_word[39]; 3 endpoints
    fail output_setup/shift/SS: -0.51007 ns, rst_n to contrib_ready; 5 endpoints
    fail hold/shift/SS: -0.15516 ns, scan_in[16] to u_slice1/scan_in[0]; 32 endpoints
    fail slew/func/SS: 157 pins over; worst rebuffer526/A 0.592 ns (at most 0.32)

Causes and changes
------------------

Fabric clock. The tree builder balances the slices by the late clock tree
path of their views, so the top's registers behind the test clock mux came
out after the slices' registers. At the slow corner, with the mean of early
and late arrivals and each slice's mean inner latency from its view, the lag
was 55 to 60 ps on average (the extremes, with derates, spread by about
200 ps). After the tree the top now cuts the buffers in front of the mux back
by that lag (``level_after_tree``). The first attempt read no lag at all,
because the mean arrival is empty until the tree is marked as built. The
second and third runs cut 36.7 and 34.7 ps, leaving 2.0 and -7.2 ps.

Test modes. Repair timed function only. The stages after the tree now read
``flow/snr_engine.repair.sdc``: clk and the five scan clocks as exclusive
groups, the scan clocks aligned as in capture, test_mode and scan_en free.
The reset's test bound was wrong for the outputs: ``set_max_delay 4000``
from rst_n minus the 4 ns output delay left 0 ns for the combinational
bypass to contrib_ready, partial_valid, nack_valid, ahb_hresp and
ahb_hreadyout. The paths to the outputs now get 6 ns, which is the 4 ns of a
test input plus the 2 ns that the tester leaves from pin to pin.

Scan clocks. With the test modes timed, capture showed what the unbalanced
trunks cost: scan_clk_top reached the top's registers after 480 ps at the
slow corner and a slice's clock reached its pin after 21 ps, so slice-to-top
capture paths missed hold by up to 132 ps. The first run padded them with
3,253 hold cells (9.9% of the cell area), and detailed routing left 1,313
violations in the crowded band. Each slice's trunk now gets buffers at its
south pin until its registers come within half a buffer of the top's
(``level_scan_trunks``): 3 or 4 for the upper slices and 8 or 9 for the
lower ones.

Slice chains. With the trunks balanced, the slices' registers see their scan
clock about 440 ps after the port, and the chains' inputs still counted from
the port's edge, because the mean arrival cannot see registers inside a
macro. Hold then asked for about 450 ps of padding on each chain input, which
the function-mode setup of the same pins did not leave (run 2). The slice
chains in ``constraints/snr_engine.test.sdc`` and the repair constraints now
count from the slice's scan clock pin (runs 3 and 4).

Slews. 156 of the 159 slew violations were on nets driven by the lower
slices, whose outputs cross the upper slice on M7 with no row on the way.
The slice's output ports got BUFx12f buffers (run 2), which left 108 pins
over at SS, on nets of 350 to 410 um. Run 3 also gave every net over 150 um
a buffer before routing (``repair_design -max_wire_length 150``). The band's
side of each cut net kept the M5 to M7 layers of the lower slices' nets, and
detailed routing ended at 34,034 violations, 109,000 of them M6 shorts in its
sixth pass. Run 4 is run 3 without the length limit, on the third slice
rebuild.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - routed-1
     - run 1
     - run 2
     - run 3
     - run 4
   * - Hold cells (share of cell area)
     - n/a
     - 3,253 (9.9%)
     - 1,947 (6.2%)
     - 1,716 (5.4%)
     - 1,694 (5.3%)
   * - Global-route overflow
     - 0
     - 67
     - 40
     - 72
     - 54
   * - Router violations
     - 0
     - 1,313
     - 0
     - 34,034
     - 0
   * - Sign-off setup, func SS
     - -31.4 ps
     - not run
     - -4.5 ps (scan_in[19] to u_slice1)
     - not run
     - +49.1 ps (worst of every mode)
   * - Sign-off output setup, shift SS
     - -510 ps
     - not run
     - passes
     - not run
     - passes
   * - Sign-off hold, shift and capture
     - -155 ps, 33 endpoints
     - not run
     - -61.3 ps, 16 endpoints
     - not run
     - +4.5 ps (worst of every mode)
   * - Slew pins over at SS
     - 157
     - not run
     - 108
     - not run
     - 105
   * - Top registers behind the slices' (clk, SS, means)
     - 55 ps (77 to the lower slices)
     - not cut
     - not measured
     - not measured
     - 44 ps (66 to the lower slices)

The clock figures of run 4 come from the flow's extracted parasitics at the
slow corner: the top's registers average 516.1 ps, the slices' clock pins
223.6 to 258.6 ps (upper) and 182.4 to 208.9 ps (lower, early to late), and
the slices' view puts 253.5 ps inside. The scan groups of run 4, measured the
same way with each slice's 234.9 ps of inner latency, are not yet within
100 ps at the slow corner: the top's registers take scan_clk_top at 360.7 ps,
the upper slices' registers at about 426 ps and the lower ones at about
482 ps. At the fast corner they lie within about 50 ps (222.6 ps against
234 to 270 ps). The trunks were sized on placement estimates, which put the
top at 447 ps, so the trunk step must move behind routing or be sized on
extracted wires.

Sign-off lines of run 2::

    fail setup/func/SS: -0.004454 ns (at least 0), scan_in[19] to u_slice1/scan_in[3]; 2 of 7530 endpoints miss
    fail hold/capture/SS: -0.061281 ns (at least 0), scan_in[36] to u_slice3/scan_in[4]; 16 of 10398 endpoints miss
    fail slew/func/SS: 108 pins over; worst _16581_/A1 0.4883 ns (at most 0.32)
    PASS  routing      6 of 6 items passed

Sign-off lines of run 4::

    PASS  slack        84 of 84 items passed
    PASS  routing      6 of 6 items passed
    fail slew/func/SS: 105 pins over; worst _16451_/A2 0.5798 ns (at most 0.32), _16833_/A2 0.5773 ns (at most 0.32)
    figures: setup_slack_ns=0.049081 hold_slack_ns=0.004511

The remaining slews are again on the lower slices' long nets into the band.
They need a buffer between the slice's pin and the band that keeps its
layers on the band's side, or a wider rule on the M7 crossing.

Not checked in these runs: the clocks check of the top (skew and the scan
offsets at the registers), drop, DRC and LVS, and flat timing across the
hierarchy, so the skew through the hierarchy rests on the flow's own figures
above. Sign-off of run 4 used the views of the third slice rebuild, which
itself was not signed off again.
