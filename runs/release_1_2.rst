===========
Release 1.2
===========

Release 1.2 is commit 1987080. It was built once from a fresh clone with an
empty ``build/``, as a new user would build it, with more cores than the
defaults::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_JOBS_TOP=4

which took both levels to GDS with the ECO stage and the views, ran the
whole sign-off of the slice (signoff-slice-8) and of the top
(signoff-engine-6) with ``--record``, the project's own checks on the final
layouts with their failing cases, the DRC marker check, the cell counts and
the drop maps. The final layouts are those of the last scratch build of the
fifth closure (final DEF hashes: slice c2150421, top dd175d3c). Then
``signoff run --release`` ran on each level, one after the other
(slice-release-2, engine-release-2).

Verdicts
--------

The slice is signed off. Its whole run ends in SIGNOFF PASS with 28 checks
passed and every goal met, the two area targets of release 1.1 among them.
``signoff run --release`` on it (slice-release-2) ends in SIGNOFF PASS with
29 checks passed, the recorded figures compared among them.

The top is not. Its whole run ends in SIGNOFF OPEN, with 28 checks passed
and its DRC row open (M4.W.3, 3,223 markers, a limit of the sign-off
command, open since release 1.0). Its goals, the engine's power target of
release 1.1 among them, all pass::

    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 3223 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed

``signoff run --release`` on the top (engine-release-2), where nothing may
be open, ends in SIGNOFF FAIL with 29 checks passed and drc failed on that
row, as it must while the row stands; the record check compared the figures
of the whole run and passed::

    FAIL  drc          3 of 4 items passed
          fail rule/M4.W.3: 3223 of ... [open: tool: ...]
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       29 of 29 items passed

Before and after
----------------

The 1.1 column comes from its release run (signoff-slice-7,
signoff-engine-5 and the own checks of that run).

====================================  ==================  ==================
figure                                release 1.1         release 1.2
====================================  ==================  ==================
slice, synthesized cells              28,367              28,460
slice, placed cells                   32,370              31,834
slice, cell area (um2)                5,630.4             5,593.8
slice, hold buffers                   1,083, 1.29%        470, 0.55%
slice, hold buffers at SRAM inputs    490                 0
slice, setup at SS (ps)               +53.3               +62.4
slice, hold, worst (ps)               +7.4 (FF)           +8.1 (FF)
slice, power at TT (mW)               35.47               22.36
slice, SRAM power (mW)                27.2                14.2
slice, static drop                    0.32%               0.37%
slice, SLVT share                     4.4%                4.6%
slice, wire length (um)               252,019             253,977
top, synthesized cells                12,729              12,273
top, placed cells                     19,594              19,030
top, cell area (um2)                  2,531.4             2,495.3
top, hold buffers                     1,741, 4.74%        1,890, 5.53%
top, setup at SS (ps)                 +62.1               +36.3
top, hold, worst (ps)                 +11.4               +10.1 (FF)
top, standard cells' power (mW)       8.1                 7.9
top, SRAM power (mW)                  31.3                11.9
top, static drop                      1.85%               1.64%
top, SLVT share                       3.8%                1.0%
top, wire length (um)                 518,125             529,860
engine, power at TT (mW)              181.2               109.3
engine, placed cells                  149,074             146,366
idle standard-cell power              9.7%                9.9%
flat timing, port setup at SS (ps)    +62.4               +33.0
flat timing, hold (ps)                +7.4 (FF)           +8.1 (FF)
fabric skew, SS / TT / FF (ps)        84.3 / 92.3 / 95.3  53.7 / 33.6 / 26.6
====================================  ==================  ==================

Placed cells by kind in release 1.2 (``make cell-kinds``; count and area in um2)::

    snr_slice: synthesized 27839 (5210.35), tie 6 (0.26), repair_setup 2048 (161.08), port_input 327 (21.88), port_output 344 (50.16), scan_enable 1 (0.10), repair_fanout 477 (40.78), repair_slew 15 (1.60), clock_tree 307 (76.89), hold 470 (30.69)
    snr_engine: synthesized 11823 (1920.32), tie 273 (11.94), repair_setup 3339 (258.68), crossing 339 (30.05), port_input 377 (27.51), port_output 425 (31.00), scan_enable 1 (0.10), repair_fanout 165 (16.69), repair_slew 222 (24.76), clock_tree 171 (35.23), clock_trunk 3 (0.41), hold 1890 (138.04), clock_delay 2 (0.52)

Power
-----

The engine's power at full load fell from 181.2 to 109.3 mW. The SRAMs'
clock pins are now clocked only in cycles that access them: the four
partial-store SRAMs of a slice drew 2.32 to 2.35 mW each from their views
in 1.1 and 1.16 to 1.19 mW in 1.2, the bitmap and wheel register files
4.43 mW each and 0.36 and 0.20 mW (sign-off's power report by instance,
leakage included). The 1.5 mW that the limits add to every SRAM stands as
before (45 mW for the engine's 30). The top's backoff SRAM, read for every
NACK request and by the scrub in idle port cycles, is clocked nearly
always (2.28 mW). Each slice's standard cells draw 8.1 mW and the top's
7.9 mW, about as in 1.1.

Weaknesses
----------

Setup at the top fell from +62.1 to +36.3 ps at SS, and its hold-buffer
share rose from 4.74% to 5.53%, with 403 hold buffers behind
``contrib_data`` where 1.1 had 119. Both meet their goals; the record of
the fifth closure gives the layouts behind them. The port budgets count
from the mean clock arrival at the top's registers. ``report_arrival`` on
the final databases, with their extracted parasitics, puts the input
stage's 290 ``main_word`` registers 7.9 ps (SS) and 7.4 ps (FF) after that
mean, against 3.2 and 3.8 ps in 1.1: each ``contrib_data`` path needs about
4 ps more hold padding. The top's mean arrival itself rose from 427.5 to
454.7 ps at SS, as its tree now meets the slices' registers. The setup loss
was not traced.

The top's clock arrival file of the release (``snr_engine.arrival`` and
its typical and fast twins) listed the four slice scan clocks at 0.0 ps,
since a slice's timing model counts as a register. Nothing reads the
top's file; the slice's, which the top's flow reads, is right. A later
commit leaves such clocks out, and the file then holds ``clk``,
``scan_clk_top`` and ``tck`` alone.

The slice's cell area is 6.2 um2 under its target. Two layouts of the same
settings that differ upstream move it by about 30 um2 (record of the
fourth closure), so a later change anywhere in the slice can take it over
again.
