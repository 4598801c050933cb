===========
Release 1.3
===========

Release 1.3 is commit e7c4618: the counters' read clear as a functional
ECO on the routed top of release 1.2 (record of the functional ECO). It was
built once from a fresh clone with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_JOBS_TOP=4

which rebuilt both levels of 1.2 to GDS (final DEF hashes: slice c2150421
and top dd175d3c, as in 1.2), applied the ECO (final DEF 35e1595f, as in the
working tree), built the views, ran the whole sign-off of the slice
(signoff-slice-9) and of the ECO's top (signoff-engine-eco-2) with
``--record``, and the project's own checks on the slice and the ECO's top
with their failing cases, the DRC marker check, the cell counts and the
drop maps. The stages to GDS took 436 s together. Then ``signoff run
--release`` ran on the slice (slice-release-3) and, in a later session on
the same build of the same clone, on the ECO's configuration
(engine-eco-release-1).

Verdicts
--------

The slice is signed off, as in 1.2. Its whole run ends in SIGNOFF PASS
with 27 checks passed; the lock check has nothing to compare in a clone
without the locked files, and passes in the working tree (2 of 2 items).
``signoff run --release`` on it (slice-release-3) ends in SIGNOFF PASS with
28 checks passed, the recorded figures compared among them.

The ECO's top is not. Its whole run ends in SIGNOFF OPEN with 27 checks
passed and two rows open, both on its pending list::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 3215 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed
    OPEN  goals        10 of 11 items passed
          fail nets_rerouted: 1777 (at most 211) [open: ...]

``signoff run --release`` on the ECO's configuration (engine-eco-release-1,
signoff 1.6d, 37 minutes at four jobs, on the same build) ends in SIGNOFF
FAIL with 29 checks passed, as it must while those two rows stand, since
nothing may be open at a release. Its only failures are the same two rows:
drc with the same 3,215 M4.W.3 markers, and goals with nets_rerouted at
1,777. The lock check compared the locked files, placed beside the clone this
time (2 of 2 items), and the
record check compared 29 recorded figures with those of
signoff-engine-eco-2, all within their bounds.

Before and after
----------------

The 1.2 column comes from its release run (signoff-slice-8,
signoff-engine-6 and the own checks of that run). Cells added, removed,
resized and moved, and nets routed again, are the ``frozen`` check's
figures against the top's final layout of 1.2.

====================================  ==================  ==================
figure                                release 1.2         release 1.3
====================================  ==================  ==================
top, cells added                      n/a                 760
top, cells removed                    n/a                 525
top, cells resized                    n/a                 0
top, cells moved                      n/a                 0
top, nets routed again                n/a                 1,777 (goal 211)
top, synthesized cells                12,273              12,317
top, placed cells                     19,030              19,265
top, cell area (um2)                  2,495.3             2,521.9
top, hold buffers (share of area)     5.53%               5.47%
top, setup at SS (ps)                 +36.3               +36.4
top, hold (ps)                        +10.1               +10.1
top, wire length (um)                 529,860             538,919
engine power, full load, TT (mW)      109.3               109.3
idle standard-cell power              9.9%                9.9% (4.01 of 40.45 mW)
top static drop, full load            1.64%               1.64% (11.5 mV)
top static drop in shift              0.355 / 0.531%      0.355 / 0.531%
fabric skew, SS / TT / FF (ps)        53.7 / 33.6 / 26.6  54.1 / 33.3 / 26.4
scan insertion spread (ps)            8.2 / 18.6 / 26.1   8.2 / 19.5 / 26.9
flat timing, setup / hold (ps)        +33.0 / +8.1        +34.3 / +8.1
DRC M4.W.3 markers (pending)          3,223               3,215
slice, every figure                   as in 1.2           as in 1.2
====================================  ==================  ==================

The top's setup is bound by the same frozen path as in 1.2
(``ahb_hwdata[0]`` to ``prescaler[12]``); the new paths from the AHB-Lite
address to the counters follow at +36.6 ps in the flow's final timing. The
worst port setup in flat timing is that path too (+34.3 ps at SS).

Own checks
----------

14 of 14 pass on the slice and the ECO's top (``make eco-checks``, which
``make signoff`` runs), and every failing case fails as it must: scan
shift through all 40 chains, the four-state reset run, chain balance, cell
mix, outline, SRAM vias, flat timing (102 of 102), idle power, shift drop
at both levels, memory BIST through the TAP on the routed netlists (30 of
30 macros, 5 runs), the DRC marker check (3,215 of 3,215 over the slices'
SRAMs), cell counts and drop maps. Excerpts are in ``own_checks.txt``.

Not run or not checked
----------------------

* Crosstalk noise and delta delay (record of the functional ECO).
* Lock in the release clone, which has no locked files beside it; it
  passes in the working tree.
* The ECO's bench never wraps a counter between reads, and no bench run
  reads a counter with ``ahb_hsel`` low or stalled by another slave; those
  cases were worked by trace in the design review (rows E10 and E11).
