=====================================
Fourth crosstalk bound (after 1.6)
=====================================

The base layout of release 1.6 read the crosstalk bound and the glitch
estimate worse than the figures that release 1.5 listed as missed, since
the cures of commit 0ef13bf (record of the third crosstalk bound) had not
been taken into it. This record holds the layouts of both levels made from
the unchanged RTL of 1.6 to bring every figure back to that of 1.5 or
better, what each one showed, and the figures of the layout that the flow
now builds. The project's own checks ``make crosstalk-bound`` and ``make
crosstalk-glitch`` are the test; their figures before and after are in the
tables below.

Figures before and after
------------------------

Worst slack under the bound in ps, over every mode (function, MBIST, shift,
capture). "1.5" is the figure that release 1.5 listed (the layout of 1.4),
"1.6" that of the base layout of release 1.6 (``make crosstalk`` after
signoff-engine-12), and "now" that of ``make crosstalk`` in ``make signoff``
at commit cd43a85. Where the worst hold at FF came from shift or capture,
the function mode's figure follows it in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
     - now
   * - Top, setup under the bound, SS
     - -97.6
     - -141.7 (``u_dispatch.credit[7]`` to ``credit[15]``)
     - -19.0 (``partial_ready`` to ``u_partial_arbiter.output_word[124]``)
   * - Top, hold under the bound, SS / FF
     - -37.9 / -32.4
     - -53.8 / -45.8 (-42.1)
     - -19.1 / -24.1 (-17.2)
   * - Flat, setup / hold SS / hold FF
     - -135.0 / -37.9 / -31.7
     - -141.7 / -52.1 / -45.8 (-42.1)
     - -77.9 / -19.1 / -28.1 (-24.7)
   * - Slice, setup at SS / hold at FF
     - -7.3 / -4.3
     - +1.1 (met) / -7.1
     - +0.9 (met) / +1.0 (met)
   * - Glitch, worst net, share of the supply
     - 69.0%
     - 70.0% (net5505, a branch of the MBIST run register, SS and TT;
       69.9% at FF)
     - 55.0% (``net7781``, a reset branch in the band, SS; 54.4% at TT, 53.3% at FF)
   * - Glitch, nets over 20% at SS, slice / top
     - 14 / 30
     - 13 / 24
     - 13 / 28
   * - Exposure, full-height runs / with neighbours on both sides
     - 520 / 88
     - 505 / 83
     - 474 / 74

Causes on the base layout of 1.6
--------------------------------

* Setup at the top: a register path through weak drivers of long band
  wires (``u_dispatch.credit[7]``), and the slice's output buses into the
  partial arbiter. The ECO stage did not size under the bound.
* Hold at the top and flat: port paths. A port's budget counts from a
  register at the mean clock arrival, and under the bound that register's
  clock is read early and the capturing register's late with no common path
  to take back. The worst were ``contrib_data`` into the input stage and
  ``partial_ready`` into ``partial_first_event``.
* Hold in the slice: the scan and data inputs (``scan_in[2]``,
  ``in_data[189]``), for the same reason.
* Glitch: the MBIST run register's tree at the top, from ``u_mbist.bist_run``
  to the four slices' ``bist_run`` pins, ran on M7 over the slices beside
  the crossing buses at the minimum spacing (Cc 19.5 fF against 8.4 fF to
  ground on ``net5505``). It was not among the quiet nets, whose twice the
  spacing starts only from the reset synchronizers, the MBIST start and
  status registers and the quiet ports.

Layouts
-------

