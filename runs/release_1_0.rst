===========
Release 1.0
===========

Release 1.0 is commit cda53af. It was built once from a fresh clone with an
empty ``build/``::

    make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_JOBS_TOP=4

which took both levels to GDS with the ECO stage and the views, ran the
whole sign-off of the slice (signoff-slice-6) and of the top
(signoff-engine-4) with ``--record``, the project's own checks on the
final layouts with their failing cases, the DRC marker check, the cell
counts and the drop maps. The layouts came out bit for bit as in the build
that the third closure judged, except for the three nets of the last ECO
change (final DEF hashes: slice 3a782ac4, top 8c39dfed).

First attempt
-------------

The first release run, at commit 1947334, passed the slice and failed the
top on one check::

    FAIL  electrical   13 of 25 items passed
          fail slew/func/SS: 3 pins over; worst rebuffer3319/A 0.3481 ns (at most 0.32)

Three nets of about 245 um run down the west gap from the band to the south
strip, where no row lies between for a buffer. The ECO now routes the nets
that its repair leaves over the slew limit again on M6 and M7 (commit
cda53af); the flow's final report and sign-off's electrical check then
show no pin over the limit (run s3-top-eco). A buffer halfway was tried
first, and legalization put it back into the band.

Sign-off
--------

================  =====================  ==========================================
level             run                    verdict
================  =====================  ==========================================
slice             signoff-slice-6        SIGNOFF PASS, 28 checks
top               signoff-engine-4       SIGNOFF OPEN, 28 checks passed, drc open
                                         on its pending row
slice, release    slice-release-1        SIGNOFF PASS, 29 checks, the recorded
                                         figures compared
top, release      engine-release-1       SIGNOFF FAIL, 29 checks passed, drc
                                         failed on its pending row
================  =====================  ==========================================

The slice's ``--release`` run was made on the clone of the first attempt,
whose slice is the same as that of release 1.0 (same RTL, bench and
layout, final DEF 3a782ac4), while the top's ran on the release clone.
A release run passes only with nothing open, so the top cannot pass it
while its M4.W.3 row stands. The excerpts of both whole runs are in
``signoff/snr_slice-6.txt`` and ``signoff/snr_engine-4.txt``, and their
figures in ``signoff.csv``::

    SIGNOFF PASS snr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 1761 s
          fail rule/M4.W.3: 3127 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN snr_engine (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ================  ====================
figure                     slice             top
=========================  ================  ====================
setup, SS                  +71.7 ps          +29.6 ps
hold, worst                +7.0 ps (FF)      +7.1 ps (FF)
power, TT                  35.6 mW           182.7 mW (engine)
static drop                0.30%             1.84% (12.9 mV)
synthesized cells          28,361            12,221
placed cells               33,631            24,599
die                        15,236 um2        85,683 um2
coverage, lines/branches   (at the top)      99.5% / 96.5%
mutants                    26 of 30, 20/20   29 of 30, 20/20
=========================  ================  ====================

Own checks
----------

``make checks`` passed 14 of 14 on the release layouts (excerpt in
``own_checks.txt``), and every failing case failed as it must::

    checks: 14 passed, 0 failed
    flat timing: 102 of 102 checks pass
    PASS all 3127 M4.W.3 markers lie over the slices' SRAMs
    drop_shift_case: failed its bad cases as expected, 7 FAIL lines
    bist_netlist_case: failed its bad case as expected
    drc_markers_case: failed its bad case as expected, 3 FAIL lines

=====================================  =============================================
check                                  result
=====================================  =============================================
scan shift, routed netlists            all 8 slice and 40 engine chains shift
memory BIST through the TAP, netlists  5 runs, all 30 macros pass; injected fault seen
flat timing, four modes, SS TT FF      setup +28.9 ps (port), hold +8.4 ps
fabric skew                            48.7 / 50.2 / 56.0 ps at SS / TT / FF
scan insertion spread                  22.6 / 22.9 / 33.1 ps
shift offsets                          at least 1,957.8 ps
idle standard-cell power               9.8% of full load
static drop in shift, simulated        slice 0.070% / 0.068%, top 0.388% / 0.534%
static drop in shift, bound            slice 0.107% / 0.125%, top 0.547% / 0.557%
hold-buffer area                       slice 2.69%, top 8.76%
SLVT share                             slice 5.3%, top 5.1%
SRAM vias on their pins                7,758 of 7,758 and 3,736 of 3,736
=====================================  =============================================

The drop maps of both levels and rails are in ``drop_maps/``: at full
load from the sign-off runs' drop data (top VDD 12.60 mV at slice 1, VSS
12.89 mV at slice 0), and in shift from the own check's simulated source.

