=============
Release 1.6
=============

Release 1.6 is a new base layout of both levels from RTL. Its RTL holds the
change of release 1.5 (``ERROR_SEEN`` in ``STATUS`` bit 2, ``ID``
0x534E5203) and the mends of six faults found in the RTL of 1.5 (record of
the six RTL faults after release 1.5; design review rows H1 to H6). The
metal-only ECO of 1.5, its patches, spare map, mask list and configuration
stay in the tree as they ran at commit 6e1f914, outside the build and CI.

Layouts
-------

The final layouts were built with ``THREADS=8``. The thread count is part of
each stage's stamp, so a make call with another count runs the stages again.

Slice. Derived again from the mended RTL's synthesized area, the slice's
outline moved to 134.784 x 113.13 um (over its frozen 15,236 um2) and the
SRAM grid with it, and detailed routing stopped at 302 violations at the
wheel's M4 pins, with ``inst:u_wheel.u_macro``, VDD and VSS as their
sources. Two more layouts with 2 and 3 um more room in front of the wheel's
pins left 315 and 340, at the same places, so the placement in front of the
pins was not the cause. The flow now holds the core frozen at RTL freeze
(132.192 x 111.24 um), and on it the slice routes clean with the same seed
as before.

Top. The first layout of the mended RTL met the +25 ps setup goal by
0.5 ps in sign-off's slack check: ``partial_ready`` into the partial
arbiter's output word, through the load enable and then the choice of word.
The arbiter now makes the choice ahead of the enable, which took that path
off the top of the list (worst +43.1 ps in the flow, on a prescaler write).
The whole run on that layout (signoff-engine-11, stopped after its crossing
check) failed the
top's reset crossing: the port gate was a copy of the second stage on the
synchronizer's first stage, which a first stage must not feed. Gated with
the synchronized reset itself, the ports joined the reset tree, and the
next layout left 375 violations after detailed routing over the staging
FIFO's east end (global routing's congestion total 990, against 170 on the
layout before). With the port gate as a separate net on the second stage,
global routing totals 217 and detailed routing ends clean.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Outcome
   * - slice, outline from the netlist
     - 9a3b8b6
     - die 134.784 x 113.13 um, 302 violations after detailed routing
   * - slice, 2 or 3 um more room at the wheel's pins
     - 9a3b8b6 with the room
     - 315 and 340 violations
   * - slice, frozen outline
     - f6bc278
     - routed clean, setup +34.6 ps, hold +8.0 ps, 5,631.3 um2
   * - top, first
     - 0c30d9e
     - routed clean, sign-off setup +25.5 ps, hold +7.3 ps
   * - top, arbiter enable
     - 59e1feb
     - routed clean, flow setup +43.1 ps; crossing check failed
   * - top, ports on the reset tree
     - 3072751
     - 375 violations after detailed routing
   * - top, port gate of its own
     - 80e3bf4
     - routed clean, flow setup +45.3 ps, hold +9.9 ps

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6`` at commit
80e3bf4, on the layouts above, took 94 minutes (22:05 to 23:39)::

    SIGNOFF PASS snr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 1442 s
            fail rule/M4.W.3: 2417 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN snr_engine (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks passed 16 of 17 in that run. The new netlist check
of late synchronizer edges found two cells named after the reset
synchronizer's first stage in the final top netlist, the flip-flop and the
tie cell that the layout adds for its set pin, and stopped; it now takes the
cell with a Q or QN pin (commit 88a1285) and passes both cases on the same
final netlists. Every M4.W.3 marker lies over a slice's SRAM (2,417 of
2,417), and the failing cases of the checks failed as they must. The
crosstalk bound and the glitch estimate miss (pending): the top reads
-141.7 ps of setup under the bound on a register path of the dispatch
(``u_dispatch.credit[7]`` to ``credit[15]``), and 13 slice and 24 top nets
exceed 20% of the supply at SS. The cures of commit 0ef13bf were not taken
into this layout, whose change is limited to the mends of the faults.

.. list-table:: Release 1.5 (signoff-slice-16, signoff-engine-eco-4) against release 1.6 (signoff-slice-18, signoff-engine-12)
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - slice synthesized / placed cells
     - 28,454 / 32,410
     - 28,198 / 32,145
   * - slice cell area
     - 5,651.2 um2
     - 5,631.3 um2
   * - slice setup / hold
     - +63.7 / +8.2 ps
     - +34.6 / +8.0 ps (a merge-lane adder, unchanged logic)
   * - top synthesized / placed cells
     - 12,336 / 19,305 (the cells of 1.4)
     - 12,630 / 19,247
   * - top cell area
     - 2,550.4 um2
     - 2,541.2 um2
   * - top setup / hold
     - +56.8 / +7.4 ps
     - +52.7 / +9.9 ps
   * - flat setup / hold
     - +57.9 / +8.2 ps
     - +34.5 / +8.0 ps
   * - engine power at full load, TT
     - 110.1 mW
     - 109.7 mW
   * - idle standard-cell power
     - 10.6%
     - 10.3%
   * - static IR drop, slice / top share
     - 0.27% / 1.65%
     - 0.20% / 1.65%
   * - DRC M4.W.3 markers at the top
     - 2,651
     - 2,417
   * - crosstalk bound, top setup / flat setup
     - -97.6 / -135.0 ps
     - -141.7 / -141.7 ps
   * - glitch, slice / top nets over 20% at SS
     - 14 / 30
     - 13 / 24

Release runs
------------

``signoff run --release`` then ran on the same build, at commit d897c01
(records and documents after 88a1285), on the slice and then on the top::

    SIGNOFF PASS snr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  drc          3 of 4 items passed, 1765 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF FAIL snr_engine (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top's release run fails on its DRC 'tool:' row alone, where nothing may
be open (slice-release-6 and engine-release-5).

Not run: ``make signoff`` from a fresh clone. The build was empty when the
work on 1.6 began, and every stage was made by the same make rules from the
inputs of 80e3bf4.

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed 6 of 6 at
commit 59e1feb and again at 9b68e23, in about 13 and 12 minutes.
