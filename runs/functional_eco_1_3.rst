=============================
Functional ECO of release 1.3
=============================

Release 1.3 makes a read of an event counter clear it (interface, section
"Counter reads") and moves ``ID`` to 0x534E5202. The layout of release 1.2
is frozen, so the change is made as an ECO on the top's routed database of
1.2, which ``make`` still rebuilds from the frozen RTL and scripts. The slice
is untouched: its database, views and sign-off of 1.2 stand.

How the ECO is built
--------------------

The RTL change and the bench change are two patches in ``eco/``, which
``make eco-source`` applies to a copy under ``build/eco/source``; a patch
that does not apply stops the build, and CI. The stages after that, each
stamped like the frozen flow's stages, all under ``build/eco``:

#. Synthesis of the patched top with the project's synthesis script. This
   netlist is the ECO configuration's ``files.synth``.
#. The registers whose function changed, by an equivalence check of the two
   synthesized netlists with registers paired by name: 146 points, the 144
   counter bits and ``ahb_hrdata[1:0]`` (``ID``). Synthesis does not keep
   its structure across the change: the whole design is mapped at once, and
   a structural compare marked 3,098 register inputs as changed.
#. The cones of those 146 inputs in the patched netlist (624 cells), less
   the nets whose driver and cone match a frozen net that the layout still
   holds (``scripts/eco_cones.py``): 549 cells to add.
#. The patch on the routed database (``flow/functional_eco.tcl``): fill
   removed, new cells created and connected, the 146 register inputs moved
   to them, the logic that drove only those inputs swept back to registers,
   ports and shared logic (525 cells), new cells placed at the centre of
   their frozen neighbours and legalized into the gaps with every frozen
   cell locked. The changed nets are routed incrementally and extracted, the
   new cones repaired on the global routes' parasitics with every frozen
   cell and untouched net held (``set_dont_touch``), the repaired nets routed
   again, and the fill put back.
#. The frozen flow's final stage on that database: netlist, DEF, parasitics,
   then GDS, picture and the top's hand-off views.

``scripts/frozen_except.py`` writes the removed cells into the ``[frozen]``
table of ``signoff/snr_engine_eco.toml``, which keeps ports, pins, pin
order, outline, clock tree and placement.

Targets of the ECO
------------------

Set as goals of the ECO's configuration before its first run:

* Cells added and cells removed each at most 1,248, twice the 624 cells of
  the changed cones in the patched netlist.
* No frozen cell moved (``cells_moved`` 0).
* Nets routed again at most 211, 1% of the 21,189 signal nets of the top
  of 1.2.
* Setup at SS at least +25 ps and hold at least +7 ps in every mode and
  corner, at the top and in flat timing, and every locked limit.
* The ECO's netlist proved equal to the patched RTL by the equivalence
  checker and by sign-off's ``equiv`` and ``rtl`` checks.

Three layouts
-------------

Figures of cells and nets compare the final DEF with that of 1.2, counted
as sign-off's ``frozen`` check counts them (a removed, new or rewired net
counts once); setup is the flow's final timing at SS.

==========================================  =======  =======  =====  ======  ======  =====
layout                                      added    removed  moved  nets    setup   hold
==========================================  =======  =======  =====  ======  ======  =====
1. structure, repairs before routing        934      525      0      2,250   +33.0   +10.1
2. structure, repairs on the routed patch   760      525      0      1,777   +33.2   +10.1
3. function, repairs on the routed patch    543      288      0      1,472   −23.3   +10.1
==========================================  =======  =======  =====  ======  ======  =====

1. The first layout repaired the new cones on placement estimates before
   any routing, with only the frozen cells held. The estimates read the new
   cones at −603 ps, and the repairs resized over a thousand cells and put
   222 buffers in, some on frozen nets (two hold buffers on a slice's scan
   input), which all had to be routed again.
2. The second routes the patch first (−674 ps at SS on the extracted
   wires: the synthesized cones carry no buffers on their 16-load clears)
   and repairs on the global routes' parasitics with the untouched nets held
   as well. This is the layout of release 1.3.
3. The third matched new nets to frozen nets by their values over 4,096
   random vectors and over the equivalence check's witnesses, taken both
   ways, so that each changed register's new case is among the vectors.
   It reused 161 more nets, and the equivalence proof would have caught a
   false match. But the new cones then hang on frozen decode gates, which
   may not be resized, and the path from ``ahb_haddr[10]`` through the
   frozen address decode to ``counter[10]`` missed by 23.3 ps.

The rerouted nets are over the 1% in every layout, and no layout of this
change can meet it: each of the 146 changed inputs loses its old net and
takes a new one with at least one new input net, about 300 nets before any
repair. The best layout that meets timing routes 1,777 nets (525 removed,
771 new, 481 rerouted, of which 164 keep their pins and were moved by the
router). The target stays in ``signoff/pending`` with that figure.

First whole run (signoff-engine-eco-1)
--------------------------------------

The first whole run of the ECO's configuration, on layout 2, passed 26
checks, among them ``frozen`` (7 of 7, 525 removed cells allowed by name),
``equiv``, ``rtl``, ``slack`` (setup +36.4 ps, hold +10.1 ps), ``mutants``
(one survivor, 16, as on the top of 1.2), ``coverage``, ``gatesim``, ``lvs``
and ``ir``. It failed on::

    FAIL  design       13 of 14 items passed
          fail bench/runs: 20 runs (at most 12)
    FAIL  drc          3 of 4 items passed
          fail rule/M4.W.3: 3215 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  levels       0 of 1 items passed
          fail snr_slice: no run of its own has judged this GDS
    FAIL  goals        10 of 11 items passed
          fail nets_rerouted: 1777 (at most 211)
    ERROR record       run: runs/signoff.csv has no row for snr_engine-eco

