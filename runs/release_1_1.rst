===========
Release 1.1
===========

Release 1.1 is commit 6341e2b. It was built once from a fresh clone with an
empty ``build/``, as a new user would build it::

    make signoff

which took both levels to GDS with the ECO stage and the views, ran the
whole sign-off of the slice (signoff-slice-7) and of the top
(signoff-engine-5) with ``--record``, the project's own checks on the final
layouts with their failing cases, the DRC marker check, the cell counts and
the drop maps. The final layouts are those of the last scratch build of the
fourth closure (final DEF hashes: slice fe9d176d, top 99bbdb1b).

Verdicts
--------

Neither level is signed off in release 1.1.

The slice's whole run ends in SIGNOFF OPEN, with 27 checks passed and only
its goals open: the two area targets of release 1.1, which stand in the
pending list::

    OPEN  goals        3 of 5 items passed
          fail cell_area_um2: 5630.4 (at most 5600) [open: ...]
          fail placed_cells: 32370 (at most 32000) [open: ...]

The top's whole run ends in SIGNOFF FAIL, with 26 checks passed. Its DRC
row (M4.W.3, 2,651 markers, a limit of the sign-off command) is open as in
1.0, and so is the levels check, which follows the slice's verdict. The one
failure is the power target of release 1.1, which was not in the pending
list at the time of the run and has been added to it since::

    FAIL  goals        6 of 7 items passed
          fail power_mw: 181.21 (at most 178)

``signoff run --release`` was not run on either level. With the slice's
goals and the top's DRC row open, both would end in FAIL, since nothing may
be open there.

Before and after
----------------

The 1.0 column comes from its release run (signoff-slice-6,
signoff-engine-4 and the own checks of that run).

====================================  ==================  ==================
figure                                release 1.0         release 1.1
====================================  ==================  ==================
slice, placed cells                   33,631              32,370
slice, cell area (um2)                5,789.9             5,630.4
slice, hold buffers                   1,945, 2.69%        1,083, 1.29%
slice, setup at SS (ps)               +71.7               +53.3
slice, hold, worst (ps)               +7.0 (FF)           +7.4 (FF)
slice, power at TT (mW)               35.55               35.47
slice, static drop                    0.30%               0.32%
slice, SLVT share                     5.3%                4.4%
slice, wire length (um)               not recorded        252,019
top, synthesized cells                12,221              12,729
top, placed cells                     24,599              19,594
top, cell area (um2)                  3,074.6             2,531.4
top, slew repair buffers              4,712               218
top, hold buffers                     3,183, 8.76%        1,741, 4.74%
top, setup at SS (ps)                 +29.6               +62.1
top, hold, worst (ps)                 +7.1 (FF)           +11.4
top, static drop                      1.84%               1.85%
top, SLVT share                       5.1%                3.8%
top, wire length (um)                 not recorded        518,125
engine, power at TT (mW)              182.7               181.2
engine, placed cells                  159,123             149,074
idle standard-cell power              9.8%                9.7%
flat timing, port setup at SS (ps)    +28.9               +62.4
flat timing, hold (ps)                +8.4 (FF)           +7.4 (FF)
fabric skew, SS / TT / FF (ps)        48.7 / 50.2 / 56.0  84.3 / 92.3 / 95.3
====================================  ==================  ==================

Placed cells by kind in release 1.1 (``make cell-kinds``; count and area in um2)::

    snr_slice: synthesized 28174 (5249.37), tie 6 (0.26), repair_setup 1668 (114.77), port_input 327 (21.21), port_output 344 (50.16), scan_enable 1 (0.10), repair_fanout 426 (38.10), repair_slew 18 (1.60), clock_tree 323 (82.45), hold 1083 (72.40)
    snr_engine: synthesized 12249 (1940.54), tie 273 (11.94), repair_setup 3658 (290.48), crossing 342 (38.39), port_input 378 (27.10), port_output 425 (30.98), scan_enable 1 (0.10), repair_fanout 131 (12.23), repair_slew 218 (26.99), clock_tree 148 (28.17), clock_trunk 19 (1.57), hold 1741 (119.99), clock_delay 11 (2.89)


Power
-----

The top's standard cells fell from 9.2 to 8.1 mW and each slice's from 8.4
to 8.3 mW. The SRAMs' power, as their views and ``power.macro_mw`` state
it, is 140.1 mW of the engine's 181.2 (27.2 mW in each slice, 31.3 mW in
the top) and does not move with the layout. The 178 mW target would take
3.2 mW more, 8% of all the standard cells' power at both levels, and no
lever of the fourth closure comes near that. The target stays in the
pending list with this figure.

Weaknesses
----------

The fabric skew through the hierarchy, which flat timing reads from the
engine's ``clk`` pin to all 36,248 registers, rose from 56 to 95 ps at FF,
against a limit of 100. The slice's clock tree now reaches its registers
about 20 ps sooner (mean 236.5 ps at SS, from 256.5). We have not traced
the rest of the change. No check fails, but 5 ps is all that is left at FF.

Hold in the slice is +7.4 ps at FF in sign-off and in flat timing alike,
0.4 ps over its goal.
