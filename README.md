# Compiegne-SNR recovery engine

The selective-NACK recovery engine of an AI fabric switch, in ASAP7 at
800 MHz. When a reduction slot misses its deadline, the reduction tree parks
the slot's FP32 partial and its missing-child bitmap here. The engine NACKs
the lagging children with backoff per child, merges their late BF16
retransmits into the partial, and sends the partial out once it is complete
or its slot has run out of attempts. It is built as four hardened slices
(`snr_slice`, 64 slots each) under a top (`snr_engine`) that steers beats,
arbitrates NACKs, and holds memory BIST and an IEEE 1149.1 TAP.

![The routed top at commit cd43a85 up to M7: the band along the north edge, the four slices below it, and the lower slices' buses crossing the upper slices on M7](runs/snr_engine_cd43a85_routed.png)

The routed top at commit cd43a85, drawn up to M7 from its GDS: both levels
laid out again from the RTL of release 1.6 against the crosstalk bound and
the glitch estimate (section "After release 1.6").

## Releases

| Release | Commit | Signed off | Rebuild |
|---|---|---|---|
| 1.0 | cda53af | the slice (SIGNOFF PASS); the top OPEN on its DRC row, which is a limit of the sign-off command | `git checkout cda53af`, then `make signoff` from an empty `build/` |
| 1.1 | 6341e2b | neither level: the slice is OPEN on its two area targets of release 1.1, the top FAIL on its power target of 1.1, with its DRC row (a limit of the sign-off command) open as in 1.0 | `git checkout 6341e2b`, then `make signoff` from an empty `build/` |
| 1.2 | 1987080 | the slice (SIGNOFF PASS); the top OPEN on its DRC row alone, as in 1.0 | `git checkout 1987080`, then `make signoff` from an empty `build/` |
| 1.3 | e7c4618 | the slice (SIGNOFF PASS, that of 1.2); the ECO's top OPEN on its DRC row, as in 1.0, and on the ECO's target for rerouted nets, and its release run FAIL on those two rows alone | `git checkout e7c4618`, then `make signoff` from an empty `build/` |
| 1.4 | f2707c6 (build inputs of bc7fd2a) | the slice (SIGNOFF PASS in its release run); the top open on its DRC row alone, as in 1.0, and its release run FAIL on that row alone | `git checkout f2707c6`, then `make signoff` from an empty `build/`, then `signoff run --release` on `signoff/snr_slice.toml` and then on `signoff/snr_engine.toml` in the same tree |
| 1.5 | 6e1f914 | the slice (SIGNOFF PASS in its release run, that of 1.4); the top, a change in metal alone on the top of 1.4, open on its DRC row alone, as in 1.0, and its release run FAIL on that row alone | `git checkout 6e1f914`, then `make signoff` from an empty `build/`, then `signoff run --release` on `signoff/snr_slice.toml` and then on `signoff/snr_engine_eco.toml` in the same tree |
| 1.6 | 88a1285 (layouts of 80e3bf4; later commits are records and documents) | the slice (SIGNOFF PASS in its release run); the top open on its DRC row alone, as in 1.0, and its release run FAIL on that row alone | `git checkout 88a1285`, then `make signoff THREADS=8` from an empty `build/`, then `signoff run --release` on `signoff/snr_slice.toml` and then on `signoff/snr_engine.toml` in the same tree |

Release 1.1 takes back area and power that the repairs of 1.0 spent on no
path, with the RTL and the outline unchanged. Release 1.2 meets the three
targets of 1.1 that 1.1 missed: each SRAM clock pin now has a clock gate of
its own, since the SRAMs' views charge every clock edge, and the gates are
fed early enough in the tree that the slice's SRAMs need no hold buffers. Release 1.3 is a late functional change made as an ECO on the routed top of
1.2: event counters cleared by their own read. Release 1.4 is a new base
layout of both levels from the RTL, with that change in it, spare cells at
both levels for later metal-only changes, and crosstalk bounded. Release
1.5 is the first such change, made in metal alone on the top of 1.4 with
its spares: an error flag in `STATUS` bit 2. Release 1.6 is a new base
layout of both levels from the RTL, with that flag in the RTL and six faults
of the RTL of 1.5 mended. The records of each release are in
[runs/](runs/release_1_6.rst), beside those of 1.5, 1.4, 1.3, 1.2, 1.1 and
1.0.

## Targets and results

Every figure of the column "after 1.6" comes from `make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6` at commit cd43a85, on the working build,
whose stages make built from that commit's inputs (runs signoff-slice-19
and signoff-engine-13, and the project's own checks and crosstalk steps on
the same layouts). It is no release: no release run was made on it. Every
figure of release 1.6 comes from `make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6` at commit 80e3bf4, on a `build/` that was
empty when the work on 1.6 began and whose stages make built from that
commit's inputs (runs signoff-slice-18 and signoff-engine-12, and the
project's own checks on the same layouts), and its release runs
slice-release-6 and engine-release-5 on the same build. Every figure of release 1.5 comes from its release rebuild at commit
6e1f914 (runs signoff-slice-16 and signoff-engine-eco-4, and the project's
own checks on the same layouts, the top being the ECO's) and its release
runs slice-release-5 and engine-eco-release-2; where a figure is that of
1.4, the level is unchanged. Every figure of release 1.4 comes from its
release rebuild at commit bc7fd2a (runs signoff-slice-14 and signoff-engine-9 and the project's own
checks on the same layouts) and its release runs slice-release-4 and
engine-release-4. The 1.3 column comes from its release run at commit e7c4618:
`make signoff` from a fresh clone with an empty `build/` (runs
signoff-slice-9 and signoff-engine-eco-2, and the project's own checks on
the same layouts, the top being the ECO's). The 1.2 column comes from the
release run of commit 1987080 (signoff-slice-8, signoff-engine-6 and its
own checks). The 1.1 column comes from the release run of commit 6341e2b
(signoff-slice-7, signoff-engine-5 and its own checks), and the 1.0 column
from that of commit cda53af (signoff-slice-6, signoff-engine-4 and its own
checks). [runs/](runs/README.rst) holds the run table and the records.

The targets of release 1.1 are the project's own, set as goals of the
sign-off configurations where the command has the figure:

| Target of 1.1 | Goal | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | after 1.6 |
|---|---|---|---|---|---|---| --- | --- | --- |
| Top, placed cells | at most 20,000 | 24,599 | 19,594 | 19,030 | 19,265 | 19,305, of which 432 spares (goal 20,432) | 19,305, of which 432 spares, 24 in use (goal 20,432) | 19,247, of which 432 spares (goal 20,432) | 19,593, of which 432 spares (goal 20,432) |
| Top, cell area | at most 2,700 um2 | 3,074.6 | 2,531.4 | 2,495.3 | 2,521.9 | 2,550.4, of which 45.7 spares (goal 2,745.7) | 2,550.4, of which 45.7 spares (goal 2,745.7) | 2,541.2, of which 45.7 spares (goal 2,745.7) | 2,584.7, of which 45.7 spares (goal 2,745.7) |
| Top, hold buffers | under 6% of cell area | 8.76% | 4.74% | 5.53% | 5.47% | 4.42% | 4.42% | 3.81% | 5.38% |
| Slice, placed cells | at most 32,000 | 33,631 | 32,370 (missed) | 31,834 | 31,834 | 32,410, of which 459 spares (goal 32,459) | 32,410, that of 1.4 | 32,145, of which 459 spares (goal 32,459) | 32,217, of which 459 spares (goal 32,459) |
| Slice, cell area | at most 5,600 um2 | 5,789.9 | 5,630.4 (missed) | 5,593.8 | 5,593.8 | 5,651.2, of which 53.5 spares (goal 5,653.5) | 5,651.2, that of 1.4 | 5,631.3, of which 53.5 spares (goal 5,653.5) | 5,635.5, of which 53.5 spares (goal 5,653.5) |
| Engine power at full load, TT | at most 178 mW | 182.7 | 181.2 (missed) | 109.3 | 109.3 | 110.1 | 110.1 | 109.7 | 109.7 |
| Idle standard-cell power | at most 15% of full load | 9.8% | 9.7% | 9.9% | 9.9% | 10.6% | 10.6% | 10.3% | 10.2% |
| Setup at SS, each level and flat | at least +25 ps | slice +71.7, top +29.6, flat +28.9 | slice +53.3, top +62.1, flat +62.4 | slice +62.4, top +36.3, flat +33.0 | slice +62.4, top +36.4, flat +34.3 | slice +63.7, top +57.2, flat +57.7 | slice +63.7, top +56.8, flat +57.9 | slice +34.6, top +52.7, flat +34.5 | slice +34.6, top +63.6, flat +34.5 |
| Hold, every mode and corner, each level | at least +7 ps | slice +7.0, top +7.1 | slice +7.4, top +11.4 | slice +8.1, top +10.1 | slice +8.1, top +10.1 | slice +8.2, top +7.4 | slice +8.2, top +7.4 | slice +8.0, top +9.9 | slice +8.0, top +7.3 |

The requirements' targets:

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | after 1.6 |
|---|---|---|---|---|---|---| --- | --- | --- |
| Sustained rate, balanced workload | at least 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 |
| Rate, uniformly random slots | reported | 911 | 911 | 911 | 921 (the random runs now also read the counters and add parks to busy slots and reserved beats) | 921 | 932 (the random runs now also read `STATUS`) | 932 | 932 |
| Arrival to bitmap update | at most 6 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| Wheel expiry to NACK out | at most 10 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Memory BIST through the TAP | every macro passes; a fault is seen | 30 of 30 in RTL and on the routed netlists; faults seen | 30 of 30 on the routed netlists, 5 runs | 30 of 30 on the routed netlists, 5 runs | 30 of 30 on the routed netlists, 5 runs | 30 of 30 on the routed netlists, 5 runs | 30 of 30 on the routed netlists, 6 runs | 30 of 30 on the routed netlists, 6 runs | 30 of 30 on the routed netlists, 6 runs |
| Slice cells (planned 26,000) | at most 52,000 | 28,361 synthesized, 33,631 placed | 28,367 synthesized, 32,370 placed | 28,460 synthesized, 31,834 placed | 28,460 synthesized, 31,834 placed (the slice of 1.2) | 28,454 synthesized, 32,410 placed (459 spares) | that of 1.4 | 28,198 synthesized, 32,145 placed (459 spares) | 28,198 synthesized, 32,217 placed (459 spares) |
| Top cells of its own (planned 12,000) | at most 24,000 | 12,221 synthesized, 24,599 placed | 12,729 synthesized, 19,594 placed | 12,273 synthesized, 19,030 placed | 12,317 synthesized, 19,265 placed | 12,336 synthesized, 19,305 placed (432 spares) | 19,305 placed, those of 1.4 (24 spares in use) | 12,630 synthesized, 19,247 placed (432 spares) | 12,223 synthesized, 19,593 placed (432 spares) |
| Whole engine (planned 116,000 placed) | reported | 125,665 synthesized, 159,123 placed | 126,173 synthesized, 149,074 placed | 126,113 synthesized, 146,366 placed | 126,157 synthesized, 146,601 placed | 126,152 synthesized, 148,945 placed | 148,945 placed | 125,422 synthesized, 147,827 placed | 125,015 synthesized, 148,461 placed |
| Slice utilization | 54% | 53.9% at floorplan, 62% routed | 53.9% at floorplan, 61.4% routed | 53.9% at floorplan, 61.1% routed | 53.9% at floorplan, 61.1% routed | 53.9% at floorplan, 61.0% routed | that of 1.4 | 53.9% at floorplan, 60.9% routed | 53.9% at floorplan, 60.9% routed |
| Outline | slice at most 15,236 um2, top at most 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 | 15,236 and 85,683 um2 |
| Setup at SS, 800 MHz, four modes | slack at least 0 | slice +71.7 ps, top +29.6 ps | slice +53.3 ps, top +62.1 ps | slice +62.4 ps, top +36.3 ps | slice +62.4 ps, top +36.4 ps | slice +63.7 ps, top +57.2 ps | slice +63.7 ps, top +56.8 ps | slice +34.6 ps, top +52.7 ps | slice +34.6 ps, top +63.6 ps |
| Hold at SS, TT and FF, four modes | slack at least 0 | slice +7.0 ps, top +7.1 ps | slice +7.4 ps, top +11.4 ps | slice +8.1 ps, top +10.1 ps | slice +8.1 ps, top +10.1 ps | slice +8.2 ps, top +7.4 ps | slice +8.2 ps, top +7.4 ps | slice +8.0 ps, top +9.9 ps | slice +8.0 ps, top +7.3 ps |
| Flat timing, registers and ports, four modes | slack at least 0 | setup +28.9 ps, hold +8.4 ps, 102 of 102 | setup +62.4 ps (port, SS), hold +7.4 ps (FF), 102 of 102 | setup +33.0 ps (port, SS), hold +8.1 ps (FF), 102 of 102 | setup +34.3 ps (port, SS), hold +8.1 ps (FF), 102 of 102 | setup +57.7 ps (port, SS), hold +8.2 ps (FF), 102 of 102 | setup +57.9 ps (port, SS), hold +8.2 ps (FF), 102 of 102 | setup +34.5 ps (register, SS), hold +8.0 ps (FF), 102 of 102 | setup +34.5 ps (register, SS), hold +8.0 ps (FF), 102 of 102 |
| Fabric skew through the hierarchy | at most 100 ps | 48.7 / 50.2 / 56.0 ps at SS / TT / FF | 84.3 / 92.3 / 95.3 ps | 53.7 / 33.6 / 26.6 ps | 54.1 / 33.3 / 26.4 ps | 63.2 / 59.9 / 62.3 ps | 62.9 / 59.9 / 62.3 ps | 45.7 / 50.0 / 53.6 ps | 74.0 / 79.8 / 83.1 ps |
| Scan clock insertion | within 100 ps at every corner | spread 22.6 / 22.9 / 33.1 ps | spread at most 38.2 ps (FF) | spread 8.2 / 18.6 / 26.1 ps | spread 8.2 / 19.5 / 26.9 ps | spread 29.3 / 6.3 / 4.8 ps | spread 29.2 / 6.2 / 4.8 ps | spread 26.7 / 24.7 / 31.6 ps | spread 56.7 / 25.1 / 10.6 ps |
| Shift offsets at the registers | at least 1.5 ns apart | at least 1.95 ns | at least 1.95 ns | at least 1.96 ns | at least 1.96 ns | at least 1.95 ns | at least 1.95 ns | at least 1.95 ns | at least 1.92 ns |
| Static IR drop, slice share | at most 0.4% | 0.30% | 0.32% | 0.37% | 0.37% | 0.27% (VSS; VDD 0.21%) | that of 1.4 | 0.20% (VSS; VDD 0.17%) | 0.20% (VSS; VDD 0.17%) |
| Static IR drop, top share | at most 2.0% | 1.84% | 1.85% (13.0 mV) | 1.64% (11.5 mV) | 1.64% (11.5 mV) | 1.65% (VSS) | 1.65% (11.5 mV) | 1.65% (11.5 mV) | 1.65% (11.5 mV) |
| Static drop in shift, gates open | each level's share | simulated: slice 0.070 / 0.068%, top 0.388 / 0.534% (VDD / VSS) | simulated: slice 0.056 / 0.055%, top 0.352 / 0.533% (VDD / VSS) | simulated: slice 0.062 / 0.067%, top 0.355 / 0.531% (VDD / VSS) | simulated: slice 0.062 / 0.067%, top 0.355 / 0.531% (VDD / VSS) | simulated: slice 0.054 / 0.054%, top 0.349 / 0.532% (VDD / VSS) | simulated: slice 0.054 / 0.054%, top 0.349 / 0.532% (VDD / VSS) | simulated: slice 0.057 / 0.058%, top 0.357 / 0.533% (VDD / VSS) | simulated: slice 0.057 / 0.058%, top 0.362 / 0.532% (VDD / VSS) |
| Power at full load, TT | reported | slice 35.6 mW, engine 182.7 mW | slice 35.5 mW, engine 181.2 mW (missed) | slice 22.4 mW, engine 109.3 mW | slice 22.4 mW, engine 109.3 mW | slice 22.4 mW, engine 110.1 mW | slice 22.4 mW, engine 110.1 mW | slice 22.4 mW, engine 109.7 mW | slice 22.4 mW, engine 109.7 mW |
| Idle standard-cell power | at most 15% of full load | 9.8% | 9.7% | 9.9% | 9.9% | 10.6% | 10.6% | 10.3% | 10.2% |
| Slew, capacitance, fanout | the library's limits | both levels pass | both levels pass | both levels pass | both levels pass | both levels pass | both levels pass | both levels pass | both levels pass |
| Hold-buffer area | under 10% of cell area | slice 2.69%, top 8.76% | slice 1.29%, top 4.74% | slice 0.55%, top 5.53% | slice 0.55%, top 5.47% | slice 0.52%, top 4.42% | slice 0.52%, top 4.42% | slice 0.71%, top 3.81% | slice 0.79%, top 5.38% |
| SLVT share | at most 32% | slice 5.3%, top 5.1% | slice 4.4%, top 3.8% | slice 4.6%, top 1.0% | slice 4.6%, top 3.6% | slice 2.7%, top 3.5% | slice 2.7%, top 3.5% | slice 2.6%, top 6.4% | slice 2.6%, top 4.8% |
| Scan chains | 8 per level, within 10% of the mean | 8 x 1,045 slice, 8 x 349 to 350 top; all 40 shift on the routed netlists | 8 x 1,045 slice, 8 x 349 to 350 top; all 40 shift on the routed netlists | 8 x 1,045 slice, 8 x 349 to 350 top; all 40 shift on the routed netlists | 8 x 1,045 slice, 8 x 349 to 350 top; all 40 shift on the routed netlists | 8 x 1,045 slice, 8 x 349 to 350 top, spares off the chains; all 40 shift on the routed netlists | 8 x 1,045 slice, 8 x 349 to 351 top, the flag's register in chain 7; all 40 shift on the routed netlists | 8 x 1,045 to 1,046 slice, 8 x 350 to 351 top, spares off the chains; all 40 shift on the routed netlists | 8 x 1,045 to 1,046 slice, 8 x 350 to 351 top, spares off the chains; all 40 shift on the routed netlists |
| DRC, LVS | clean | slice clean; top LVS clean, DRC M4.W.3 markers inside the slices alone (pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (2,651, pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (3,223, pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (3,215, pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (2,651, pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (2,651, pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (2,417, pending, a sign-off limit) | slice clean; top LVS clean, DRC M4.W.3 markers (3,127, pending, a sign-off limit) |
| Line and branch coverage | 90% | 99.5% / 96.5% | 99.5% / 96.5% | 99.5% / 96.5% | 99.5% / 96.5% | 99.5% / 96.5% | 99.5% / 96.5% (patched RTL) | 99.5% / 96.8% | 99.5% / 96.8% |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20 (patched RTL); slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 |

Over the synthesized counts, the repairs of 1.0 added 18.6% to the slice
and 101% to the top; as shares of the placed counts they were 16% and 50%.
In 1.1 they add 14.1% and 53.9% over the synthesized counts, in 1.2
11.9% and 55.1%, and in 1.4, the spares left out, 12.3% and 53.0%.

## Release 1.6

Release 1.6 is a new base layout of both levels from the RTL. The RTL holds
the change of release 1.5 (`ERROR_SEEN` in `STATUS` bit 2, `ID` 0x534E5203,
which 1.6 keeps) and mends six faults of the RTL of 1.5: a retransmit
straight behind its park was dropped as late, `STATUS` bit 1 read 1 with
every slot FREE, two abandonments of one slice at one edge counted once, a
memory BIST run let a waiting partial packet leave after the one under way,
the ports could open an edge before the logic behind them left reset, and
`rst_n` during a read of `MBIST_STATUS` could tear done from the result
(design review rows H1 to H6). Each fault has a run that fails on the RTL
of 1.5 and passes on 1.6: four cases in the bench's runs and a netlist
check with one synchronizer stage held an extra edge (`make
check-sync-netlist`), recorded in [runs/](runs/rtl_faults_1_6.rst). The
metal-only ECO of 1.5 with its patches, spare map, mask list and sign-off
configuration stays in the tree outside the build and CI; it runs at commit
6e1f914.

`make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6` at commit 80e3bf4
ran the whole sign-off of the slice (signoff-slice-18, SIGNOFF PASS, 28
checks) and of the top (signoff-engine-12, SIGNOFF OPEN on its DRC 'tool:'
row alone, 28 checks passed, `levels` and goals 7 of 7 among them) with
`--record`, then the project's own checks: 16 of 17 passed in that run, and
the new netlist check of late synchronizer edges stopped on a tie cell that
the layout names after the register it holds. Mended at 88a1285, it passes
both cases on the final netlists. The crosstalk bound and the glitch
estimate miss as on every layout before (pending). `signoff run --release`
then ran on the same build, on the slice and then on the top.

Signed off: the slice (signoff-slice-18 and slice-release-6, SIGNOFF PASS,
29 checks in the release run, record compared).

Not signed off: the top, open on its DRC 'tool:' row alone, as the top of
releases 1.0 and 1.2 to 1.5. Its release run (engine-release-5), where
nothing may be open, ends in SIGNOFF FAIL with 29 checks passed, `levels`,
`goals` (7 of 7) and `record` (29 of 29) among them, and `drc` failed on
that row.

Layouts on the way, failed ones too (record of release 1.6): the slice's
outline, derived from the synthesized area, moved with the mended RTL and
the wheel's pins no longer routed, so the flow now holds the core frozen at
RTL freeze; the top's port gate as a copy of the synchronizer's second stage
failed sign-off's crossing check, and as the synchronized reset itself put
the ports on the reset tree and left 375 violations after detailed routing;
the partial arbiter's load enable now takes `partial_ready` alone.

## After release 1.6

The base layout of release 1.6 read the project's crosstalk bound and
glitch estimate worse than the figures that release 1.5 listed as missed.
Commit cd43a85 lays both levels out again from the unchanged RTL of 1.6,
with the flow changed at its causes (record of the fourth crosstalk bound):

* the top's ECO stage sizes late paths under the bound's two readings of
  the extracted coupling again, as at 0ef13bf, and the top's repairs take
  0ef13bf's tighter setup budgets on the partial outputs, `partial_ready`
  and the AHB inputs;
* after its other repairs, the ECO stage of each level brings every hold
  under the bound up to a floor with hold cells (top -25 ps, with 15 ps
  more on the paths into the slices; slice -2 ps by its repair
  constraints), and repeats this on each new extraction, since the routes
  of the touched nets moved holds by up to 37 ps; the top's repairs time
  the functional inputs in test too, so that the floor sees shift and
  capture;
* the top's MBIST run register's tree (70.0% of the supply on 1.6) joins
  the quiet nets, and the `scan_clk_top` trunk, behind which the test
  budgets of the functional inputs count, keeps five times the spacing;
* the spare cover, which took one cluster more than the goals count on the
  new placement, narrows its margin from the trial route's overflow by
  steps.

`make crosstalk` in `make signoff` at cd43a85, against 1.5 and the base
layout of 1.6 (worst over every mode; record of the fourth crosstalk bound):

| Figure | 1.5 | 1.6 | after 1.6 |
|---|---|---|---|
| Top, setup under the bound, SS | -97.6 ps | -141.7 ps | -19.0 ps |
| Top, hold under the bound, SS / FF | -37.9 / -32.4 ps | -53.8 / -45.8 ps | -19.1 / -24.1 ps |
| Flat, setup / hold SS / hold FF | -135.0 / -37.9 / -31.7 ps | -141.7 / -52.1 / -45.8 ps | -77.9 / -19.1 / -28.1 ps |
| Slice, setup SS / hold FF | -7.3 / -4.3 ps | +1.1 / -7.1 ps | +0.9 / +1.0 ps |
| Glitch, worst net | 69.0% | 70.0% | 55.0% |
| Glitch, nets over 20% at SS, slice / top | 14 / 30 | 13 / 24 | 13 / 28 |

Every figure is at least that of 1.5; the bound and the glitch target stay
missed and listed (section "What is closed and what is open").

Sign-off on the same layouts: the slice SIGNOFF PASS (signoff-slice-19, 28
checks); the top SIGNOFF OPEN on its DRC 'tool:' row alone
(signoff-engine-13, 28 checks passed, `levels` and goals 7 of 7 among
them; setup +63.6 ps, hold +7.3 ps). The own checks: 17 of 17 passed on the final layouts, the DRC marker check
(3,127 of 3,127 over the slices' SRAMs) and the checks' failing cases too;
CI (`.ci/run`) from a fresh clone of cd43a85 with an empty HOME passed 6
of 6 steps. The cost
over 1.6: 72 hold cells in each slice (32,217 cells, 5,635.5 um2) and 346
cells at the top (19,593 cells, 2,584.7 um2; 1,999 hold cells against
1,385, 5.38% of the cell area against 3.81%). No release run was made on this layout, and it was not
rebuilt from a fresh clone.

## Earlier releases

### Release 1.5

Release 1.5 is a change in metal alone on the routed top of release 1.4,
whose masks are taken as made: `STATUS` bit 2, `ERROR_SEEN`, reads 1 once
a park or retransmit has been dropped, a packet was malformed or a slot
abandoned since reset or the last read of `STATUS`, and `ID` reads
0x534E5203 (interface, section "Error flag"). The slice and the top's cells
are those of 1.4. At its commit the interface, RTL and bench changes were
patches in `eco/`, applied to a copy, and the tree's RTL and `tb/` were
those of 1.4; release 1.6 takes the change into the tree.

From a fresh clone of commit 6e1f914 with an empty `build/`, `make signoff
SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6` built both levels of 1.4 to their
released DEFs, applied the change with its views, mask list and spare
table, and ran the whole sign-off of the slice (signoff-slice-16, SIGNOFF
PASS) and of the ECO's top (signoff-engine-eco-4, SIGNOFF OPEN on its DRC
'tool:' row alone, 29 checks passed, `frozen`, `levels` and goals 12 of 12
among them) with `--record`, the own checks on the ECO's top with their
failing cases, the crosstalk steps and the equivalence proof. `signoff run
--release` then ran in the same clone on the same build, on the slice and
then on the ECO's configuration (record in [runs/](runs/release_1_5.rst)).
Two earlier fresh clones stopped on faults of the build, which the record
lists.

Signed off: the slice (slice-release-5, SIGNOFF PASS, 29 checks).

Not signed off: the ECO's top, which is open on its DRC 'tool:' row alone,
as the top of releases 1.0 and 1.2 to 1.4. Its release run
(engine-eco-release-2), where nothing may be open, ends in SIGNOFF FAIL with
30 checks passed, `frozen`, `levels`, `goals` (12 of 12) and `record` among
them, and `drc` failed on that row.

How the change is made (record of the metal-only ECO of release 1.5):

* `make` rebuilds the routed top of 1.4 from the committed files with the
  final DEF of its release rebuild (sha256 3cfaacb0), and the slice with its
  own (352d60ac). The flow changes made after release 1.4 for the crosstalk
  bound (commit 0ef13bf, record of the third crosstalk bound) are not in
  those masks and have left the flow; they wait for the next base layout.
* `scripts/spare_map.py` maps the logic of `eco/error_seen.logic` onto 24
  spares in six clusters (12 for the OR of the 13 error events, 2 for the
  word decode, 2 for the read values, 7 for the next state and the scan
  mux, and a DFFHQN), each in the cluster nearest the logic that it joins,
  and writes the edit table. The flag's flip-flop is clocked from the
  nearest register leaf and joins scan chain 7 through a spare AO22 as its
  scan mux.
* The 58 changed nets (12 that lose a pin, 22 that gain one, 24 new) are
  routed alone on M2 to M4 with every other wire held, and spliced into the
  DEF of 1.4. The change may use M1 to M4 and V1 to V3; every other metal
  and via layer, and every base layer, is held in `[frozen]`. The mask list
  among the views shows M2 to M4 and V1 to V3 changed and no base layer.
* The ECO's configuration, `signoff/snr_engine_eco.toml`, keeps the top's
  locked limits and sets the change's targets as goals: no cell added,
  removed, moved or resized, at most the 58 nets of the edit table routed
  again, setup at least +25 ps and hold at least +7 ps.

### Release 1.4

Release 1.4 is commit f2707c6: a new base layout of both levels, laid out
from the RTL again with the counters' read clear of release 1.3 in the RTL,
spare cells designed in at both levels, and crosstalk bounded by the
project's own checks. Its build inputs are those of commit bc7fd2a; the
later commits change only records, documents and the pending list.

From a fresh clone of commit bc7fd2a with an empty `build/`, `make signoff
SIGNOFF_JOBS=8 SIGNOFF_JOBS_TOP=6` built both levels to GDS (final DEFs the
same as those first judged at commit 1064ce3), the views with the spare
tables, the whole sign-off runs of the slice (signoff-slice-14) and of the
top (signoff-engine-9) with `--record`, the own checks (16 of 16) with
their failing cases, the DRC marker check, the cell counts, the drop maps
and the crosstalk bound, glitch estimate and exposure table, in 124
minutes. `signoff run --release` then ran in the same clone on the same
build, first on the slice and then on the top, whose `levels` check reads
the slice's release report (record in [runs/](runs/release_1_4.rst)).

Signed off: the slice. `signoff run --release` ends in SIGNOFF PASS with
29 checks passed, the recorded figures compared (slice-release-4).

Not signed off: the top, which is open on its DRC 'tool:' row alone, as in
releases 1.0, 1.2 and 1.3. `signoff run --release`, where nothing may be
open, ends in SIGNOFF FAIL with 29 checks passed, `levels`, `goals` (7 of
7) and `record` among them, and `drc` failed on that row (engine-release-4,
at f2707c6). Its first release run (engine-release-3) had also failed
`levels` on a pending row with nothing left failing under it, which the
command asks to remove; the row left the list in f2707c6.

What changed from 1.3:

* The RTL holds the counters' read clear of release 1.3 (`ID`
  0x534E5202), and the bench is that of 1.3. The ECO stage, its patches
  and its configuration have left the tree; release 1.3 rebuilds at its own
  commit.
* Spare cells (plan, section "Spare cells"): clusters placed after global
  placement, clear of the trial global route's overflow, with every input
  tied low (the flip-flops' clocks too), every output open, and the logic
  and tie cells held from the repairs: 27 clusters in the slice (459 cells,
  53.5 um2, 0.96% of its other cells' area, every standard cell within
  21.1 um of a whole cluster) and 36 at the top (432 cells, 45.7 um2,
  1.82%, 22.5 um). The goals for cell count and area rose by exactly these
  figures before the first layout. Spares stay out of the scan chains, and
  the chain and shift-drop checks count spare flip-flops apart. `make views`
  writes a table of every spare with its kind, location and tie nets.
* Crosstalk (plan, section "Crosstalk"): every clock net and the reset,
  test and BIST trees take twice the spacing. `make crosstalk` bounds the
  delay at each level and flat with the coupling doubled on late paths and
  removed on early ones, estimates the glitch on the quiet nets, and counts
  the exposure of the top's nets over the upper slices.
* The slice's closure: the repairs count port budgets from the register
  that sign-off picks, tree buffers keep one strap pitch from row ends
  beside a macro, outputs take BUFx5, and the placer's seed is chosen among
  six draws (record of the second slice layouts with spare cells). The
  top's nets that the ECO stage lifts to M6 and M7 for slew take three
  times the width there.

Missed and left pending, with causes (records of the first and second
crosstalk bounds): the crosstalk bound, flat setup -135.0 ps and hold
-37.6 ps at SS, slice -7.3 ps setup and -4.3 ps hold at FF, and the glitch
target, 14 slice and 30 top nets over 20% of the supply. The layout
pictures of 1.4 are [runs/snr_engine_1_4_routed.png](runs/snr_engine_1_4_routed.png)
and [runs/snr_slice_1_4_routed.png](runs/snr_slice_1_4_routed.png).

### After release 1.4

Commit 0ef13bf changed the top's flow against the crosstalk bound: the ECO
stage sized up late paths under the bound's two readings, and the repairs
took the port budgets that missed under it tighter. On the layout that it
builds the top read setup -7.5 ps under the bound (-97.3 ps in 1.4) and
flat -68.1 ps, for 433 cells and 56.8 um2 (signoff-engine-10, record of the
third crosstalk bound, picture
[runs/snr_engine_0ef13bf_routed.png](runs/snr_engine_0ef13bf_routed.png)).
It was never released, since release 1.5 keeps the masks of 1.4, and the
flow of the tree is that of 1.4 again.

### Release 1.3

The scripts, patches and configuration that this section names stand at
commit e7c4618; release 1.4 takes the change into the RTL and has removed
them from the tree.

Release 1.3 makes a read of an event counter clear it, so that software no
longer loses the events between its read and its clearing write, and moves
`ID` to 0x534E5202 (interface, section "Counter reads"). It is a
functional ECO on the routed top of release 1.2: the frozen RTL, bench and
scripts stay as they are, so `make` still rebuilds the databases of 1.2,
and the change is two patches in `eco/` that make applies to a copy.
The slice is that of 1.2, with its sign-off and views.

From a fresh clone of commit e7c4618 with an empty `build/`, `make signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_JOBS_TOP=4` rebuilt both levels of 1.2,
applied the ECO and built the views, ran the whole sign-off of the slice
(signoff-slice-9) and of the ECO's top (signoff-engine-eco-2) with
`--record`, and the project's own checks on the ECO's top with their
failing cases, the DRC marker check, the cell counts and the drop maps
(record in [runs/](runs/release_1_3.rst); the ECO and the layouts tried in
the record of the functional ECO). `signoff run --release` then ran on the
slice and, on the same build, on the ECO's configuration.

Signed off: the slice, which is that of 1.2. Its whole run ends in SIGNOFF
PASS (signoff-slice-9, 27 checks; the lock check has nothing to compare in
a clone without the locked files, and passes in the working tree, 2 of 2),
and in `signoff run --release` (slice-release-3: SIGNOFF PASS, 28 checks, the recorded figures compared).

Not signed off: the ECO's top. Its whole run ends in SIGNOFF OPEN with 27
checks passed, among them `frozen` (7 of 7: ports, pins, pin order,
outline, clock tree and placement kept, the 525 removed cells excepted by
name), `equiv` and `rtl` against the patched RTL, the bench, mutants and
gate-level simulation of the patched bench, `levels` and every locked
limit (signoff-engine-eco-2). Two rows stand open on its pending list: the
DRC row of 1.0 to 1.2, a limit of the sign-off command, and the ECO's own
target for rerouted nets. `signoff run --release` on the ECO's
configuration, where nothing may be open, ends in SIGNOFF FAIL with 29
checks passed and only those two rows failed, the recorded figures
compared (engine-eco-release-1, signoff 1.6d).

How the ECO is made:

* The patched RTL is synthesized with the project's script, and an
  equivalence check of the frozen and patched netlists lists the registers
  whose function changed: the 144 counter bits and `ahb_hrdata[1:0]`.
* Their cones in the patched netlist, less the logic that the frozen layout
  already holds, are carried into the routed database of 1.2; the logic
  that drove only the old inputs is swept; the new cells go into the gaps
  with every frozen cell locked; the changed nets are routed incrementally,
  the new cones repaired with every frozen cell and untouched net held, and
  the fill put back; the frozen flow's final stage extracts and writes the
  outputs.
* Its own sign-off configuration, `signoff/snr_engine_eco.toml`, includes
  the locked limits of the top, with a `[frozen]` table that keeps ports,
  pins, pin order, outline, clock tree and placement (the 525 removed cells
  listed by name) and the ECO's own targets below.
* The routed netlist of the ECO is proved equal to the patched RTL by the
  equivalence checker (`make eco-equivalence`), and the top of 1.2 is
  found unequal to it (`make eco-equivalence-case`).

The ECO's own targets, set as goals of its configuration before its first
run (the changed cones of the patched netlist hold 624 cells; the top of
1.2 has 21,189 signal nets):

| Target of the ECO | Goal | 1.3 |
|---|---|---|
| Cells added | at most 1,248 | 760 |
| Cells removed | at most 1,248 | 525 |
| Frozen cells moved | 0 | 0 (and 0 resized) |
| Nets routed again | at most 211 (1%) | 1,777 (missed, pending) |
| Setup at SS, top and flat | at least +25 ps | top +36.4 ps, flat +34.3 ps (port, SS) |
| Hold, every mode and corner, top and flat | at least +7 ps | top +10.1 ps, flat +8.1 ps (FF) |
| Equivalence with the patched RTL | proved | equivalence checker, and sign-off's `equiv` and `rtl` |
| Every locked limit | held | every locked limit passes in signoff-engine-eco-2 |

The rerouted nets miss their target in every layout of this change: each of
the 146 changed register inputs loses its old net and takes a new one with
at least one new input net, about 300 nets before any repair. Three layouts
were tried (record of the functional ECO). The best that meets setup routes
1,777 nets; matching the new cones to frozen logic by function cut that to
1,472, but the cones then hang on frozen gates that may not be resized, and
setup missed by 23.3 ps.

### Release 1.2

From a fresh clone of commit 1987080 with an empty `build/`, `make
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_JOBS_TOP=4` built both levels to
GDS with the ECO stage and the views, ran the whole sign-off of the slice
and then of the top with `--record`, the project's own checks and their
failing cases, the DRC marker check, the cell counts and the drop maps,
in about 110 minutes (record of the release run in
[runs/](runs/release_1_2.rst), of the layouts tried in the record of the
fifth closure). `signoff run --release` then ran on each level. CI passed
on the same commit from a fresh clone with an empty HOME (6 of 6 steps).

Signed off: the slice, SIGNOFF PASS in its whole run (signoff-slice-8,
28 checks) and in `signoff run --release` (slice-release-2: 29 checks,
the recorded figures compared).

Not signed off: the top. Its whole run ends in SIGNOFF OPEN on the pending
DRC row alone (signoff-engine-6, 28 checks passed, every goal of 1.1 met).
`signoff run --release`, where nothing may be open, ends in SIGNOFF FAIL
with 29 checks passed and drc failed on that row (engine-release-2), as it
must while the row stands.

What changed from 1.1:

* Each SRAM clock pin has a clock gate of its own in the macro's wrapper,
  enabled by the access enable that the macro sees. The SRAMs' views charge
  1.345 pJ at every transition of a clock pin, selected or not, and their
  42 clock pins, always clocked, drew about 90 mW of the engine's 181.2.
  This is the one change of the RTL since its freeze, and its review is
  rows G1 to G5 of "Compiegne-SNR recovery engine: design review".
* In the layout each gate stands beside the register leaf nearest its SRAM
  pin, fed two tree levels above that leaf in the slice and one in the top,
  so that the SRAMs are clocked with the registers or ahead of them. The
  slice's hold buffers at SRAM inputs, 490 in 1.1, are gone.
* Each level's views carry the mean clock arrival at its registers, and the
  top balances its tree against the slice's. The Liberty's clock tree path
  attributes, which it used before, now end early at the SRAM clock pins.

The fabric skew through the hierarchy is 53.7 / 33.6 / 26.6 ps at SS / TT
/ FF, from 84.3 / 92.3 / 95.3 ps in 1.1. The cause of 1.1's figure was not
traced, and neither is the share of each change above in the new one.

### Release 1.1

From a fresh clone of commit 6341e2b with an empty `build/`, `make signoff`
built both levels to GDS with the ECO stage and the views, ran the whole
sign-off of the slice and then of the top with `--record`, the project's
own checks and their failing cases, the DRC marker check, the cell counts
and the drop maps (record of the release run in
[runs/](runs/release_1_1.rst), of the levers tried in the record of the
fourth closure).

Not signed off: the slice ends in SIGNOFF OPEN (signoff-slice-7), with 27
checks passed and its two area targets of 1.1 open on their pending rows.
The top ends in SIGNOFF FAIL (signoff-engine-5), with 26 checks passed, its
DRC row and the levels check open, and its power target of 1.1 failed at
181.2 mW against 178; that target was added to the pending list after the
run. `signoff run --release` was not run on either level, since with these
rows open both would fail.

What changed from 1.0, in the layout flow alone:

* The router's repair no longer buffers nets into and over hardened blocks
  against crosstalk, which no sign-off limit asks for. That took 4,400
  buffers out of the top's band.
* Each scan chain is reordered after the clock tree so that registers of
  one clock net follow each other, which took most shift hold buffers off
  the slice's SI pins.
* Hold is repaired with the kit's hold buffers, which give up to twice a
  BUFx2's delay for their area, and keeps 30 ps of setup.
* The slice's outputs are driven by BUFx6f in place of BUFx12f.
* At the top, the nets from the south strip's port buffers to slice pins
  stay out of the repairs, and repair buffers that land in the south strip
  on a lower slice's input go back beside their drivers in the band.

### Release 1.0

Release 1.0 is commit cda53af. From a fresh clone with an empty `build/`,
`make signoff` built both levels to GDS with the ECO stage and the
hand-off views, ran the whole sign-off of the slice and then of the top
with `--record`, the project's own checks and their failing cases, the DRC
marker check, the cell counts and the drop maps (record of the release run
in [runs/](runs/release_1_0.rst)).

Signed off: the slice, SIGNOFF PASS in its whole run (signoff-slice-6) and
in `signoff run --release` (slice-release-1: 29 checks, the recorded
figures compared; run on the clone of a first attempt at commit 1947334,
whose slice is the same to the bit).

Not signed off: the top. Its whole run ends in SIGNOFF OPEN on the pending
DRC row alone (signoff-engine-4). `signoff run --release`, where nothing
may be open, ends in SIGNOFF FAIL with 29 checks passed and drc failed on
that row (engine-release-1), as it must while the row stands.

The first attempt at a release, at commit 1947334, failed the top's
electrical check on three 245 um nets down the west gap (up to 348 ps of
slew against 320); the ECO change of commit cda53af mends them.

## RTL freeze

The RTL was frozen at commit a787895, unchanged since commit 0a8f8d4. The
one change since is that of release 1.2, commit e7b95cd: each SRAM wrapper
clocks its macro through a clock gate of its own, for the power that the
SRAMs' views charge at every clock edge. It went through the design review
(rows G1 to G5). Release 1.3 left the frozen RTL as it was and made its
change, the counters' read clear (reviewed in rows E1 to E14), as a
functional ECO on the routed top. Release 1.4 takes that change into the
RTL: the register file is now exactly the patched file of 1.3 (`ID`
0x534E5202), the bench is that of 1.3, and the ECO stage has left the
tree. With the slice at the specification's 54% utilization, the
slice core is 132.192 x 111.24 um (14,705 um2, on a die of 134.352 x 113.4
um, 15,236 um2), and the top die is 292.752 x 292.68 um (85,683 um2), with
the slices 11.952 um apart and 6.048 um from the west, east and south
edges. These outlines are goals of the locked limits. Release 1.5 leaves
the RTL and bench of the tree as those of 1.4 and holds its change, the
error flag `ERROR_SEEN` and `ID` 0x534E5203 (reviewed in rows F1 to F16),
as patches in `eco/`, made in metal alone on the routed top of 1.4.
Release 1.6 takes that change into the RTL and mends six faults of it
(reviewed in rows H1 to H6): the slice gains the `occupied` output, and the
slice's flow now holds the frozen core rather than deriving it from the
synthesized area.

## What is closed and what is open

Closed: the specification and the plan, the Murphi models of the protocol,
the reference model, the RTL of both levels at full size with the read
clear of release 1.3, the error flag of release 1.5 and the mends of the six
RTL faults after 1.5, the testbench with a case for each of those faults,
constraints for the four modes at both levels, the flow from synthesis to
GDS at both levels with spare insertion and an ECO stage on the detailed
routes, the hand-off views of both levels with the spare table, spare cells
at both levels with their own check (and the shift-drop check's branch for
spare flip-flops, seen to fail on the routed slice with one spare's clock
joined to a clock net), and every target of release 1.1 and of the
requirements in release 1.6 but those listed below. Release 1.6's base
layout: the slice signed off (signoff-slice-18, slice-release-6), the top
open on its DRC 'tool:' row alone (signoff-engine-12, engine-release-5),
each of the six faults shown by a run
that fails on the RTL of 1.5 and passes on 1.6. The layout after 1.6
(commit cd43a85): the slice signed off (signoff-slice-19), the top open on
its DRC 'tool:' row alone (signoff-engine-13), and every figure of the
crosstalk bound and the glitch estimate at least that listed for release
1.5. The two findings of the
review of release 1.5 that stood as that change was laid out (F1, the read
terms after the read multiplexer's last gates, and F5, no spacing rule on
the change's new nets) no longer apply: in 1.6 the flag is synthesized and
laid out from the RTL with the rest of the top.

Open:

* The crosstalk bound and the glitch target, missed on every layout
  measured (records of the first to fourth crosstalk bounds). On the layout
  of commit cd43a85 the top reads setup -19.0 ps (SS) and hold -19.1 ps (SS) / -24.1 ps (FF)
  under the bound, flat -77.9 / -19.1 / -28.1 ps, and the slice meets both (+0.9 ps of setup
  at SS, +1.0 ps of hold at FF); 13 / 28 nets (slice / top) stay over 20%
  of the supply by the glitch estimate, the worst at 55.0% (a reset branch in the band). Every
  figure is at least the one that release 1.5 listed (section "After
  release 1.6"). What is left: port paths, whose budget counts from the
  mean clock arrival with no common clock path to take back, which the ECO
  stage brings up to a floor of -25 ps with hold cells (a repair to zero
  took 980 hold cells at the top of 1.4, over the 6% target); the slices'
  output buses into the partial arbiter (flat setup); and for glitch, the
  long reset and test nets in the band, which would need cutting into
  shorter buffered pieces (not tried). Both stand in `signoff/pending`
  under the own checks' keys. The bound also has known gaps: no coupling
  between the top's wires and the slices' wires beneath them, and no
  faster-neighbour case (plan, section "Crosstalk").
* The placer's seed of the slice is chosen among draws (seed 3 of six),
  since its cell count and area move by about 300 cells and 30 um2 between
  draws; on the mended RTL seed 3 gives 32,145 cells and 5,631.3 um2, and
  with the hold floor under the crosstalk bound 32,217 cells and
  5,635.5 um2, within the goals by 242 cells and 18.0 um2.
* Top DRC, a limit of the sign-off command. The only judged rule with
  markers is M4.W.3 (3,127 in signoff-engine-13 after 1.6, 2,417 in
  signoff-engine-12 of 1.6, 2,651 in signoff-engine-8 of 1.4, 3,223 in
  signoff-engine-6 of 1.2). In every run and seed so far every marker lay
  over an SRAM inside a slice (own check `check-drc-markers`: 3,127 of 3,127 in
  signoff-engine-13), on the M4 of
  the vias that join the SRAMs' 0.096 um M4 supply pins to their M5
  straps. The top's DRC draws as LEF pins only the black boxes placed at
  its own level, so the pins of the SRAMs inside the slice's GDS are
  missing there. The slice's own runs, which draw them, show none. The
  project's SRAM via check stands in: every one of the 7,758 supply vias
  over the slice's SRAMs, and of the 3,736 over the top's, lies wholly on a
  pin of its net. The item stands in `signoff/pending` with a reason that
  starts with `tool:`; signoff 1.6d still shows it in signoff-engine-13.
* Release 1.6 and the layout after it were not rebuilt with `make signoff`
  from a fresh clone; their figures come from the working build, which was
  empty when the work on 1.6 began and whose stages make built again from
  the inputs of cd43a85.
* The walker's skipped ticks let an idle slice's gate close at any tick
  period; the idle power check measures the idle state at the bench's tick
  period only, so the gain at short periods is not measured.
* Five surviving mutants that no test of the specified behaviour can catch:
  at the top, 16 (the NACK queue's quiet ignores a read in flight, which
  only starts a BIST run one cycle earlier); in the slice, 10, 16 and 25
  (the wheel's March sequencer, 26 in the draws of 1.5), which change
  nothing at the ports, and 17, which only slows the drain's beats, for
  which the interface gives no rate. The slice's 16 is the reset
  synchronizer's select, numbered 15 in the draws before release 1.2. The
  reasons are in the record of the second mutation run. Both draws pass
  their thresholds (signoff-slice-19 and signoff-engine-13).

Decisions to know:

* The AHB-Lite port keeps the plan's full width, and `ahb_htrans[0]` and
  `ahb_hwdata[31:24]` are listed under `[[allow]]` as unread inputs: this
  slave treats SEQ and NONSEQ alike and IDLE and BUSY alike, and no register
  has a bit above 23.
* Routed parasitics in the ECO and final stages come from OpenROAD's
  extraction, which sign-off runs, with the kit's via resistances. The
  router's own extraction read a capture hold path 31 ps better than
  sign-off (record of the third closure).
* Below the band only the south strip has rows. Nets that run down the
  west gap between them are routed again on M6 and M7 in the ECO when they
  come within 300 ps of slew, repair buffers that land in the strip on a
  lower slice's input go back beside their drivers in the band, and the
  nets from the strip's port buffers to slice pins stay out of the repairs.
* The layout tool's buffering against crosstalk is turned off at both
  levels, since no sign-off limit asks for it; turned on at the top it
  added 4,415 cells and made the project's crosstalk bound worse (record of
  the third crosstalk bound; tools/README.rst).
* Port delays count from the mean clock arrival at the top's own registers,
  as in the top's sign-off, where each slice is a timing view without
  registers, and flat timing reads its constraints the same way.
* The own shift-drop check gives M8 and M9 the extraction rules'
  resistance, and takes its activity from a shift simulation of the routed
  netlists with random scan data, and as a bound from every register
  changing on every shift cycle.

## Tests

The test command is `make ci`, which `.ci/run` calls after checking the
machine's tools. It runs, in order:

1. the sign-off command's lock, design, bench, mutant and coverage checks on
   the top, whose bench runs the slices' RTL too;
2. the slice from RTL through global placement, spare insertion and scan
   stitching, failing on an unconstrained endpoint, a constraint that
   matches nothing, an illegal macro or an unconnected supply, then the
   floorplan and scan check, which must also fail on a bad floorplan
   (`tests/cases/`);
3. equivalence of that netlist, spares included, with the RTL;
4. the sign-off command's early checks on the placed slice and on the top's
   synthesized netlist;
5. the failing cases of the project's own checks (`tests/cases/`), the
   spare check (also with an edit table), the chain check through a scan
   mux and the crosstalk and glitch judges among them, each of which must
   fail, with the equivalence check on a netlist whose output is inverted.

It prints one line per step and ends with `N passed, N failed`.

`make model` runs the Murphi protocol models (outside CI, about five
minutes), and `make checks` the project's own checks on the built levels.
`make bench` runs every bench run in the simulator. The ECO of release 1.5
(`eco/`, `scripts/masks.mk`, `signoff/snr_engine_eco.toml`) runs at commit
6e1f914 and is not part of the build or CI.

## Building

| Target | What it makes |
|---|---|
| `make signoff` | both levels from RTL to GDS with their spares and views, the whole sign-off run of the slice and then of the top (figures recorded in `runs/signoff.csv`), the project's own checks on the final layouts with their failing cases, the DRC marker check, the cell counts, the drop maps, and the crosstalk bound, glitch estimate and exposure table (record of release 1.6); pass `THREADS=8` to repeat the layouts of 1.6, since the thread count is part of every stage's stamp |
| `make crosstalk` | the crosstalk bound at each level and flat, the glitch estimate and the exposure table of the final layouts, under `build/checks/crosstalk/` |
| `make snr_slice-gds`, `make snr_engine-gds` | a level from RTL to its GDS and layout picture, under `build/LEVEL/` |
| `make views` | the hand-off views of both levels, in `build/LEVEL/views/`: GDS, netlist, LEF (the top's with its bump footprints on M9), Liberty at SS, TT and FF (one corner a session) with the mean clock arrival at the registers beside each, SPEF under each corner's name, the SDC of every mode written out and the table of every spare cell with its kind, location and tie nets; `build/views.txt` lists them with their sizes |
| `make drop-maps` | pictures of the static drop of each level and rail, at full load from the sign-off run and in shift from the own check, in `build/drop_maps/` |
| `make cell-kinds` | each level's placed cells by kind, in `build/LEVEL/reports/cell_kinds.txt` |
| `make check-drc-markers` | every M4.W.3 marker of the top's sign-off DRC must lie over an SRAM inside a slice |
| `make flow-slice`, `make flow-engine` | a level from RTL to detailed placement |
| `make checks` | the project's own checks on the built levels (`CHECK_STAGE=final` for the final layouts) |
| `make check-sync-netlist` | the top's netlist with one synchronizer stage held for a late edge, in two cases: the reset synchronizer at the release of `rst_n`, and the TAP's done synchronizer when `rst_n` falls after a passing memory BIST run; `SYNC_NETLIST` names the top's netlist (such as `build/snr_engine/1_synth.v`) and `SYNC_SLICES` the slice's netlist or, as `SYNC_SLICES='$(snr_slice_RTL)'`, its RTL |
| `make bump-sources` | the sign-off configuration's bump points, from the top's bump table |
| `make count-lanes` | slice cell counts at four and eight lanes |
| `make early` | the sign-off command's early checks on both placed levels |
| `make equivalence` | the slice's stitched netlist against its RTL |

`build/` is made on first use and is never committed. A stage reruns only
when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation
and equivalence checking each run one tool; [tools/README.rst](tools/README.rst)
names them, with their versions and the step each one runs. OpenROAD
extracts the routed parasitics and draws the layout pictures, KLayout
merges the GDS and draws the drop maps, and Verilator runs the bench
inside sign-off.

## Documents

* [doc/plan.rst](doc/plan.rst): the specification with its floorplan and clocking.
* [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
* [doc/design_review.rst](doc/design_review.rst): the review table.
* [doc/integration.rst](doc/integration.rst): notes for chip integration.
* [runs/](runs/README.rst): the run table and run records.
