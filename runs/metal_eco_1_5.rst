==============================
Metal-only ECO of release 1.5
==============================

Release 1.5 adds the error flag ``ERROR_SEEN`` in ``STATUS`` bit 2 and moves
``ID`` to 0x534E5203 (interface, section "Error flag"). The masks of the top
of release 1.4 are taken as made, so the change is made in the metal layers
alone, with the spare cells that the top of 1.4 already holds. The slice is
that of 1.4. ``make`` rebuilds the routed top of 1.4 from the committed
files, with the final DEF of the release rebuild (sha256 3cfaacb0...), and
applies the change to it.

How the change is built
-----------------------

The interface, RTL and bench changes are three patches in ``eco/``, which
``make eco-source`` applies to a copy under ``build/eco/source``. The RTL and
``tb/`` of the tree stay those of 1.4. The patched RTL is synthesized with
the top's script as the reference netlist of the ECO (``files.synth``),
which is never laid out. The stages after that, all under
``build/eco/snr_engine`` and stamped like the flow's stages:

#. ``scripts/spare_map.py`` maps the logic of ``eco/error_seen.logic`` onto
   spares. Each ``signal`` line names the pin of the routed top that drives
   an existing net, each gate line is one spare in the function of its
   kind, and ``drive`` lines move base pins onto the new logic. The script
   picks, gate by gate, the spare of a kind that can take the function
   (a NAND2 may also be an AOI21 or OAI21 with one input left on its tie
   net) in the cluster nearest the logic that it joins, hangs the flag's
   flip-flop on the nearest leaf of the register tree, and cuts it into the
   scan chain after a neighbour on that leaf. It writes the edit table
   (instance, pin, old net, new net), 79 rows.
#. ``flow/metal_eco.tcl`` reads the DEF of 1.4, makes the edits, destroys
   the wires of the 12 nets that lose a pin, turns every other net's wires
   into special wires so that the router takes them as fixed shapes, and
   routes the 58 changed nets alone. New nets and nets routed again keep
   to M2 to M4. A net that only gains pins keeps its wires and gets a
   branch.
#. ``scripts/splice_routes.py`` writes the changed nets into the DEF of
   1.4 and keeps every other line of it. It fails if a changed net gains or
   loses a wire outside M1 to M4 and V1 to V3.
#. The spliced DEF is read into a database and the flow's final stage
   writes the netlist, DEF and parasitics, then the GDS, the picture and
   the hand-off views, with the mask list and the spare table after the
   change.

The logic on the spares
-----------------------

The change takes 24 spares in six clusters, all near the register file and
the slice capture registers.

=================  ======  ==============================================================
function           spares  from
=================  ======  ==============================================================
error event OR     12      the 13 event registers (QN), malformed after its inverter
word decode        2       the read multiplexer's own decodes of word 1 and HADDR[6:2]
read value         2       bit 0 (``ID``) and bit 2 (``STATUS``) of the read multiplexer
next flag          7       capture enable of ``ahb_hrdata``, reset, scan enable
flag register      1       DFFHQN on ``clknet_leaf_115``, in chain 7 after ``tick[21]``
=================  ======  ==============================================================

