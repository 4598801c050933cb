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

The routed top, drawn up to M7 from its GDS (layout of commit 2bf9e0b).

## Targets and results

The slice is **signed off**: its whole sign-off run ends in SIGNOFF PASS
(run signoff-slice-4, commit 0eb2d68). The top is **not signed off**: its
whole run ends in SIGNOFF OPEN, with 28 checks passed and one item open on
the pending list, M4 width markers inside the slices that come of a limit of
the sign-off command (run signoff-engine-2, commit a787895; see the open
items below). Figures name the run in [runs/](runs/README.rst) and the
commit they come from; all layouts are those of commit 2bf9e0b.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained rate, balanced workload | at least 1000 beats per 1000 cycles | 1000 | signoff-slice-4 (bench), 0eb2d68 |
| Rate, uniformly random slots | reported | 911 in sign-off's run; 920 and 931 with seeds 1 and 2 | signoff-slice-4; bench `test=random`, 86847a0 |
| Arrival to bitmap update | at most 6 cycles | 5, upper and lower slice | signoff-slice-4 (bench) |
| Wheel expiry to NACK out | at most 10 cycles | 8, upper and lower slice | signoff-slice-4 (bench) |
| Memory BIST through the TAP | every macro passes; a fault is seen | 30 of 30 pass in RTL and on the routed netlists of both levels; stuck, coupling and disturb faults seen | bench `test=bist`, `test=bist_fault`; own netlist BIST check, 2bf9e0b |
| Slice cells (planned 26,000) | at most 52,000 | 28,361 synthesized, 33,631 placed | signoff-slice-4 |
| Top cells of its own (planned 12,000) | at most 24,000 | 12,381 synthesized, 24,131 placed | signoff-engine-1 |
| Slice utilization | 54% | 53.9% at floorplan, 62% routed | signoff-slice-4 |
| Setup at SS, 800 MHz, four modes | slack at least 0 | slice +71.7 ps; top +57.7 ps | signoff-slice-4; signoff-engine-2 |
| Hold at SS, TT and FF, four modes | slack at least 0 | slice +7.0 ps; top +0.6 ps (capture, FF) | signoff-slice-4; signoff-engine-2 |
| Fabric skew through the hierarchy | at most 100 ps | 73.9 ps at SS, 66.5 at TT, 63.9 at FF | own flat timing, 2bf9e0b |
| Scan clock insertion | within 100 ps at every corner | 56.0 ps at SS, 50.9 at TT, 44.8 at FF | own flat timing, 2bf9e0b |
| Shift offsets at the registers | at least 1.5 ns apart | at least 1.94 ns | own flat timing, 2bf9e0b |
| Static IR drop, slice share | at most 0.4% | 0.30% | signoff-slice-4 |
| Static IR drop, top share | at most 2.0% | 1.76% (12.3 mV) | signoff-engine-2 |
| Static drop in shift, gates open | each level's share | slice 0.071%; top 0.40% VDD, 0.54% VSS | own shift-drop check, 2bf9e0b |
| Idle standard-cell power | at most 15% of full load | 10.0% | own idle-power check, 2bf9e0b |
| Slew, capacitance, fanout | the library's limits | both levels pass | signoff-slice-4; signoff-engine-1 |
| Hold-buffer area | under 10% of cell area | slice 2.69%, top 7.40% | own cell check, 2bf9e0b |
| SLVT share | at most 32% | slice 5.3%, top 4.3% | own cell check, 2bf9e0b |
| Scan chains | 8 per level, within 10% of the mean | 8 x 1,045 slice; 8 x 349 to 350 top; all 40 shift on the routed netlists | own chain and scan shift checks, 2bf9e0b |
| DRC, LVS | clean | slice clean; top LVS clean, DRC 2,665 M4.W.3 markers inside the slices, where the top's check does not draw the slices' SRAM pins (pending, a sign-off limit); own SRAM via check: every via over an SRAM lies on its pin | signoff-slice-4; signoff-engine-1; own SRAM via check, 2bf9e0b |
| Line and branch coverage | 90% | passed | signoff-slice-4 |
| Mutants | 26 of 30 and 14 of 20 | passed at both levels; the survivors are listed under open items | signoff-slice-4; signoff-engine-1 |

## RTL freeze

