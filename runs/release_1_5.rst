=============
Release 1.5
=============

Release 1.5 is a change in metal alone on the routed top of release 1.4:
``ERROR_SEEN`` in ``STATUS`` bit 2 and ``ID`` 0x534E5203, made with 24 of the
top's spare cells (record of the metal-only ECO of release 1.5). The slice
and every cell of the top are those of 1.4. This record holds the release
rebuild and the release runs of both levels on that build.

Rebuild
-------

Two fresh clones stopped before the release rebuild ran whole. The first
(commit 5201269) stopped after both layouts, the change and its views at the
views listing, which had no note for the mask list and the spare table after
the change (fixed in e4413f6). The second (e4413f6) reached the ECO's
sign-off run without the patched copy and its reference netlist, which
``make signoff`` did not build first (fixed in 6e1f914); that run was
stopped. The rebuild then ran from a fresh clone of commit 6e1f914 with an
empty ``build/``::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6

It built both levels of release 1.4 to GDS (final DEF hashes slice
352d60ac and top 3cfaacb0, those of the release rebuild of 1.4), their
views, the patched copy and its reference netlist, the change on the top
(final DEF ff928f75, the same as the first layout of the change at commit
c0fbd81), the ECO's views with the mask list (M2 to M4 and V1 to V3 differ,
no base layer) and the spare table after the change, the whole sign-off of
the slice (signoff-slice-16) and of the ECO's top (signoff-engine-eco-4)
with ``--record``, the own checks on the ECO's top with their failing cases,
the DRC marker check, the cell counts, the drop maps, the crosstalk bound,
glitch estimate and exposure, and the equivalence of the ECO's routed
netlist with the patched RTL. It took 132 minutes and ended with a
failed status from the crosstalk steps alone: the bound and the glitch
estimate read exactly as on the first layout of the change (top -97.6 ps
of setup under the bound, flat -135.0 ps, 14 slice and 30 top nets over
20%), both in ``signoff/pending``. Every other step passed, the
equivalence checker's proof (EQUIVALENT) and the failing case on the top
of 1.4 among them.

Verdicts of the recorded runs
-----------------------------

signoff-slice-16: SIGNOFF PASS, 28 checks passed (``record`` written, not
compared). signoff-engine-eco-4: SIGNOFF OPEN on its DRC 'tool:' row alone
(2,651 M4.W.3 markers over the slices' SRAMs, as in 1.4), 29 checks
passed, among them ``frozen`` (20 of 20, with the flag's flip-flop allowed
as a new sink of the register tree), ``equiv``, ``rtl``, ``levels``,
``slack``, ``gatesim`` (the patched bench on the routed netlist), and
``goals`` 12 of 12: 0 cells added, removed, moved or resized, 58 nets
routed again (the edit table's 58), setup +56.8 ps and hold +7.4 ps.

Release runs
------------

The slice is signed off: ``signoff run --release`` (slice-release-5, in
the same clone on the same build) ends in SIGNOFF PASS with 29 checks
passed, record 29 of 29 and goals 5 of 5 among them.

The ECO's top is not signed off, and is open on its DRC 'tool:' row and on
nothing else. Its release run, in the same clone on the same build after
the slice's, so that ``levels`` reads the slice's release report
(engine-eco-release-2), ends in SIGNOFF FAIL with 30 checks passed,
``frozen`` (20 of 20), ``levels``, ``goals`` (12 of 12) and ``record`` (the
figures of signoff-engine-eco-4 compared) among them, and ``drc`` failed on
its pending 'tool:' row alone (2,651 M4.W.3 markers, every one over an SRAM
inside a slice by the own marker check), since nothing may stay open in a
release run. This is the outcome of releases 1.0 and 1.2 to 1.4 for the
top. The excerpts are ``signoff/snr_slice-16.txt``,
``signoff/snr_engine-eco-4.txt``, ``signoff/snr_slice-release-5.txt`` and
``signoff/snr_engine-eco-release-2.txt``, and ``own_checks.txt`` holds the
own checks of the rebuild (16 of 16, with their failing cases).

Before and after
----------------

The 1.4 column is that of its release rebuild (record of release 1.4);
the 1.5 column comes from the rebuild above.

=========================================  =====================  =====================
figure                                     release 1.4            release 1.5
=========================================  =====================  =====================
spares used, by kind                       none                   6 NAND2, 4 NOR2, 4 OAI21, 3 AOI21, 3 AO22, 3 INV, 1 DFFHQN
spares used, by cluster                    none                   c01 2, c02 3, c03 7, c11 6, c24 1, c34 5
cells added, removed, moved, resized       n/a                    0, 0, 0, 0
nets routed again                          n/a                    58 (12 lose a pin, 22 gain one, 24 new)
layers changed (mask list)                 n/a                    M2, M3, M4, V1, V2, V3
top, setup / hold, sign-off (ps)           +57.2 / +7.4           +56.8 / +7.4
slice, setup / hold, sign-off (ps)         +63.7 / +8.2           +63.7 / +8.2
flat, setup / hold (ps)                    +57.7 / +8.2           +57.9 / +8.2
fabric skew, SS / TT / FF (ps)             63.2 / 59.9 / 62.3     62.9 / 59.9 / 62.3
engine power at full load, TT (mW)         110.1                  110.1
static drop, top share                     1.65%                  1.65% (11.5 mV)
idle standard-cell power                   10.6%                  10.6%
bound, top setup / hold SS / hold FF (ps)  -97.3 / -37.9 / -30.5  -97.6 / -37.9 / -32.4
bound, flat setup (ps)                     -135.0                 -135.0
glitch nets over 20%, slice / top          14 / 30                14 / 30
exposure: full-height / both sides         520 / 88               520 / 88
=========================================  =====================  =====================

The 1.4 figures of the bound come from the records of the second and third
crosstalk bounds. Under the bound the worst paths of 1.5 are those
of 1.4 (the slices' crossing buses for setup, the contribution inputs for
hold at FF); no path or net of the change is among the worst five of any
reading or among the glitch estimate's misses. The difference at FF was
not traced.

