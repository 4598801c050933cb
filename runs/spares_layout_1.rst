=====================================
First layouts with spare cells (1.4)
=====================================

Release 1.4 lays both levels out again from the RTL, which now holds the
counters' read clear of release 1.3, with spare clusters inserted after
global placement (plan, section "Spare cells"). These are the first layouts
of that flow, made in the working tree between commits 1eb7fec and the
commit of this record.

Slice
-----

The slice takes 27 clusters, 405 spares and 54 tie cells (53.5 um2, 0.95%
of its other cells), and routes clean with no overflow. The spare check
passes on its final DEF (every cell within 21.2 um of a whole cluster), and
the chain check finds 8,360 scan cells on 8 chains of 1,045 with the 54
spare flip-flops apart.

Its first whole sign-off run, signoff-slice-10 (commit 4303c2d, spare
flip-flops clocked from the register tree), passed 28 checks and failed
the goals on cell area alone: 5,669.4 um2 against 5,653.5, that is
5,615.9 um2 of logic against the 5,600 of release 1.1, with setup +43.1 ps
and hold +9.0 ps. Against the slice of release 1.3 the logic had 245 more
hold buffers (+15.9 um2), 24 more clock tree buffers (+7.1 um2) and
+15.7 um2 of resized synthesized cells, less 19.1 um2 of setup repair.

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 5669.4 (at most 5653.5)
   SIGNOFF FAIL snr_slice (not signed off): 28 passed; failed: goals

Three changes followed, each measured on the rebuilt slice by its cell
area (the sign-off figure, taps, fill and SRAMs left out):

.. list-table::
   :header-rows: 1

   * - Change
     - Cell area (um2)
     - Flow setup SS (ps)
   * - signoff-slice-10 layout
     - 5,669.4
     - +38.7
   * - spare clocks tied low, quiet spacing on clocks and test nets
     - 5,668.6
     - +61.3
   * - and downsizing with 35 ps kept, on the global routes
     - 5,659.2
     - +65.2
   * - and after the tree as well, 30 ps kept
     - 5,657.3
     - +52.4
   * - and after the placement repair as well (not kept)
     - 5,666.9
     - +53.1

Tying the spare clocks took the 24 tree buffers back, but the hold and
setup repairs move by 10 um2 from one layout to the next, which is as much
as the change itself. Downsizing recovered 11 um2. The slice of 297bb4d then ran its whole
sign-off as signoff-slice-11, which passed 26 checks and failed three:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.44229 % (at most 0.4), 3.1 mV at clkbuf_3_4_0__08747_ (90.18, 87.75)
   FAIL  goals        2 of 5 items passed
           fail cell_area_um2: 5657.3 (at most 5653.5)
           fail placed_cells: 32600 (at most 32459)
           fail hold_slack_ns: 0.005065 (at least 0.007)
   FAIL  record       28 of 29 items passed
           fail wire_length_um: 2.5928e+05, recorded as 2.5398e+05