Views
-----

``make views`` wrote 26 files, listed with their sizes in
``build/views.txt``:

=======================================  ===========  ======================================================================================
file                                     bytes        note
=======================================  ===========  ======================================================================================
snr_slice/views/snr_slice.gds             56,952,844  layout (GDS), SRAMs as black boxes
snr_slice/views/snr_slice.v               10,659,951  netlist (Verilog)
snr_slice/views/snr_slice.lef                107,707  abstract, M1 to M6 blocked, supply pins on M6
snr_slice/views/snr_slice.lib              3,504,065  timing model SS (0.63 V, 100 C), estimate: SRAM arcs typical-only
snr_slice/views/snr_slice_typical.lib      3,506,518  timing model TT (0.7 V, 25 C), estimate: SRAM arcs typical-only
snr_slice/views/snr_slice_fast.lib         3,546,488  timing model FF (0.77 V, 0 C), estimate: SRAM arcs typical-only
snr_slice/views/snr_slice_SS.spef         62,500,541  parasitics SS, the three corners' files come from one extraction
snr_slice/views/snr_slice_TT.spef         62,500,541  parasitics TT, the three corners' files come from one extraction
snr_slice/views/snr_slice_FF.spef         62,500,541  parasitics FF, the three corners' files come from one extraction
snr_slice/views/snr_slice.func.sdc           303,634  constraints of func, written out on the final layout with the clock tree propagated
snr_slice/views/snr_slice.mbist.sdc          303,634  constraints of mbist, written out on the final layout with the clock tree propagated
snr_slice/views/snr_slice.shift.sdc          311,026  constraints of shift, written out on the final layout with the clock tree propagated
snr_slice/views/snr_slice.capture.sdc        311,309  constraints of capture, written out on the final layout with the clock tree propagated
snr_engine/views/snr_engine.gds          117,683,498  layout (GDS), slices merged, SRAMs as black boxes
snr_engine/views/snr_engine.v             14,010,739  netlist (Verilog), 4 slices as instances of snr_slice
snr_engine/views/snr_engine.lef              141,248  abstract, M1 to M9 blocked, supply pins on M9, 36 bump footprints as supply ports
snr_engine/views/snr_engine.lib            4,048,075  timing model SS (0.63 V, 100 C), estimate: SRAM arcs typical-only
snr_engine/views/snr_engine_typical.lib    3,973,670  timing model TT (0.7 V, 25 C), estimate: SRAM arcs typical-only
snr_engine/views/snr_engine_fast.lib       3,950,649  timing model FF (0.77 V, 0 C), estimate: SRAM arcs typical-only
snr_engine/views/snr_engine_SS.spef       54,995,985  parasitics SS, the three corners' files come from one extraction
snr_engine/views/snr_engine_TT.spef       54,995,985  parasitics TT, the three corners' files come from one extraction
snr_engine/views/snr_engine_FF.spef       54,995,985  parasitics FF, the three corners' files come from one extraction
snr_engine/views/snr_engine.func.sdc         378,107  constraints of func, written out on the final layout with the clock tree propagated
snr_engine/views/snr_engine.mbist.sdc        378,107  constraints of mbist, written out on the final layout with the clock tree propagated
snr_engine/views/snr_engine.shift.sdc        409,866  constraints of shift, written out on the final layout with the clock tree propagated
snr_engine/views/snr_engine.capture.sdc      409,681  constraints of capture, written out on the final layout with the clock tree propagated
=======================================  ===========  ======================================================================================

Time
----

``make signoff`` took 88 minutes 53 seconds on 15 cores (8 layout
threads, sign-off with 5 jobs for the slice and 4 for the top): about 5
minutes of layout and views, 22 for the slice's whole run, 32 for the
top's, and 30 for the own checks, their cases, the cell counts and the
drop maps, which shared the machine with the top's release run. The top's release run took about 26 minutes and the slice's
about 23. CI, ``make ci`` from a fresh clone with an empty HOME, passed 6
of 6 steps in 8 minutes 30 seconds at commit 1947334; the later commits
change the ECO stage, which CI does not reach, and documents.