Each layout was built by make from the tree at both levels with
``THREADS=8`` and judged by ``make crosstalk`` (bound, glitch and exposure)
on its final layout, in a check folder of its own. Worst slack under the
bound in ps; hold over every mode at SS / FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top setup
     - Top hold
     - Flat setup / hold SS / FF
     - Other
   * - 1: the ECO stage's sizing and 0ef13bf's setup margins; a hold
       repair under the bound up to -25 ps at the top and -2 ps in the
       slice before the ECO's other repairs; the MBIST run tree quiet
     - -10.6
     - -100.8 / -75.9 (function -59.2 / -43.2)
     - -73.3 / -100.8 / -75.9
     - slice met; glitch worst 51.2%, 13 / 34 nets over 20% at SS
   * - 2: 1 with the functional inputs' test budgets in the top's repair
       constraints, the hold repair after the other repairs and again on
       each new extraction, the ``scan_clk_top`` trunk at three times the
       width and spacing on M7; the spare cover, which took 37 clusters
       clear of the overflow (one over the goals' count), planned again
       with centres anywhere on the rows (33)
     - not judged
     - the ECO read -104.7 at SS under the bound and took 1,340 hold cells
     - not judged
     - setup as extracted -5.0 ps at the end of the ECO
   * - 3: 2 with the trunk at five times the spacing alone
     - not judged
     - not judged
     - not judged
     - the ECO's routing left 10 violations over the staging FIFO
   * - 4: 3 with the spare cover's margin from the overflow narrowed by
       steps in place of centres anywhere
     - -11.9
     - -12.2 / -21.1
     - -76.1 / -12.2 / -35.0
     - slice met; glitch worst 55.4%, 28 top nets over 20% at SS
   * - 4 without the trunk's spacing
     - -98.4
     - -0.4 / -20.0
     - -98.4 / -0.4 / -26.8
     - 761 hold cells; sign-off's setup as extracted +6.2 ps
       (``nack_ready``), under the goal of +25
   * - 5: 4 with 15 ps more on paths into the slices in the hold repair
       under the bound, and the ECO's hold repair as extracted in each pass
     - -19.0
     - -19.1 / -24.1
     - -77.9 / -19.1 / -28.1
     - slice met; glitch worst 55.0%, 13 / 28 nets over 20% at SS

What each layout showed:

* 1: in the ECO's own reading its hold repair under the bound left no
  hold under -21.3 ps at SS, but ``partial_first_event`` read -58.7 ps on
  the final layout by the same reading. The sizing had made
  ``partial_ready``'s fan-out stronger (INVx6 to INVx13), and routed again
  its net carried 4.9 fF in place of 14.2 fF; the AND5 in front of the
  register then took 36.9 ps in place of 60.3 ps. In shift and
  capture the functional inputs count from a register behind
  ``scan_clk_top``'s trunk, 243 um of M7 from the south pin to the clock
  mux, which the repairs' constraints did not time: under the bound that
  trunk read 88 ps early and 173 ps late at SS, and those holds fell 42 ps
  below function. Glitch: the MBIST run tree left the list, its worst net
  at 51.2%, but 34 top nets were over 20%.
* 2: the router tapered the trunk's whole M7 run to the default width and
  spacing, so the wide rule took away the quiet rule's spacing; the trunk's
  coupling rose to 10.9 fF (4.2 fF on the base layout of 1.6) and the test
  holds under the bound fell to -104.7 ps in the ECO's reading.
* 3: detailed routing took 800 s (203 s on layout 1, 523 s on layout 2)
  and the ECO's routing stopped at 10 violations over the staging FIFO,
  shorts on M6 between nets that the stage's sizing had touched; no spare
  stood there, and the cause was not traced further. A cover with centres
  anywhere does not keep clear of the overflow, so layout 4 keeps a
  margin.
* 4: the cover keeps its centres 6 um from the overflow (35 clusters and
  one to fill the count). Every figure but one came back past 1.5: flat
  hold at FF read -35.0 ps on ``u_nack_arbiter.request_ready[3]`` into
  slice 3's walker, where the top alone read -14.8 ps. The top times that
  path against the slice's timing view, which holds no coupling, and flat
  the slice's own clock tree reads about 20 ps later under the bound.
* 4 without the trunk's spacing: to bring the test holds up to the floor the
  ECO took 761 hold cells and sign-off's setup as extracted fell to
  +6.2 ps.
* 5: the flow of commit cd43a85.

The flow at commit cd43a85
--------------------------

* ECO stage, top: late paths sized up, or given a faster threshold voltage,
  under the bound's two readings of the extracted coupling, with no cell
  added, removed or moved (as at 0ef13bf). After the stage's other repairs,
  every hold under the bound is brought up to -25 ps with hold cells, the
  paths into the slices with 15 ps more by a hold uncertainty on the
  slices' clock pins for that repair alone. The stage routes the touched
  nets, extracts again and repeats the hold repairs, for up to three
  passes, until no hold under the bound reads more than 2 ps under the
  floor and none as extracted under the stage's margin of 7 ps.
* ECO stage, slice: no sizing, since the cell and area goals leave little
  room; holds under the bound brought up to -2 ps by the slice's repair
  constraints, which take the functional inputs 3 ps early, with up to two
  passes.
* Repairs of the top: the setup budgets of 0ef13bf on the partial outputs
  (638 ps in place of 560), ``partial_ready`` (622 for 560) and the AHB
  inputs (641 for 625); the functional inputs' test budgets (40% of the
  scan period against ``scan_clk_top``), so that the ECO's hold repair sees
  shift and capture. The hold margin of 0ef13bf on the contribution inputs
  (30 ps) is not taken: the floor in the ECO stage is aimed at the bound's
  own reading.
