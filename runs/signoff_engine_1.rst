==============================
Whole sign-off runs of the top
==============================

The top's layouts of commit 2bf9e0b were judged by whole runs of ``signoff
run signoff/snr_engine.toml -j 3 --record``, each in a clean copy of the
repository at the commit named, with the built layouts of both levels copied
in. With three jobs, the flat top of about 159,000 placed cells kept the
machine under 11 GB in use. A run took 41 minutes.

signoff-engine-1
----------------

Commit aed81fa. A first start at commit 3c1906a was stopped once its
structure check had failed on nine unread AHB inputs, which aed81fa lists
under ``[[allow]]`` with their reason. The run passed 27 checks, DRC and LVS
of the merged GDS among them, and failed two::

    fail rule/M4.W.3: 2665 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (7.32, 7.20) in snr_engine, (7.54, 7.20) in snr_engine, (9.70, 7.20) in snr_engine and 2662 more; stock blocks have none
    fail snr_slice: no run of its own has judged this GDS; see 'signoff help levels'

The markers sit on the M4 of the vias that join the SRAMs' M4 supply pins
to the M5 straps of the SRAM grids. Those pins are 0.096 um tall, four times
the M4 minimum width, and the via's M4 takes the same height. All 2,665 lie
below the band, inside the slices. The rule marks a wire end of that
height, and on a real pin the via's ends are no wire ends, since the pin's
metal carries on past them. The SRAMs have no layout, and the top's check
draws as LEF pins only the black boxes placed at its own level (its note
names fakeram7_256x34, fakeram7_64x28 and fakeregfile_128x64), so inside the
slices the vias' ends stand alone. The slice's own run, which draws its
SRAMs' pins, showed none. The project's SRAM via check
(``scripts/check_sram_vias.py``) finds every supply via over an SRAM wholly
on a pin of its net: 7,758 of 7,758 in the slice, 3,736 of 3,736 at the
top. The item stands on the pending list as a limit of the sign-off
command.

The levels check wants the slice's own passing run in the same build
folder, as ``make signoff`` leaves it. This copy held only the top.

Figures of the run (the top's rows of ``runs/signoff.csv``): setup +57.7 ps
and hold +0.6 ps (capture, FF) over four modes and three corners, drop
1.76% (12.3 mV), 40.4 mW, 12,381 synthesized and 24,131 placed cells, die
85,682.7 um2.

signoff-engine-2
----------------

Commit a787895, the same layouts, with the M4 markers on the pending list
and the slice's run of signoff-slice-4 placed in the build folder.

It passed 28 checks, levels among them, and ended in SIGNOFF OPEN, with drc
the only item open, under its pending row::

    SIGNOFF OPEN snr_engine (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of signoff-engine-1, except the power, which now
counts each slice copy with its own run's power: 182.6 mW in all. Excerpts
of both runs are in ``signoff/snr_engine-1.txt`` and
``signoff/snr_engine-2.txt``.
