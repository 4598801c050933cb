=====================================
Second crosstalk bound (release 1.4)
=====================================

``make crosstalk CHECK_STAGE=final`` on the layouts of signoff-slice-13
and signoff-engine-8 (commit 1064ce3): both levels of 1.4 with their spares,
the quiet spacing on every clock net and on the reset, test and BIST trees,
and the slice's downsizing. The method is that of the plan's section
"Crosstalk" and of the record of the first crosstalk bound.

Delay bound
-----------

Worst slack in ps at SS (setup, hold) and FF (hold), with the coupling as
extracted (F=1) and under the bound. Mbist equals func, and capture equals
shift in every row but the capture setup, which is far from its limit.

=========  ======  ========  ========  =======  =======  =======  =======
scope      mode    setup     setup     hold SS  hold SS  hold FF  hold FF
                   F=1       bound     F=1      bound    F=1      bound
=========  ======  ========  ========  =======  =======  =======  =======
slice      func    +57.9     -7.3      +25.0    +5.1     +8.2     -4.3
slice      shift   +3101.0   +2945.1   +25.0    +4.5     +8.2     -3.9
top        func    +57.0     -97.3     +39.1    -37.9    +13.3    -30.5
top        shift   +764.5    +519.0    +39.1    -26.7    +7.4     -27.6
flat       func    +57.7     -135.0    +25.0    -37.6    +8.2     -32.6
flat       shift   +765.7    +406.3    +25.0    -26.4    +8.2     -29.6
=========  ======  ========  ========  =======  =======  =======  =======

Against the first bound (layouts of 297bb4d, the same readings), flat
setup rose from -298.7 to -135.0 ps and flat hold from -103.0 to -37.6 ps;
the slice's setup under the bound is -7.3 ps (-22.4 with the downsizing of
297bb4d, +1.2 without), and its hold at FF -4.3 ps (-16 to -23 before).
26 of the 48 sessions' readings miss 0 ps, so the bound stays missed and
its pending row stays, with these figures.

Where the bound binds:

* Setup, flat and top: the lower slices' outputs into the top's partial
  arbiter (``u_slice3/u_drain.out_data[6]`` to
  ``u_partial_arbiter.skid_word[6]``, -135.0 ps) and the top's dispatch
  into the lower slices' ``input_beat`` registers (-114.7 ps). These are
  the buses that run over the upper slices on M7.
* Hold, flat and top: the input stage's port paths from ``contrib_data``
  into ``main_word`` and ``skid_word`` (-37.6 ps at SS), where removing the
  coupling speeds the data more than the clock.
* Slice: setup on ``u_walker.expiry_slot[5]`` into the wheel's write clock
  gate (-7.3 ps), the path that downsizing made longest; hold at FF on
  ``scan_in[7]`` and on ``in_data`` ports (-4.3 to -1.0 ps).

Exposure
--------

Top nets with a run beside one neighbour for a slice's whole height
(113.4 um) over the upper slices: 520 (739 on the first bound's top), 88
of them with such a neighbour on both sides (161). No clock, reset, scan
enable or test mode net has such a run.

Glitch
------

Nets over 20% of the supply by the estimate: slice 14 at SS and 13 at TT
(7 on the first bound's layout), top 30 at SS and 29 at TT (25). The worst
are the top's MBIST nets into the slices (69.0% of the supply) and its
reset branches (63.7%), and in the slice an MBIST net (38.3%), a reset
branch (36.6%) and clock gate outputs (33.8%). The quiet spacing does not
reach the top's BIST nets into the slices, as the first bound found.

Not done
--------

No fix of these misses was laid out beyond what the first bound's record
lists: spacing or shields for the buses over the upper slices, and the
quiet rule on the top's BIST and reset branches, remain to be tried. The
judges' failing cases stay in CI's case step (``crosstalk-cases``).