It is worse than signoff-slice-10: hold at FF fell from +9.0 to +5.1 ps,
the slice holds 157 more cells (32,600 against 32,443), the worst VDD drop
(0.44% against the slice's 0.4% share) sits at a buffer of the clock tree's
third level, ``clkbuf_3_4_0__08747_``, and the wire is 2% longer than the
recorded figure. Which of the three changes caused which loss was not
separated.
Neither slice is signed off.

signoff-slice-12 then dropped the downsizing and kept the tied spare
clocks and the quiet spacing. It ends OPEN with the same items on the
pending list: cell area 5,668.6 um2, 32,604 cells, hold +4.5 ps, the wire
2% over the record, and the VDD drop 0.443% at the same clock buffer. So
the hold and the drop move with the quiet spacing on the clock nets or with
the tied spare clocks, not with the downsizing; the two are to be tried
apart. Setup is +72.9 ps.

Top
---

The top did not route. Every layout of the top made with the slice of 1.4
or with spares at the top stalled in detailed routing with 2,500 to 4,600
violations that did not fall after the third iteration, each stopped by
hand. The layout from the same RTL with neither, made at commit cbdfb11,
routed clean after one iteration.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top spares
     - Slice views
     - Global route overflow
     - Detailed route violations by iteration
   * - no spares (cbdfb11)
     - none
     - release 1.3
     - 172
     - 13,595, 0
   * - first
     - 33 clusters, plain greedy cover
     - 1.4
     - 370
     - 42,801, 11,857, 3,614, 3,241, 3,203, 3,195 (stopped)
   * - second
     - 34 clusters, clear of the trial route's overflow, held after
       legalization
     - 1.4
     - 122
     - 34,970, 9,522, 4,637, 4,603, 4,601 (stopped)
   * - no top spares
     - none
     - 1.4
     - 102
     - 37,966, 9,443, 3,487, 3,427, 3,400, 3,396 (stopped)
   * - old slice views
     - 35 clusters, as the second
     - release 1.3
     - 208
     - 40,341, 9,755, 2,666, 2,509, 2,509 (stopped)
   * - M7 reserve 0.35 instead of 0.2
     - 38 clusters, as the second
     - 1.4
     - 59
     - 34,835, 8,023, 2,290, 2,244 (stopped)

The first layout put two clusters at the mouth of the staging FIFO's east
channel (79.5, 259.5 and 88.5, 247.5 um), where its global route
overflowed 93 and 65 tracks in two 10 um squares against 39 and 28 without
spares. The planner now keeps cluster centres 9 um from every gcell that a
trial global route of the placed design overflows. That took the top's
overflow to 122, but detailed routing stalled all the same.

The violations that stay are M7 shorts over the upper slices. In the last
layout 2,469 of 2,502 were M7 shorts, on about 11 tracks, each shared by two
of the lower slices' bus nets (``u_slice2`` ``in_data``, ``out_data``,
``in_epoch``, ``cfg_initial_delay``) for the whole height of the upper slice,
224 markers a pair at every gcell from y = 131.3 to 244 um. Global routing
reported no overflow there, and M7 is 21% used, so these columns hold more
nets than the detailed router finds tracks for beside the M7 straps, which
global routing does not see. The same buses were the first cause of the M7
stalls of release 1.0 (flow settings of the top, crossing buffers). Two
layouts with no spares at the top, one with the slice of 1.4 and one with
that of 1.3, bracket the cause: either change alone is enough to stall the
router, so the top's M7 over the upper slices has no margin, and the
spares are only one of the changes that expose it.

A further layout reserved 35% of M7 in global routing instead of 20%, on
the reasoning that the M7 straps take more tracks from the detailed router
than the global router allows for. Global routing then spread the buses (59
tracks of overflow), and detailed routing kept its count at 2,244, so the
cause is not the global router's M7 capacity. Nor is it the repair buffers
on the buses: every layout holds 623 to 625 rebuffers driving the lower
slices' pins and 4 crossing buffers.

The counts printed during the iterations overstate what is left. Three
iterations on the second layout, stopped there, left 35 violations in the
router's final report, not 3,634: 14 M6 shorts with the upper slice's own
M6 at its bottom and top edges (y = 132.2 and 244.0 um), 16 M7 shorts and 5
V6 spacings. Each is a lower slice's net that changes M7 track by an M6
jog just inside the upper slice's outline, because a neighbour holds its
track over the whole crossing. An M6 keep-out of 0.6 um around each slice,
to push those jogs into the channel, left 48 after three iterations, the
jogs now against the keep-out, and was dropped.

The top is therefore routed with the stage's full iteration count, which
the layouts above never reached.

Top, full route
---------------

At commit 297bb4d (spare clocks tied, quiet spacing on the clock and test
nets) the top planned 36 clusters and global routing left 246 tracks of
overflow. Detailed routing held about 4,060 violations in its count for six
iterations, as before, then fell to 101 at the seventh, hovered near 450
for a dozen iterations, and reached 0 at the 21st. Its last check found no
violation, and the stage took 13 minutes. The flow's timing then reads
setup +55.5 ps at SS and hold +11.1 ps at FF. So the earlier layouts were
stopped too soon, on a count that overstates what is left; they may well
have routed too. The top's whole sign-off run of this layout is
signoff-engine-7.