The events arrive on four-input trees of NAND2 and NOR2 spares (an AO22
with its B pair tied low serves as an AND2). The read multiplexer already
decodes word 1 (``_19240_``), HADDR[3:2] not 0, HADDR[5:4] 0 and HADDR[6]
0, so the decodes take two spares instead of five on the address
buffers, whose nets run up to M7. The capture enable of ``ahb_hrdata``
(``rebuffer4082``) is the RTL's accepted read. The flag's D is an AO22 whose
A pair carries the function and whose B pair is its scan mux (scan enable,
the neighbour's QN); an inverter of the scan enable and a NAND2 with the
reset hold the A pair low in shift and in reset. Bit 2 of the read value
now reaches ``ahb_hrdata[2]`` through an AO22 and the inverter
``_19266_``, whose input moved from the read multiplexer to the AO22, and
bit 0 through an OAI21 that takes the AO32's input ``A3``. The inverter
``_19234_``, which drove that input, is left without a load.

Layers of the change
--------------------

The change may use M1 to M4 and the vias V1 to V3, and the configuration
holds every other metal and via layer in ``[frozen]``. The spares' pins are
on M1, and every spare lies within 25 um of a whole cluster of the logic
that it joins, which M2 to M4 reach. M1 stays in the list because the
``frozen`` check counts the lower enclosure of every new V1 via as M1
wiring (52 such changes when M1 was held, in a trial of that check alone);
the mask list shows the M1 mask itself unchanged, since the enclosures lie
on the pins.

Routing the changed nets
------------------------

The first routes were judged at the splice, before any sign-off run.

* A net that only gains pins was first routed as a net of its own from the
  nearest of its pins, with the old net's wires held. The router found no
  way into that pin, on which the held wires stand, and stopped.
* Left regular with its wires, such a net gets a branch, and the old wires
  stay. Without per-net layers the branches of ten nets used M5 to M7. With
  M2 to M4 set on every changed net, the branches to the malformed event,
  the scan enable and the reset net still landed on those nets' M5 wires.
  The malformed event is now taken after its output inverter, the scan
  enable from the nearest scan register whose enable net lies in M1 to M4
  (``net144``), and the reset from a copy in M1 to M4 (``net4711``); the
  logic file may list several pins of one function, and the map takes the
  first whose net has no wire above M4.
* A malformed branch that met a rerouted tie net at the inverter's pin left
  an end-of-line violation that the router did not clear, and the router
  then routed the branch net again whole, its M5 and M6 wires too. With the
  cluster's other inverter the route was clean.
* In the first full layout the AO22 of bit 2 stood 30 um from the read
  multiplexer (its target was pulled toward the flag's flip-flop), and
  ``ahb_haddr[6]`` to ``ahb_hrdata[2]`` read +14.7 ps at SS in the flow. The
  gates on the paths from the AHB-Lite inputs now take their spares first,
  and the two AO22s are placed near the pins that they drive; that path
  then read +56.6 ps, and the flow's worst setup at SS is +56.6 ps.

Every splice reports the changed nets with their shapes
(``reports/changed_nets.txt``): 12 nets routed again, 24 new and 22
branches, all on M1 to M4 and V1 to V3.

Targets of the ECO
------------------

Set as goals of ``signoff/snr_engine_eco.toml`` before its first run.
Figures are from its first whole run (signoff-engine-eco-3, commit c0fbd81 with the views
of 2aba1ea), with the flat figures from the own checks on the same layout.

=============================================  ==========  ==========
target                                         goal        result
=============================================  ==========  ==========
cells added, removed, moved, resized           0           0, 0, 0, 0
nets routed again (from the edit table)        at most 58  58
setup at SS, top                               +25 ps      +56.8 ps
hold, every mode and corner, top               +7 ps       +7.4 ps
setup at SS, flat                              +25 ps      +57.9 ps (ports), +72.4 ps
hold, every mode and corner, flat              +7 ps       see own checks
fabric skew through the hierarchy              100 ps      62.9 ps (SS)
=============================================  ==========  ==========

First whole run (signoff-engine-eco-3)
--------------------------------------

28 checks passed, among them ``frozen`` (20 of 20, the flag's flip-flop
allowed as a new sink of the tree), ``equiv``, ``rtl``, ``slack``, ``bench``
(the patched bench, twelve runs), ``gatesim``, ``mutants``, ``coverage``,
``lvs``, ``ir`` and ``goals`` (12 of 12). It failed on::

    FAIL  drc          3 of 4 items passed
          fail rule/M4.W.3: 2651 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  levels       0 of 1 items passed
          fail snr_slice: no run of its own has judged this GDS
    FAIL  record       27 of 29 items passed
          fail excepted_endpoints: 7454, recorded as 7450 (within 0.02)
          fail power_mw: 20.42, recorded as 109.28 (within 2.19)

The DRC markers are those of 1.4, over the slices' SRAMs, and the row
stands in ``signoff/pending`` as a 'tool:' row. ``levels`` needs the
slice's own run in the same build, which gives the top its slices' power
too (20.4 mW without it), and ``record`` compared with the rows that
release 1.3's ECO left under the same name; the release build makes both
with ``--record``.

Equivalence and mask list
-------------------------

The equivalence checker proved the ECO's routed netlist equal to the
patched RTL (``make eco-equivalence``, scan and test mode held off, from a
reset), and found the routed top of 1.4 unequal to it (``make
eco-equivalence-case``, exit 1), as it must. The mask list (``make
mask-list``) XORs every GDS layer of the ECO's top with that of 1.4 and
compares the placed instances: M2, M3, M4, V1, V2 and V3 differ, no base
layer differs, and all 323,793 instances of the top and 198,352 of the
slice stand where they stood. On a copy of the GDS of 1.4 with one cell
moved by one site it fails and names the cell (``make
check-mask-list-case``).
