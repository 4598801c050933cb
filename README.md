# Compiegne-SNR recovery engine

The selective-NACK recovery engine of an AI fabric switch, in ASAP7 at
800 MHz. When a reduction slot misses its deadline, the reduction tree parks
the slot's FP32 partial and its missing-child bitmap here. The engine NACKs
the lagging children with backoff per child, merges their late BF16
retransmits into the partial, and sends the partial out once it is complete
or its slot has run out of attempts. It is built as four hardened slices
(`snr_slice`, 64 slots each) under a top (`snr_engine`) that steers beats,
arbitrates NACKs, and holds memory BIST and an IEEE 1149.1 TAP.

![The top after detailed placement: the band with its six macros along the north edge, the four slices below](runs/snr_engine_placed.png)

The top after detailed placement (run placed-1, commit 0a8f8d4).

## Targets and results

The design is **not signed off**. Both levels reach a routed database with
no router violation. The slice passed 23 of its 28 judged checks in a whole
sign-off run (signoff-slice-1); its five misses were then fixed in the
layout of commit 7f29e8e and checked by group, without a second whole run.
The top has been judged by check groups only. Figures name the run in
[runs/](runs/README.rst) and the commit they come from.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained rate, balanced workload | at least 1000 beats per 1000 cycles | 1000 | bench `test=workload`, 86847a0 |
| Rate, uniformly random slots | reported | 920 and 931 | bench `test=random`, 86847a0 |
| Arrival to bitmap update | at most 6 cycles | 5, upper and lower slice | bench `test=latency`, 86847a0 |
| Wheel expiry to NACK out | at most 10 cycles | 8, upper and lower slice | bench `test=latency`, 86847a0 |
| Memory BIST through the TAP | every macro passes; a fault is seen | 30 of 30 pass in RTL; stuck, coupling and disturb faults seen as specified; the slice netlist passes in gate-level simulation | bench `test=bist`, `test=bist_fault`; signoff-slice-1, 76524f4 |
| Slice cells (planned 26,000) | at most 52,000 | 28,367 at `MERGE_LANES` = 4 | first-synthesis, 0a8f8d4 |
| Top cells of its own (planned 12,000) | at most 24,000 | 12,742 | first-synthesis, 0a8f8d4 |
| Slice utilization | 54% | 53.9% at floorplan, 61.8% routed | signoff-slice-1, 76524f4 |
| Setup at SS, 800 MHz, four modes | slack at least 0 | slice +76.0 ps; top +49.1 ps (sign-off slack checks) | slice-closure-1, engine-closure-4, 7f29e8e |
| Hold at SS and FF, four modes | slack at least 0 | slice +10.5 ps; top +4.5 ps | slice-closure-1, engine-closure-4, 7f29e8e |
| Fabric skew through the hierarchy | at most 100 ps | 108.6 ps at SS (own flat timing, layouts before 7f29e8e) | flat-timing row of the pending list |
| Scan clock insertion | within 100 ps at every corner | SS: 361 to 482 ps; FF: within 50 ps | engine-closure-4, 7f29e8e |
| Static IR drop, slice share | at most 0.4% | 0.29% VDD, 0.28% VSS (grid and ir checks) | slice-closure-1, 7f29e8e |
| Static IR drop, top share | at most 2.0% | not run | open |
| Idle standard-cell power | at most 15% of full load | 9.7% (own check on the routed-1 layouts) | own idle-power check, 9c95b7e |
| Slew | the library's limits | slice passes; top 105 pins over at SS | slice-closure-1, engine-closure-4, 7f29e8e |
| Hold-buffer area | under 10% of cell area | slice 1.9%, top 5.3% | slice-closure-1, engine-closure-4 |
| SLVT share | at most 32% | slice 2.2%, top 3.6% | own check, routed-1 and placed-1 |
| Scan chains | 8 per level, within 10% of the mean | 8 x 1,045 slice; 8 x 349 to 350 top; all 40 shift in simulation | placed-1, own scan shift check |
| DRC, LVS | clean | slice clean (routed-1); top not run | signoff-slice-1 |
| Line and branch coverage | 90% | passed | signoff-slice-1 |
| Mutants | 26 of 30 and 14 of 20 | top draw 28 of 30 and 20 of 20; slice draw 26 of 30 and 20 of 20 | mutant checks of both levels, 86847a0 |

## What is closed and what is open

Closed: the specification and the plan, the Murphi models of the protocol,
the reference model, the RTL of both levels at full size, the testbench
(twelve runs, all passing, coverage above 90%), constraints for the four
modes at both levels, and the flow from synthesis to a routed database at
both levels, with the slice's hand-off views.

Open, listed in `signoff/pending` with their figures:

* Slice: a second whole sign-off run on the layout of 7f29e8e, and the
  record of its figures.
* Top: a whole sign-off run, with DRC, LVS and static drop from the bumps;
  105 slew pins on the lower slices' long nets; balanced scan-clock trunks
  at the slow corner; fabric skew through the hierarchy in flat timing. The
  GDS of both levels was last merged before the closure runs.
* The project's own check of static drop in the shift workload is not
  written, and its flat timing does not yet run the test modes on the
  constraints of 7f29e8e, which name the slices' scan clock pins.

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
| `make flow-slice`, `make flow-engine` | a level from RTL to detailed placement, under `build/LEVEL/` |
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
