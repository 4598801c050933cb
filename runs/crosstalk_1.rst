=====================================
First crosstalk bound (release 1.4)
=====================================

The bound, the glitch estimate and the exposure table (plan, section
"Crosstalk") ran on the best layouts that release 1.4 has so far: the slice
of 1.4 with its spares (the layout of signoff-slice-10), and the top laid
out from the RTL of 1.4 without spares at commit cbdfb11, which is the
last top of 1.4 that routed (record of the first layouts with spare cells).
The top-alone sessions read the slice's timing views of 1.4, against which
that top was not repaired, so its hold at FF with the coupling as extracted
reads -9.2 ps in shift; that figure belongs to the mismatch, not to the
bound. Commands: ``make crosstalk`` with the top's database, parasitics
and netlist pointed at that layout (``CROSSTALK_*_snr_engine``).

Delay bound
-----------

Worst slack in ps, with the coupling as extracted (F=1) and under the
bound, doubled on late paths and removed on early ones. Mbist equals func
and capture equals shift in every row but the top's capture setup, so
those rows are left out.

.. list-table::
   :header-rows: 1

   * - Scope
     - Mode
     - Setup SS, F=1
     - Setup SS, bound
     - Hold SS, F=1
     - Hold SS, bound
     - Hold FF, F=1
     - Hold FF, bound
   * - slice
     - func
     - +42.8
     - -7.9
     - +26.4
     - -1.6
     - +9.0
     - -14.4
   * - slice
     - shift
     - +3182.2
     - +3041.3
     - +26.4
     - -10.3
     - +9.0
     - -18.0
   * - top
     - func
     - +76.6
     - -185.1
     - +21.8
     - -85.0
     - +6.3
     - -51.2
   * - top
     - shift
     - +702.6
     - +361.4
     - +40.5
     - -138.7
     - -9.2
     - -111.1
   * - flat
     - func
     - +43.1
     - -317.7
     - +21.5
     - -84.1
     - +6.3
     - -51.5
   * - flat
     - shift
     - +704.9
     - +220.2
     - +26.4
     - -137.8
     - -3.5
     - -111.4

The bound is missed everywhere but in setup in the test modes. In the
slice the misses are on port paths, ``cfg_initial_delay[0]`` to the wheel's
write address (-7.9 ps) and ``in_data[214]`` to ``input_beat[214]`` for
hold (-14.4 ps at FF), where the coupling moves the slice's clock tree
against the port's budget. At the top and flat the worst setup paths are
the lower slices' buses crossing the upper slices on M7, and the worst hold
paths lie on the clock trees, whose branches to the capture registers
gain up to 139 ps under the bound with nothing to cancel it. With one
factor for late and early timing, as first written, the same layouts of
release 1.3 read -130.7 ps flat setup and -10.3 ps top hold at worst: most
of the miss now comes from the clock trees, which have no wider spacing
or shield. Fixing it at its cause means shielded or double-spaced clock
trunks and branches at both levels and wider spacing for the buses over
the upper slices. Neither is in the layouts yet.

Exposure
--------

On that top, 711 of 21,075 nets run beside another signal on the next
track for at least a slice's height (113.4 um), 155 of them with
neighbours on both sides. Among the quiet nets, 1 reset net and 3 scan
enable nets have such a run, and no clock net does. The same measure on
the top of release 1.3 gives 665 and 131 (the figures of release 1.2, 706
and 143, were first written from the table of that release, which gives
706 and 146).

Glitch
------

Nets over 20% of the supply, of the reset, test, MBIST and clock nets that
each level's parasitics hold (2,172 in the slice, 702 at the top):

.. list-table::
   :header-rows: 1

   * - Level
     - SS (limit 126 mV)
     - TT (140 mV)
     - FF (154 mV)
     - Worst at SS
   * - slice
     - 44
     - 41
     - 38
     - ``net2398`` (BIST, held by HB1xp67) 387 mV, 61%
   * - top
     - 76
     - 75
     - 75
     - ``net15`` (scan enable) 444 mV, 70%

