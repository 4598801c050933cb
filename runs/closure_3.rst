====================================================
Third closure: routed parasitics and the top's cells
====================================================

This record covers commit c742c83 and the layouts built from it with
``make snr_slice-gds views snr_engine-gds THREADS=8`` (about four minutes a
level). Timing was judged with ``signoff run ... --only slack`` (runs
``s3-slice-slack`` and ``s3-top-slack``); the whole runs of these layouts
are recorded with the release.

Hold at the top
---------------

The top's last whole run (``signoff-engine-2``) read +0.6 ps of hold in
capture at FF, and eight arbiter endpoints had been padded from a list
written out of an earlier run, because the flow's own timing read them 5 to
15 ps better than sign-off. We took the worst path, from slice 0 into
``u_nack_arbiter.held_slot[2]``, through both timers side by side on the
same database, with the capture SDC and the slice's fast view at FF:

=====================================  ==================  ==================
reading                                flow's extraction   sign-off's SPEF
=====================================  ==================  ==================
repair SDC, slow and fast loaded       +30.7 ps            not run
capture SDC, FF alone                  +31.8 ps            +0.5 ps
=====================================  ==================  ==================

So the SDC, the views and the corners agreed, and the parasitics did not.
All of the difference sat on one net, ``scan_clk_top`` from the trunk buffer
at the south pin to the clock mux, 3.3 kohm of wire in both SPEFs::

    flow:      144.3 ps slew, 48.1 ps wire delay at load_slew15773/A
    sign-off:  219.7 ps slew, 72.6 ps wire delay at load_slew15773/A

The router's own extraction spreads the net's 36 fF evenly along 68
segments and keeps no coupling. OpenROAD's extraction, which sign-off runs,
puts 42 fF at the far end of the long segment, 16 fF of it coupling to two
neighbours. None of the router's extraction options (``-exact``,
``-pairs``, ``-coupling_threshold``, ``-cc_model``) moved that net. The ECO
and final stages now write a DEF of the session and extract it with
OpenROAD (``flow/extract.tcl``), with the kit's via resistances, which the
technology LEF leaves out. On that SPEF the path read +0.49 ps in the flow,
and the ECO's own hold repair (margin 7 ps) now pads what sign-off would
find short, so the list and its script are gone.

============================  =============  ==============  ==============
figure                        flow, final    sign-off slack  before (eng-2)
============================  =============  ==============  ==============
top setup, SS                 +30.7 ps       +29.6 ps        +57.7 ps
top hold, worst               +7.1 ps (FF)   +7.1 ps (FF)    +0.6 ps
slice setup, SS               +71.7 ps       +71.7 ps        +71.7 ps
slice hold, worst             +8.4 ps (FF)   +7.0 ps (FF)    +7.0 ps
============================  =============  ==============  ==============

Every mode and corner now keeps at least +7.0 ps of hold at both levels
(top: capture and shift +7.1 at FF, function +12.7; slice: function +7.0,
shift and capture +8.2). Setup at the top fell from +57.7 to +29.6 ps,
because both timers now price the long nets over the slices alike; its
worst paths run from ``nack_ready`` and the AHB inputs, whose budgets take
680 and 625 ps of the period. The top's hold buffers rose from 2,625 to
3,183, 8.76% of its cell area (under 10%).

The top's cells
---------------

The top has 12,221 cells after synthesis (sign-off's size check, run
``s3-top-size``) and 24,599 placed (taps not counted). ``make cell-kinds`` sorts the placed cells of the final database
by the name that each flow step gives its cells, and traces each repair
buffer back to the cell that drives its tree:

=======================  =======  ============================================
kind                     cells    cause
=======================  =======  ============================================
synthesized logic        12,029   the netlist less the buffers that the
                                  repair after the tree took out (521)
slew repair              4,712    4,408 from the repair on global routes, in
                                  4,245 nets. The top's nets run over the
                                  slices (macros fill 62,528 of the core's
                                  84,418 um2), and the repair buffered the
                                  5,271 nets into or over blocks for sharper
                                  edges. Trees behind logic 2,704, slice
                                  outputs 1,038, registers 632, ports 338
hold buffers             3,183    1,983 after the tree (805 endpoints), about
                                  1,150 on global routes, the rest in the
                                  ECO. Trees behind ports 1,050 (port budgets
                                  of 0 ps hold, and the slices' scan inputs,
                                  about 100 ps each), logic 1,833
setup repair             2,758    2,499 rebuffers and 259 rebuilt gates, most
                                  from the repair after placement on the
                                  paths between the band and the slices
port buffers             800      one on each switching port (375 in, 425 out)
crossing buffers         337      lower slices' nets of 175 um or more
tie cells                273      one next to each pin, mostly the write
                                  masks of the four register files
length and fanout        342      long nets and wide broadcasts
clock tree and trunks    164      136 tree, 15 scan trunk, 13 slice clock
                                  delay buffers
=======================  =======  ============================================

We looked for cells that serve no path at global route, where the repair
puts them in, by rerunning that stage's repair on the database after the
tree with other settings (scratch runs, not committed):

=====================================  ============  ================
repair on global routes                slew buffers  setup after (ps)
=====================================  ============  ================
as built, slew margin 10%              4,709         +21.9
``-spare_tight_limits``                3,821         -0.1
``-keep_port_buffers 0``               4,709         +21.9
=====================================  ============  ================

The 888 buffers that the second row saves are paid for with the whole
setup margin, so none was taken out. No group above serves no path, and
the count stands.

Across the engine, 4 x 33,631 + 24,599 = 159,123 cells are placed and 4 x
28,361 + 12,221 = 125,665 synthesized, against the 116,000 placed cells of
the plan. The plan counted the logic and a share for the tree; the repairs
add 16% to the slice and 49% to the top, where the nets to and from the
band run 150 to 250 um over the slices.

DRC over more of the die
------------------------

Sign-off's DRC draws a sample of windows of 10 um: 36 of the slice's 168
and 180 of the top's 900. We ran ``--only drc`` at each level with two
other seeds (runs ``drc-slice-seed11``, ``drc-slice-seed12``,
``drc-top-seed21``, ``drc-top-seed22``) on these layouts, which the release
run rebuilt bit for bit (final DEF hashes 3a782ac4 and 0636cfcd).

==================  ==============  ==================  =====================
run                 judged markers  stock markers       stock rules
==================  ==============  ==================  =====================
drc-slice-seed11    0               14,942              13
drc-slice-seed12    0               15,448              11
drc-top-seed21      5,197 M4.W.3    179,025             17
drc-top-seed22      7,666 M4.W.3    176,123             17
==================  ==============  ==================  =====================

The stock rules are those that the kit's own blocks break too, which
sign-off does not judge; the largest at the top are the via enclosure rules
V7.M8.AUX.2 (about 95,000) and V5.M6.AUX.2 (about 26,700). No judged rule
other than M4.W.3 has a marker in any of the four runs. The marker check
(``make check-drc-markers``) places the slices' SRAM footprints in the top
and finds every M4.W.3 marker over one of them::

    PASS all 5197 M4.W.3 markers lie over the slices' SRAMs   (seed 21)
    PASS all 7666 M4.W.3 markers lie over the slices' SRAMs   (seed 22)

Most lie over the partial stores (for seed 22, 2,079 in slice 2 and 1,609
in slice 3 among them), the rest over the bitmaps and one wheel. The
pending row keeps its reason, and the SRAM via check and this marker check
stand in for it.