The RTL is frozen at commit a787895. It has not changed since commit
0a8f8d4; the runs of the layout closure called for no RTL change. With the
slice at the specification's 54% utilization, the slice core is 132.192 x
111.24 um (14,705 um2, on a die of 134.352 x 113.4 um, 15,236 um2), and the
top die is 292.752 x 292.68 um (85,683 um2), with the slices 11.952 um apart
and 6.048 um from the west, east and south edges (run signoff-slice-4 for
the slice, signoff-engine-1 for the top). A later RTL change needs a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: the specification and the plan, the Murphi models of the protocol,
the reference model, the RTL of both levels at full size, the testbench,
constraints for the four modes at both levels, the flow from synthesis to
GDS at both levels with the slice's hand-off views and an ECO stage on the
detailed routes, the slice's sign-off, and the project's own checks, which
all pass on the final layouts (`make checks` on the layouts of commit
2bf9e0b, 12 of 12; the SRAM via check, added after that run, passes on the
same layouts).

Open:

* Top DRC, a limit of the sign-off command: 2,665 M4.W.3 markers in the
  windows that it drew (run signoff-engine-1), all inside the slices, on the
  M4 of the vias that join the slices' SRAMs' 0.096 um M4 supply pins to
  their M5 straps. The top's check draws as LEF pins only the black boxes
  placed at its own level, so the pins of the SRAMs inside the slice's GDS
  are missing there and the vias' ends stand alone. The slice's own run,
  which draws them, shows none. The project's own SRAM via check stands in:
  every one of the 7,758 supply vias over the slice's SRAMs, and of the
  3,736 over the top's, lies wholly on a pin of its net. The item stands in
  `signoff/pending` with a reason that starts with `tool:`.
* Surviving mutants, which still need a test that kills them: at the top,
  16 (`u_nack_queue.in_flight` stuck at 0 in the queue's quiet logic) and
  28 (`linger` compare inverted in `u_slice_enable`); in the slice, 10
  (`wheel_write_data[44]` stuck at 1), 15 (`test_mode` inverted in the reset
  synchronizer's bypass), 17 (`u_drain.read_pending` stuck at 1 in the
  drain count) and 26 (the March sequencer's `reset | !run` stuck at 0).
  Both draws pass their thresholds.
* The hold margin at the top is thin: +0.6 ps in capture at FF.

Decisions to know:

* The AHB-Lite port keeps the plan's full width, and `ahb_htrans[0]` and
  `ahb_hwdata[31:24]` are listed under `[[allow]]` as unread inputs: this
  slave treats SEQ and NONSEQ alike and IDLE and BUSY alike, and no register
  has a bit above 23.
* Eight capture paths into the NACK arbiter, which sign-off read up to
  13.2 ps short of hold at FF while the flow's own timing had 5 to 15 ps to
  spare, are padded by the ECO stage from a list written from that sign-off
  run (`flow/snr_engine.hold_endpoints.txt`, by `scripts/hold_endpoints.py`).
* Flat timing judges register and memory paths only. Port delays count from
  a mean clock arrival, which in a flat session takes in the slices'
  registers, so port paths are only reported there (hold -4.4 ps at FF on
  `nack_data[54]`); sign-off judges them with each slice as a macro.
* The own shift-drop check gives M8 and M9 the extraction rules' resistance,
  and its activity is assumed (every register toggling 0.5 per shift cycle),
  not simulated.

## Tests

The test command is `make ci`, which `.ci/run` calls after checking the
machine's tools. It runs, in order:

1. the sign-off command's lock, design, bench and mutant checks on the top;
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
| `make signoff` | both levels to GDS, the whole sign-off run of the slice and then of the top, the project's own checks on the final layouts and their failing cases |
| `make snr_slice-gds`, `make snr_engine-gds` | a level from RTL to its GDS and layout picture, under `build/LEVEL/` |
| `make views` | the slice's hand-off views in `build/snr_slice/views/`: LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and the SDC of every mode |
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
names them, with their versions and the step each one runs. OpenROAD and
KLayout draw the pictures, and Verilator runs the bench inside sign-off.

## Documents

* [doc/plan.rst](doc/plan.rst): the specification with its floorplan and clocking.
* [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
* [doc/design_review.rst](doc/design_review.rst): the review table.
* [doc/integration.rst](doc/integration.rst): notes for chip integration.
* [runs/](runs/README.rst): the run table and run records.