The peaks are set by charge sharing in almost every row. These nets run a
long way beside busy neighbours, with 40% to 70% of their capacitance as
coupling, and the Devgan bound through their holding resistance is larger
still. Six clock nets of the slice and eight of the top are among them
(``scan_clk_top_trunk9009`` 259 mV, 41%, at the top). The estimate takes
every neighbour switching together at its fastest edge and no timing
window, so it is a bound and not a prediction.

Quiet nets, first attempt at the cause
--------------------------------------

Every clock net and the trees of the resets, scan enable, test mode and
the BIST start and status then got twice the minimum spacing on every
layer before global routing (618 nets of those trees in the slice, besides
the clocks). The slice was laid out again with it in a scratch build of the
commit that adds the rule, and routed clean in five iterations (5,988
violations at the first, 0 at the sixth), with the flow's setup at SS
+56.9 ps. Bound and glitch on that slice, against the slice above:

.. list-table::
   :header-rows: 1

   * - Slice, worst in ps or nets over 20%
     - Without the rule
     - With the rule
   * - Setup SS, bound (func)
     - -7.9
     - +7.1
   * - Hold SS, bound (func / shift)
     - -1.6 / -10.3
     - +5.7 / +3.1
   * - Hold FF, bound (func / shift)
     - -14.4 / -18.0
     - -10.1 / -11.2
   * - Glitch, nets over 20% at SS / TT / FF
     - 44 / 41 / 38
     - 11 / 11 / 10
   * - Glitch, worst at SS
     - 387 mV (61%)
     - 320 mV (51%), the same BIST net

Setup and hold at SS now meet the bound in the slice. Hold at FF still
misses on the input ports (``in_data[214]`` to ``input_beat[214]`` at
-10.1 ps), whose hold is repaired with the coupling as extracted, so the
next step is the hold repair reading the bound's early parasitics. The
worst glitch net is held by a hold buffer (HB1xp67), which the quiet rule
cannot strengthen. The top with the rule has not been laid out, since the
top does not route yet (record of the first layouts with spare cells).

Layouts of commit 297bb4d
-------------------------

The rule went into the flow with two other changes: the spare flip-flops'
clocks tied low and, in the slice alone, downsizing with 30 ps of setup
kept (record of the first layouts with spare cells). ``make crosstalk``
then ran on the slice of signoff-slice-11 and on the first top of 1.4 that
routed with its spares (top-route-1), both with the quiet spacing.

.. list-table::
   :header-rows: 1

   * - Scope, worst in ps
     - Setup SS, F=1
     - Setup SS, bound
     - Hold SS, bound
     - Hold FF, bound
   * - slice
     - +52.4
     - -22.4
     - -19.3 (shift)
     - -17.0 (shift)
   * - top
     - +65.7
     - -129.9
     - -102.2 (func)
     - -64.0 (shift)
   * - flat
     - +52.4
     - -298.7
     - -103.0 (func)
     - -64.0 (shift)

Glitch: 7 slice nets and 25 top nets over 20% of the supply at SS (44 and
76 before), the slice's worst still the BIST net behind a hold buffer (260
mV, 41%), the top's worst now BIST nets into the slices (``net820``, 457
mV, 73%), which the quiet rule does not reach because it starts from the
BIST start and status registers and the ``bist_run`` port, and the top has
no such port. No reset, scan enable, test mode or clock net of the top has
a full-height run beside another signal any more; 739 nets do, 161 with
neighbours on both sides.

The slice's bound is worse than in the scratch layout without downsizing
(setup +7.1, hold at SS +5.7 ps), since downsizing spends exactly the slack
that the bound needs. The top's setup bound improved by 55 ps and its
hold bound in shift by 56 ps, but its func hold got worse by 17 ps. The
misses at the top and flat are still set by the lower slices' buses over
the upper slices and by the clock branches, and they stand open.

The slice of signoff-slice-12, without the downsizing, reads setup +1.2 ps
under the bound, which meets it, but hold -16.4 ps at SS and -15.3 ps at
FF in func and -23.2 and -18.4 ps in shift, with 7 glitch nets at each
corner. Its hold as extracted is only +4.6 ps at FF in this session, so
the bound's hold is now limited by the slice's plain hold, which that run
also misses.