* Quiet nets: the top's MBIST run register's tree takes twice the spacing;
  ``scan_clk_top``'s trunk takes five times the spacing on M6 and M7.
* Spare cover: where centres kept 9 um from the trial route's overflow need
  more clusters than the goals count, the margin narrows to 6, 3 and 0 um.
  The top's placement at this commit takes 35 clusters at 6 um.

Sign-off and the project's own checks
-------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6`` at commit
cd43a85, on the working build, whose stages were all made by make from that
commit's inputs (the layouts of layout 5, final DEFs ``25d933cd`` at the
top and ``dad5d2f5`` in the slice):

* signoff-slice-19: SIGNOFF PASS, 28 checks; setup +34.6 ps, hold +8.0 ps,
  32,217 placed cells (goal 32,459), 5,635.5 um2 (goal 5,653.5), 22.35 mW,
  static drop 0.20%.
* signoff-engine-13: SIGNOFF OPEN on its DRC 'tool:' row alone (3,127
  M4.W.3 markers), 28 checks passed, ``levels`` and goals 7 of 7 among
  them; setup +63.6 ps at SS, hold +7.3 ps at FF in shift and capture
  (+10.4 in function), 19,593 placed cells (goal 20,432), 2,584.7 um2
  (goal 2,745.7), 109.7 mW, static drop 1.65%.
* The own checks: 17 of 17 passed (runs/own_checks.txt): hold cells 0.79%
  of the slice's cell area and 5.38% of the top's (under 6%), SLVT 2.6% /
  4.8%, flat timing 102 of 102 (setup +34.5 ps at SS, hold +8.0 ps at FF),
  idle power 10.2%, drop in shift 0.362% / 0.532% at the top (VDD / VSS),
  memory BIST through the TAP on the routed netlists in 6 runs, and the
  late-edge netlist check; every one of the 3,127 M4.W.3 markers lies over
  a slice's SRAM.
* ``make crosstalk`` in that run: the figures of the table at the top. The
  same figures came from ``make crosstalk`` on the same final DEFs before
  the run. ``make signoff`` took 128 minutes and ended failed on the
  crosstalk bound and the glitch estimate alone, both listed as pending.

Against the base layout of 1.6 the slice gained 72 hold cells (4.2 um2),
and the top 346 cells and 43.5 um2, with 614 more hold cells (1,999, 5.38%
of the cell area, under the target of 6%; 1,385 and 3.81% on 1.6) and
fewer other repair cells. The fabric skew through the hierarchy grew
from 45.7 / 50.0 / 53.6 ps to 74.0 / 79.8 / 83.1 ps at SS / TT / FF, and
the scan clocks' mean insertion spread in capture at SS from 26.7 to
56.7 ps, since ``scan_clk_top`` reaches the top's registers earlier on its
spaced trunk; both stay under 100 ps.

CI (``.ci/run``) from a fresh clone of cd43a85 with an empty HOME passed 6
of 6 steps.

What is left
------------

The bound and the glitch target stay missed, and stay listed in the pending
list with the figures above. Under the bound, the port paths into the top
stand at the floor of the ECO's hold repair; a repair to zero took 980
hold cells at the top of 1.4, over the target of 6%, and was not tried
here. The flat setup miss (-77.9 ps) runs from a slice's drain register
out to the partial arbiter; by reasoning, not by a run, most of it lies in
the slice's own part of the path, whose coupling the top's sizing does not
see, since the top times the slice by its timing view. The glitch misses are the band's reset, test and MBIST
branches and the clocks; cutting the long ones into buffered pieces was not
tried.