The bench had eight new runs beside the frozen twelve, and sign-off allows
twelve. The directed read cases now run inside ``test=registers`` and the
reads during traffic inside both ``test=random`` runs, so the ECO's bench
keeps the frozen twelve entries. The DRC markers are those of 1.2 (the own
marker check puts all 3,215 over the slices' SRAMs), and its row joins the
pending list as a 'tool:' row. ``levels`` and ``record`` need the slice's
own run and ``--record``, which the release build gives.

Bench and equivalence
---------------------

On the patched RTL the ECO's twelve runs pass (``make eco-bench``). With the
patched bench on the RTL of 1.2 the new checks fail, as they must::

    +test=registers:       BENCH FAIL   register 00000040 reads 00000004, expected 00000000
    +test=random +seed=1:  BENCH FAIL   PARKS_ACCEPTED: 109 reads and the final count add up to 6084, expected 1141
    +test=random +seed=2:  BENCH FAIL
    +test=resets +seed=5:  BENCH FAIL   ID reads 534e5201 (the ID alone)

The equivalence checker proved the ECO's routed netlist equal to the
patched RTL (``make eco-equivalence``, scan and test mode held off, from a
reset), and found the top of 1.2 unequal to it (``make
eco-equivalence-case``, exit 1), as it must.

Top setup of release 1.2
------------------------

The top's setup at SS fell from +62.1 ps in 1.1 to +36.3 ps in 1.2. Both
releases were rebuilt and their worst paths read by group (flow's final
timing, +58.7 and +34.2 ps). In both the worst path is an AHB-Lite input
into ``u_registers``: ``ahb_haddr[5]`` to ``ahb_hrdata[1]`` in 1.1,
``ahb_hwdata[0]`` to ``prescaler[12]`` in 1.2. The later clock tree of 1.2
(mean register arrival 427.4 to 454.9 ps at SS) moved the port budgets'
reference and the capture clock together, within 0.7 ps. The loss is in
the gates: on ``prescaler[12]`` the data path went from 418.4 to 446.9 ps.
In 1.1 the global-route estimate read the clock 15 ps worse than the routed
tree, 36 endpoints failed there, and the setup repair sped those paths up by
about 30 ps that routing then gave back. In 1.2 the estimate was close and
the paths stayed near the hold repair's 30 ps setup floor. The later tree
also raised the hold needed at the input ports (hold cells behind
``ahb_hwdata`` 23 to 41, behind ``contrib_data`` 70 to 341), and two of
them sit on the 1.2 worst path (62.5 ps).

After the ECO the worst path is still ``ahb_hwdata[0]`` to
``prescaler[12]``, which the ECO does not touch (+33.2 ps in the flow's
final timing, +36.4 ps in sign-off). The new paths from the AHB-Lite
address into the counters follow at +36.6 ps (``counter[10]``).

Clock-to-output of ``ahb_hrdata[0]``
------------------------------------

The top's slow Liberty view of 1.3 gives ``ahb_hrdata[0]`` a clock-to-output
arc about 43 ps longer than that of 1.2. Traced after the release, in the
layout tool's timing at SS with the views' constraints and the final
parasitics of each release's database (the release clones of 1.2 and 1.3):
the output path is the register's QN, an inverter and the port buffer in
both, 638.7 ps at the port in 1.2 and 684.5 ps in 1.3. The inverter's net
also feeds the register's hold-value gate (an AO32 of its enable mux). In
1.2 that gate stood beside the inverter (14.4 um of wire, 2.8 fF); the ECO
swept it with the old cone of the register's input, and its replacement in
the new cone landed in a gap 48 um west (60.1 um of wire, 7.1 fF), so the
inverter's output slew rose from 50 to 112 ps and the inverter and buffer
take 43 ps more. The port still meets its output budget: sign-off's
slack at the top is at least +36.4 ps on every path (signoff-engine-eco-2).
``ahb_hrdata[1]``, also in a new cone, gains 9.5 ps at the port: 2.9 ps in
its clock arrival and 10.4 ps in its register's clock-to-output, less 3.8
ps in the gates after it.

Crosstalk
---------

Neither sign-off nor the project analyses crosstalk noise or delta delay,
and the router's noise cures are off at both levels since release 1.1. A
same-layer measure on the routed top of 1.2 (length, length over the
slices, longest run beside another net on the next track) finds the most
exposed nets are the lower slices' buses (``in_data``, ``out_data``,
``req_child`` of ``u_slice2`` and ``u_slice3``) crossing the upper slices
on M7: 706 nets run beside another signal for a slice's whole height
(113.4 um), 143 of them with neighbours on both sides. No reset, scan
enable or clock is among the 20 most exposed by length or by run; the one
reset net with a full-height run is ``rst_n`` to ``u_slice3`` beside
``u_slice1``'s scan enable (114.5 um). The clock roots have double spacing.
In release 1.0, with the cures on, the router put 22 cells on the reset
nets alone (4 on ``rst_n``, 16 on the synchronized reset tree, 2 on the
port reset, none on ``jtag_trst_n``) and 4,657 in the whole top, found by
rerunning each repairing stage of 1.0 with the cures on and off. The
measure is geometry only: no coupling was extracted, and no timing window
or switching relation was looked at. The ECO changes none of this.
