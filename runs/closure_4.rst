=========================================
Fourth closure: area and power recovery
=========================================

Release 1.0 placed 33,631 cells in the slice and 24,599 in the top, and
half of the top's were repair cells. This record covers the scratch layouts
that decided what went into release 1.1. Each was built from RTL to the
final stage in a working copy of its own (``make snr_slice-route`` or
``make snr_engine-route``, four or eight threads). Slack below is the
flow's own reading of the final stage, on OpenROAD's extraction; cells and
areas come from ``make cell-kinds`` and leave out taps, fillers and macros.
The release run at the end of this record is the one that counts.

Causes
------

The top's 4,712 slew buffers were not slew repair. The router's repair log
shows where they came from::

    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-9972] Found 5271 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 4408 buffers in 4245 nets.

Its repair buffers nets that run into or over hardened blocks against
crosstalk, which no sign-off limit asks for. 4,511 of these buffers stood
in the band, a BUFx2 on a net of 27 um and one load (median), and 1,038 of
them behind slice outputs. With that buffering off (``layout_policies`` in
the tools' hooks), the top's slew repair fell to about 200 cells and its
cell area from 3,075 to 2,632 um2, and setup improved, because the
buffers had sat on the band's paths.

The slice's hold buffers were mostly on the scan chains. Tracing each hold
buffer to its first driver and its end pin on the 1.0 slice gave 928 hold
cells behind a scan flop's QN and 671 SI pins at their end. Of the chains'
8,315 steps, 6,497 joined registers on different clock nets and 666 of
those took hold buffers; the 1,818 steps within one clock net took none.
The chains are stitched by place before the clock tree is built, and the
1,210 clock gates of up to six bits each give many clock nets.

The top's hold cells sat mostly on the input stage's port paths (about 300
endpoints of ``contrib_data`` into ``skid_word`` and ``main_word``, 5 to
15 ps short each before repair), on capture paths from the slices into the
arbiters, and on the slices' scan inputs (up to 86 ps short).

Levers tried
------------

Slice, in the order tried; each row adds to the one above it unless it says
otherwise:

=====================================  ======  =========  =======  =====  ============
change                                 cells   area um2   hold     setup  kept
=====================================  ======  =========  =======  =====  ============
release 1.0                            33,631  5,789.9    1,945    +71.7  
crosstalk buffering off                34,046  5,830.9    2,671    +38.8  yes
scan chains reordered by clock net     33,003  5,757.7    1,685    +47.7  yes
setup repair spends slack on area      33,297  5,771.8    1,686    +36.7  no
outputs BUFx6f in place of BUFx12f     33,073  5,721.4    1,765    +68.0  yes
area recovery at global route          33,073  5,721.4    1,765    +68.0  no change
hold repair with the HB cells          32,344  5,635.1    1,045    +36.0  yes
hold repair keeps 30 ps of setup       32,370  5,630.4    1,083    +46.5  yes
repairs price area higher (0.5)        32,622  5,652.8    1,028    +68.6  no
outputs BUFx4f                         32,568  5,660.1      977    +54.2  no
fanout limit 48 in place of 24         32,210  5,652.9    1,041    +50.4  no
clock gates of up to 12 bits           27,750 synthesized, 7,717.6 um2 with macros; routing left 333 violations         no
clock gates of up to 8 bits            routing left 372 violations                                                      no
=====================================  ======  =========  =======  =====  ============

The reorder cut the steps between clock nets from 6,658 to 1,756 and the
SI hold buffers from 668 to 167. The kit's HB cells give up to twice a
BUFx2's delay for their area at the fast corner, and took the slice's hold
area from 143 to 70 um2. Three rows changed the count or the area by less
than two layouts of the same settings differ: a small change upstream
moves the whole placement, and these counts move by about 300 cells and
30 um2 between such draws. Setup repair with spare slack given to area,
the higher price of area and the fanout limit each raised setup repair's
area by more than they saved. The area recovery of ``repair_timing
-recover_power`` at global route changed nothing, since that repair already
sizes every cell for slack and area before detailed routing.

Larger clock gates are the one lever left in the slice: the synthesized
logic with its scan flops is 5,249 um2 of the 5,630, and the 1,210 ICGx1
gates 317 um2. Up to 12 bits a gate, synthesis gave 677 gates, 617 fewer
cells and 148 um2 less. Detailed routing converged to 137 violations, and
the timing repair on the routes left 333, M4 shorts and spacing against the
supply rails; with 8 bits, 372. We did not follow this up for release 1.1.

Top, on the slices of the row above it:

========================================  ======  =========  ============  ======
change                                    cells   area um2   hold share    setup
========================================  ======  =========  ============  ======
release 1.0                               24,599  3,074.6    8.76%         +30.7
crosstalk buffering off                   20,197  2,631.8    9.05%         +55.4
scan chains reordered by clock net        18,914  2,523.7    6.50%         +20.5
HB cells for hold, slices with BUFx6f     19,218  2,518.9    5.82%         +8.8
hold repair keeps 30 ps of setup          19,096  2,500.6    4.33%         -14.9
port nets to slice pins kept as placed    19,123  2,500.8    4.43%         +116.6
south strip buffers back in the band      19,594  2,531.4    4.74%         +58.7
========================================  ======  =========  ============  ======

The fifth row's worst path ran from ``scan_in[16]`` to the upper right
slice's scan input. That pin lies on the slice's south edge, 125 um above
the south strip, with no row between; hold repair put a BUFx2 at the pin,
the legalizer moved it 116 um up into the band, and it drove the net back
down (247 ps on one stage). The nets from the strip's port buffers to slice
pins are now left out of the repairs, so that hold cells stand at the
ports.

Sign-off's electrical check on the sixth row (``--only
slack,electrical,clocks``) failed at two pins: setup repair had put buffers
for a lower slice's input pins, which lie in the channel under the upper
slices, into the south strip, the nearest row, and the nets ran 243 um
down the west gap and 115 um back up (341 ps of slew at ``rebuffer3168/A``,
against 320). Such buffers now go back beside their drivers in the band,
after each repair. Placed at the band's edge right above their loads, 64
of them packed the rows above the lower slices' buses, and detailed routing
stalled at about 2,850 M7 shorts over the upper left slice; that run was
stopped. The ECO also lifts to M6 and M7 every net within 300 ps of slew,
since sign-off read one at 320.5 ps that the flow had just under the limit.

What stays open
---------------

The slice misses its two area targets of release 1.1, by 1.2% in placed
cells and 0.5% in cell area, with the figures of the release run. Both
stand in the pending list with their causes. What limits them is the
synthesized logic and its clock gates, not the repairs, whose share of the
cell area fell from 564 to 381 um2.
