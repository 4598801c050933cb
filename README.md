# Compiegne-SNR recovery engine

The selective-NACK recovery engine of an AI fabric switch, in ASAP7 at
800 MHz. When a reduction slot misses its deadline, the reduction tree parks
the slot's FP32 partial and its missing-child bitmap here. The engine NACKs
the lagging children with backoff per child, merges their late BF16
retransmits into the partial, and sends the partial out once it is complete
or its slot has run out of attempts. It is built as four hardened slices
(`snr_slice`, 64 slots each) under a top (`snr_engine`) that steers beats,
arbitrates NACKs, and holds memory BIST and an IEEE 1149.1 TAP.

![The routed top up to M7: the band along the north edge, the four slices below it, and the lower slices' buses crossing the upper slices on M7](runs/snr_engine_routed.png)

The routed top, drawn up to M7 from its GDS (release 1.0, commit cda53af).

## Targets and results

Every figure below comes from the release run of commit cda53af: `make
signoff` from a fresh clone with an empty `build/` (runs signoff-slice-6 and
signoff-engine-4, and the project's own checks on the same layouts), unless
its row names another run. [runs/](runs/README.rst) holds the run table and
the records.

The slice is **signed off**: its whole run ends in SIGNOFF PASS, and so
does its release run (`--release`). The top is **not signed off**: its
whole run ends in SIGNOFF OPEN, with every check passed but drc, which is
open on its pending row, M4 width markers inside the slices that come of a
limit of the sign-off command (see the open items below).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate, balanced workload | at least 1000 beats per 1000 cycles | 1000 | signoff-slice-6 (bench) |
| Rate, uniformly random slots | reported | 911 | signoff-slice-6 (bench) |
| Arrival to bitmap update | at most 6 cycles | 5, upper and lower slice | signoff-slice-6 (bench) |
| Wheel expiry to NACK out | at most 10 cycles | 8, upper and lower slice | signoff-slice-6 (bench) |
| Memory BIST through the TAP | every macro passes; a fault is seen | 30 of 30 pass in RTL and on the routed netlists; stuck, coupling and disturb faults seen | bench `test=bist`, `test=bist_fault`; own netlist BIST check and its bad case |
| Slice cells (planned 26,000) | at most 52,000 | 28,361 synthesized, 33,631 placed | signoff-slice-6 |
| Top cells of its own (planned 12,000) | at most 24,000 | 12,221 synthesized, 24,599 placed | signoff-engine-4 |
| Whole engine (planned 116,000 placed) | reported | 125,665 synthesized, 159,123 placed (4 x 33,631 + 24,599); the repairs add 16% to the slice and 49% to the top | signoff-slice-6, signoff-engine-4; record of the third closure |
| Slice utilization | 54% | 53.9% at floorplan, 62% routed | signoff-slice-6 |
| Outline | slice at most 15,236 um2, top at most 85,683 um2 | 15,236 and 85,683 um2 | signoff-slice-6, signoff-engine-4 |
| Setup at SS, 800 MHz, four modes | slack at least 0 | slice +71.7 ps; top +29.6 ps | signoff-slice-6; signoff-engine-4 |
| Hold at SS, TT and FF, four modes | slack at least 0 | slice +7.0 ps (function, FF); top +7.1 ps (shift and capture, FF) | signoff-slice-6; signoff-engine-4 |
| Flat timing, registers and ports, four modes | slack at least 0 | setup +28.9 ps (port, function, SS), hold +8.4 ps (FF), 102 of 102 checks | own flat timing |
| Fabric skew through the hierarchy | at most 100 ps | 48.7 ps at SS, 50.2 at TT, 56.0 at FF | own flat timing |
| Scan clock insertion | within 100 ps at every corner | spread 22.6 ps at SS, 22.9 at TT, 33.1 at FF | own flat timing |
| Shift offsets at the registers | at least 1.5 ns apart | at least 1.95 ns | own flat timing |
| Static IR drop, slice share | at most 0.4% | 0.30% | signoff-slice-6 |
| Static IR drop, top share | at most 2.0% | 1.84% (12.9 mV) | signoff-engine-4 |
| Static drop in shift, gates open | each level's share | simulated activity: slice 0.070% VDD, 0.068% VSS; top 0.388%, 0.534%. Every register each cycle: slice 0.107%, 0.125%; top 0.547%, 0.557% | own shift-drop check |
| Power at full load, TT | reported | slice 35.6 mW; engine 182.7 mW with the four slices | signoff-slice-6; signoff-engine-4 |
| Idle standard-cell power | at most 15% of full load | 9.8% | own idle-power check |
| Slew, capacitance, fanout | the library's limits | both levels pass | signoff-slice-6; signoff-engine-4 |
| Hold-buffer area | under 10% of cell area | slice 2.69%, top 8.76% | own cell check |
| SLVT share | at most 32% | slice 5.3%, top 5.1% | own cell check |
| Scan chains | 8 per level, within 10% of the mean | 8 x 1,045 slice; 8 x 349 to 350 top; all 40 shift on the routed netlists | own chain and scan shift checks |
| DRC, LVS | clean | slice clean (three seeds); top LVS clean, DRC M4.W.3 markers inside the slices alone (pending, a sign-off limit), all over the slices' SRAMs | signoff-slice-6, drc-slice-seed11 and 12; signoff-engine-4, drc-top-seed21 and 22; own marker and SRAM via checks |
| Line and branch coverage | 90% | 99.5% of lines, 96.5% of branches | signoff-engine-4 |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; slice 26 of 30 and 20 of 20 | signoff-engine-4; signoff-slice-6 |

## Release 1.0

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

The RTL is frozen at commit a787895, unchanged since commit 0a8f8d4. With
the slice at the specification's 54% utilization, the slice core is 132.192
x 111.24 um (14,705 um2, on a die of 134.352 x 113.4 um, 15,236 um2), and
the top die is 292.752 x 292.68 um (85,683 um2), with the slices 11.952 um
apart and 6.048 um from the west, east and south edges. These outlines are
now goals of the locked limits.

## What is closed and what is open

Closed: the specification and the plan, the Murphi models of the protocol,
the reference model, the RTL of both levels at full size, the testbench,
constraints for the four modes at both levels, the flow from synthesis to
GDS at both levels with an ECO stage on the detailed routes, the hand-off
views of both levels, the slice's sign-off, the top's hold margin (at least
+7.1 ps in every mode and corner, with the flow's extraction now that of
sign-off), flat timing of port paths, and the project's own checks, which
all pass on the release layouts.

Open:

* Top DRC, a limit of the sign-off command. In every window that the top's
  DRC draws, the only judged rule with markers is M4.W.3, and every marker
  lies over an SRAM inside a slice (own check `check-drc-markers`; 7,666 of
  7,666 with seed 22, 5,197 of 5,197 with seed 21), on the M4 of the vias
  that join the SRAMs' 0.096 um M4 supply pins to their M5 straps. The
  top's DRC draws as LEF pins only the black boxes placed at its own level,
  so the pins of the SRAMs inside the slice's GDS are missing there and the
  vias' ends stand alone. The slice's own runs, which draw them, show none
  with three seeds. The project's SRAM via check stands in too: every one of
  the 7,758 supply vias over the slice's SRAMs, and of the 3,736 over the
  top's, lies wholly on a pin of its net. The item stands in
  `signoff/pending` with a reason that starts with `tool:`; signoff 1.6d
  still shows it.
* Five surviving mutants that no test of the specified behaviour can catch:
  at the top, 16 (the NACK queue's quiet ignores a read in flight, which
  only starts a BIST run one cycle earlier); in the slice, 10, 15 and 26,
  which change nothing at the ports, and 17, which only slows the drain's
  beats, for which the interface gives no rate. The reasons are in the
  record of the second mutation run. Both draws pass their thresholds.
* Setup at the top is +29.6 ps at SS (2.4% of the period), on the input
  paths from `nack_ready` and the AHB inputs, whose budgets take 680 and
  625 ps of the period.

Decisions to know:

* The AHB-Lite port keeps the plan's full width, and `ahb_htrans[0]` and
  `ahb_hwdata[31:24]` are listed under `[[allow]]` as unread inputs: this
  slave treats SEQ and NONSEQ alike and IDLE and BUSY alike, and no register
  has a bit above 23.
* Routed parasitics in the ECO and final stages come from OpenROAD's
  extraction, which sign-off runs, with the kit's via resistances. The
  router's own extraction read a capture hold path 31 ps better than
  sign-off (record of the third closure).
* Three nets of about 245 um run down the west gap from the band to the
  south strip, where no row lies for a buffer. The ECO routes nets that it
  leaves over the slew limit again on M6 and M7.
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
2. the slice from RTL through global placement and scan stitching, failing on
   an unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply, then the floorplan and scan check, which
   must also fail on a bad floorplan (`tests/cases/`);
3. equivalence of that netlist with the RTL;
4. the sign-off command's early checks on the placed slice and on the top's
   synthesized netlist;
5. the failing cases of the project's own checks (`tests/cases/`), each of
   which must fail, with the equivalence check on a netlist whose output is
   inverted.

It prints one line per step and ends with `N passed, N failed`.

`make model` runs the Murphi protocol models (outside CI, about five
minutes), and `make checks` the project's own checks on the built levels. `make bench` runs every bench run in the simulator.

## Building

| Target | What it makes |
|---|---|
| `make signoff` | both levels to GDS with their views, the whole sign-off run of the slice and then of the top (figures recorded in `runs/signoff.csv`), the project's own checks on the final layouts and their failing cases, the DRC marker check, the cell counts and the drop maps |
| `make snr_slice-gds`, `make snr_engine-gds` | a level from RTL to its GDS and layout picture, under `build/LEVEL/` |
| `make views` | the hand-off views of both levels in `build/LEVEL/views/`: GDS, netlist, LEF (the top's with its bump footprints on M9), Liberty at SS, TT and FF (one corner a session), SPEF under each corner's name and the SDC of every mode written out; `build/views.txt` lists them with their sizes |
| `make drop-maps` | pictures of the static drop of each level and rail, at full load from the sign-off run and in shift from the own check, in `build/drop_maps/` |
| `make cell-kinds` | each level's placed cells by kind, in `build/LEVEL/reports/cell_kinds.txt` |
| `make check-drc-markers` | every M4.W.3 marker of the top's sign-off DRC must lie over an SRAM inside a slice |
| `make flow-slice`, `make flow-engine` | a level from RTL to detailed placement |
| `make checks` | the project's own checks on the built levels (`CHECK_STAGE=final` for the final layouts) |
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
