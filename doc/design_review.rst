==============================================
Compiegne-SNR recovery engine: design review
==============================================

The architecture plan was reviewed before any design work, by working concrete
cases through it, and its findings are R1 to R15 of the design review record.
A second review of the specification, done the same way, gave S1 to S6. D1
came from the floorplan arithmetic in "Compiegne-SNR recovery engine: plan".
G1 to G5 came from the same kind of review of the SRAM clock gates of release
1.2, a change of the clock plan (plan, section "Clocks and modes"). E1 to E14
came from the review of the counters' read clear of release 1.3, a late
functional change made as an ECO on the routed top (interface, section
"Counter reads"). E1 to E4 are faults; E5 to E14 are the cases that the
review had to work, found correct. B1 to B14 came from a review of the spare
cells and the crosstalk bound of release 1.4 before the first layout (plan,
sections "Spare cells" and "Crosstalk"). B1 to B8 are faults, and B9 to B14
are cases that were worked through the plan and the flow and found correct.
F1 to F16 came from the review of the error flag of release 1.5, a
metal-only change on the routed top of 1.4 made with its spare cells, worked
on the change as first mapped while its first routes were tried, and
finished after its first full layout and before its first sign-off run
(interface, section "Error flag", and section "Error flag of release 1.5"
below). F1 to F5 are faults,
and F6 to F16 are cases found correct.
Every row names the bench run, model or script that shows it closed. Bench
runs are selected with ``+test=NAME`` and the Murphi models run with ``make
model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A retransmit accepted just before its slot's last expiry is still
       merging when the expiry drains the slot as abandoned. The drain reads
       beats before the merge writes them, and the merge later closes and
       drains the slot again. One park gives two packets, one of them torn.
     - serious
     - An in-flight count per slot from acceptance to the last merge write.
       An expiry of a slot in flight moves to the next row. Emptying the
       bitmap closes the slot, and only closing or abandonment starts a
       drain.
     - ``test=review`` (last acceptance from 16 cycles before to 2 after the
       last expiry, one and two children missing), ``make model``
     - closed: test=review and make model pass (RTL)
   * - R2
     - A slot is freed and parked again before a wheel bit of its earlier
       schedule fires. The old bit NACKs the new occupant early, and a freed
       slot can be drained as abandoned. Because the wheel is not reset, a
       start from all ones expires all slots.
     - serious
     - A due row per slot. A walk acts only on slots that are PARKED and due
       in its row, clears the row afterwards and never skips a row.
     - ``test=review`` (park again within the retry interval, start from all
       ones and from random states with 300 idle ticks)
     - closed at RTL (test=review, test=idle); gate-level start from all ones open
   * - R3
     - Two slots missing the same child expire in one tick. The second
       request meets the hold set by the first and is suppressed, but its
       attempt still counts. Slots are abandoned without being NACKed.
     - serious
     - Every request is answered as issued or held. The attempt count rises
       only when a request of the expiry was issued, a held request is tried
       again at the next expiry, and an accepted retransmit ends the hold.
     - ``test=review`` (two slices, one tick, one child, attempt limit 1),
       ``make model``
     - closed: test=review and make model pass (RTL)
   * - R4
     - With four beats of ingress and a credit loop of about five cycles,
       every park stalls the port, and the rate falls to 0.7 to 0.9 beats per
       cycle. The latency table missed a stage and gave 6 edges of 6.
     - serious
     - Eight beats of ingress with a credit per beat, parks included in the
       balanced workload, and the dispatch register doubling as the column
       register (5 edges).
     - ``test=workload`` (``FIGURE beats_per_kcycle`` at least 1000, park
       burst to one slice), ``test=latency`` (both limits, upper and lower
       slice)
     - closed: 1000 beats per kilocycle, park burst without a stall (RTL)
   * - R5
     - The 24-bit hold-until tick wraps, and a child left alone for 2^23
       ticks looks held and its slots are abandoned without a NACK. From an
       all-ones start every child is held and ``nack_valid`` is unknown.
     - serious
     - Valid flip-flops per child cleared by reset and BIST, a modular
       compare, a scrub that clears passed holds within 2^22 ticks, and base
       shifted by the cap below 2^23.
     - ``test=cases`` (``TICK`` written just past a hold plus 2^23),
       four-state reset simulation
     - closed: test=cases passes (RTL)
   * - R6
     - Reset falls during a contribution handshake and the beat is lost. An
       idle slice's closed gate hides reset from its flip-flops and
       synchronizer, and a BIST after reset does not end.
     - serious
     - Ready outputs forced low by the synchronizer's output at once, slice
       enables computed in the top and held high through reset, slice
       synchronizer ahead of its gate, minimum reset length specified.
     - ``test=resets`` (minimum-length reset with idle slices then a park to
       every slice in the first ready cycle, reset in a contribution
       handshake and in an AHB data phase), ``test=bist`` (BIST right after
       reset), the same on the gate-level netlist
     - closed: test=resets and test=bist pass on the RTL and in sign-off's
       gate-level runs of both levels (signoff-slice-4, signoff-engine-1)
   * - R7
     - After a BIST the TAP's start bit stays set, and a later ``rst_n``
       alone starts March C- again while traffic flows. A BIST with slots
       parked clears their bitmaps and wheel bits while they stay PARKED, so
       they never drain.
     - serious
     - A start request with an acknowledge that reset loads from the
       synchronized request. A run quiets the engine and ends with slot
       tables, pointers and backoff valid bits reset.
     - ``test=bist`` (BIST with eight slots parked), ``test=resets`` (BIST
       to done, ``rst_n`` alone, then traffic with every BIST select
       watched)
     - closed: test=bist and test=resets pass (RTL)
   * - R8
     - Slices of 124 x 104 um with 12 um channels and 12 um to the die edges
       need 284 x 280 um, not the 264 x 270 um stated. At 264 x 270 um a
       slice shrinks to 114 x 99 um and 62% utilization.
     - serious
     - 12 um between slices and 6 um to the west, east and south edges, the
       die derived from the slice outline (277.2 x 277.7 um planned).
     - floorplan check (utilization, channel widths, pin sides), die and
       core areas from sign-off at both levels
     - closed: channels of 11.952 um and edges of 6.048 um pass the
       floorplan check; slice core 14,705 um2, top die 292.752 x 292.68 um
       (signoff-slice-4, signoff-engine-1)
   * - R9
     - Two 50 um grids offset by 25 um put bumps 35 um apart. On a true
       checkerboard each rail has half the bumps, and the top's drop was
       estimated at 1.9 to 2.4% against a 1.8% share.
     - serious
     - A 50 um VDD/VSS checkerboard of pad footprints on M9 (36 bumps, 18 per
       rail). The 2.4% is shared as 0.4% slice and 2.0% top, and the split
       may move at RTL freeze within the 2.4%.
     - sign-off ``ir`` at both levels with the footprints as sources, own
       static-drop script for shift
     - closed: sign-off drop 0.30% in the slice and 1.76% at the top; shift
       drop 0.071% and 0.54% (signoff-slice-4, signoff-engine-1, own
       shift-drop check)
   * - R10
     - In capture the top's scan clock travels about 220 um and lags the
       slices' by about 0.2 ns. The roughly 1,300 bits from the slices into
       the top then need hold buffers of about 12% of the top's cell area.
     - serious
     - Balanced scan clock trunks with the five insertions within 100 ps at
       every corner, which also keeps the shift offsets 1.9 ns apart.
     - capture insertion and shift offsets script, flat capture hold and
       hold-buffer area scripts
     - closed: capture insertion within 56.0 ps at SS, 50.9 at TT and 44.8
       at FF, shift offsets at least 1.94 ns apart, top hold buffers 7.4% of
       its cell area (own flat timing and cell checks on the layouts of
       2bf9e0b)
   * - R11
     - A retransmit cut after beat 1 leaves the slice waiting for beats 2 and
       3 with credits held. A duplicate park's data beats overwrite a partial
       that already holds merged children.
     - minor
     - A cut packet is closed by an abort marker, every beat of a dropped
       packet is dropped, and the outcomes are specified and counted.
     - ``test=review`` (retransmit cut at every beat, data without header,
       duplicate park)
     - closed: test=cases passes (RTL)
   * - R12
     - Two requests for one child on consecutive cycles both read the backoff
       word before either writes it, and both are issued. The single-port
       queue cannot push and pop in one cycle.
     - minor
     - A grant at most every other cycle, which lets the write land before
       the next read, and queue push and pop on alternate cycles.
     - ``test=review`` (one child missing in four slices parked in one tick:
       one NACK issued, three held, then issued in order)
     - closed: test=review passes (RTL)
   * - R13
     - Delays outside 1 to 127 alias on the 128-row wheel, a limit above 15
       is never reached, and an equality compare misses a limit lowered
       below a running count.
     - minor
     - Register ranges that match the wheel and the counts, greater-or-equal
       compares, new values applied from the next schedule or expiry.
     - ``test=review`` (writes to every configuration register with eight
       slots parked)
     - closed: test=review passes (RTL)
   * - R14
     - The 577 west pins in the 48 um band have only 500 places on M4 at
       two-track spacing.
     - minor
     - Pins on M4 and M6 (838 places on 46 um), and no M6 strap in the
       first 12 um from the west edge.
     - floorplan check (pin sides and layers), pin placement log
     - closed: floorplan check passes on both levels (placed-1), and both
       levels route clean (signoff-slice-4, signoff-engine-1)
   * - R15
     - At four lanes a slice has about 18,000 to 20,000 cells and sits below
       54% in an outline sized for eight.
     - minor
     - The outline is derived from the first synthesis count once
       ``MERGE_LANES`` is set.
     - cell counts at first synthesis for both values in runs/, floorplan
       check (utilization)
     - closed: counts in runs, first-synthesis
   * - S1
     - Two retransmits for one slot overlap in the merge pipeline. The first
       one's last merge write clears the single in-flight flag, and the slot
       can drain before the second one's last merge write.
     - serious
     - A 2-bit in-flight count per slot, and drain and expiry wait until it
       is zero (interface, section "Slot life", rules 2, 4a and 5).
     - ``test=review``, ``make model``
     - closed: test=cases and make model pass (RTL)
   * - S2
     - A late NACK answer acts on a slot that has changed since its expiry
       began. It can abandon a slot that has closed, or reschedule the next
       occupant.
     - serious
     - The answers of an expiry apply only if the slot is still PARKED and
       has not been emptied or parked again since the expiry began (rule
       4c).
     - ``test=review``, ``make model``
     - closed: test=cases and make model pass (RTL)
   * - S3
     - With a toggle-style start, ``jtag_trst_n`` clears the request while
       the acknowledge stays 1, which reads as a new toggle and starts a BIST
       run.
     - serious
     - A four-phase level request. Only a request seen high while the
       acknowledge is low starts a run, and clearing it never does
       (interface, section "Memory BIST and the TAP").
     - ``test=bist``, ``test=resets``
     - closed: test=resets and test=bist pass (RTL)
   * - S4
     - A slot is abandoned as soon as its last NACK is issued, and the
       answer to that NACK is always dropped. At an attempt limit of 1
       nothing is ever recovered.
     - serious for the function
     - The limit is tested at the start of an expiry (rule 4b), so the slot
       stays PARKED for one retry interval after its last NACK.
     - ``test=review``, ``make model``
     - closed: test=cases and make model pass (RTL)
   * - S5
     - The scrub clears the backoff level along with the hold, and the
       backoff does not grow.
     - serious for the function
     - Two flip-flops per child, hold valid and level valid, and the scrub
       clears only hold valid (interface, section "Backoff").
     - ``test=cases``
     - closed: test=cases passes (RTL)
   * - S6
     - A slot whose requests are always held issues nothing. Its attempt
       count stays put and it is not abandoned.
     - serious
     - A per-slot expiry count and the ``EXPIRY_LIMIT`` register. The slot
       is abandoned when its expiry count reaches the limit (rule 4b).
     - ``test=review``, ``make model``
     - closed: test=cases and make model pass (RTL)
   * - D1
     - The die arithmetic took the slice core for its outline. The outline
       is the core plus 1.08 um on each side. At 272 x 274 um the 124 x 104
       um example then leaves 19.7 of the 24 um of gaps needed across the
       die and 13.7 of the 18 um needed up it, and the 12 um channels and
       6 um edges cannot both be kept.
     - minor
     - The die is derived from the outline, 277.2 x 277.7 um with the planned
       slice.
     - floorplan check (channel widths)
     - closed: channels of 11.952 um and edges of 6.048 um pass the
       floorplan check; slice core 14,705 um2, top die 292.752 x 292.68 um
       (signoff-slice-4, signoff-engine-1)
   * - G1
     - A gate's enable is the macro's access enable, computed from registers
       through the access multiplexers. It must settle before the clock rises
       at the gate, which is fed from the tree above the registers' leaves
       and so sees the clock earlier than the registers do. A late enable
       drops an access.
     - serious
     - The gate is the kit's latch-based ICG, whose enable the timer checks
       as a setup path like a register's. The enable paths are those of the
       macros' own enable pins, which had over 200 ps to spare at SS in the
       layouts of the fifth closure.
     - sign-off slack (setup at every corner and mode), bench runs on the
       final netlists
     - closed: setup passes in every mode and corner at both levels
       (signoff-slice-8, signoff-engine-6), and the twelve bench runs pass
       on the final netlists of both
   * - G2
     - The gate adds its delay to the SRAM's clock. With the kit's 50 ps of
       hold at every SRAM input, a later SRAM clock needs more hold buffers,
       and the area targets of the slice are already missed.
     - moderate
     - The gate is fed from the tree above the nearest register leaf (two
       levels in the slice, one in the top), so that the SRAM's clock
       arrives with or ahead of the registers'. The paths into the SRAMs
       keep their setup margin.
     - sign-off hold and setup; hold buffers by their endpoints (record of
       the fifth closure)
     - closed: hold passes in every mode and corner at both levels
       (signoff-slice-8 +8.1 ps, signoff-engine-6 +10.1 ps); no hold buffer
       stands at an SRAM input in the slice, 33 in the top (record of the
       fifth closure)
   * - G3
     - A register file's read and write clocks now come from two gates. If
       they arrive apart, a read and a write of one word at the same edge
       could return the new word, where the design relies on the old one.
     - serious
     - Both gates of a register file stand beside the same leaf and hang on
       the same tree net, so their arrivals differ by a few ps of wire. The
       bench's runs on the final netlists exercise both ports; whether they
       read and write one word at the same edge was not counted.
     - ``test=review``, ``test=cases`` on the final netlists; clock arrival
       of both pins (record of the fifth closure)
     - closed: read and write clocks within 0.4 ps at SS and FF (record of
       the fifth closure); ``test=review`` and ``test=cases`` pass on the
       final netlists (signoff-slice-8, signoff-engine-6)
   * - G4
     - In shift, a gate whose test enable is low would stop its SRAM's clock,
       and a gate that is open clocks the SRAM at the scan rate with random
       enables, which corrupts its contents and draws its power.
     - minor
     - The test enables go on ``scan_en`` with the other gates of the level,
       as every gate of a level is open in shift. The contents do not matter
       after scan, since a BIST run or a reset follows, and the drop in shift
       is checked with every gate open.
     - scan swap report (gates on ``scan_en``), static drop in shift
     - closed: the scan swap puts every SRAM gate on ``scan_en`` with the
       others (1,218 gates in the slice's report, 118 in the top's); the
       shift drop passes at both levels (own checks, release 1.2)
   * - G5
     - In a BIST run the macro's enable comes from the March C− engine. A gate
       on the functional enable would stop the macro during the run.
     - serious
     - The gate's enable is taken after the BIST multiplexer.
     - ``test=bist``, ``test=bist_fault`` on the RTL and the final netlists,
       memory BIST through the TAP
     - closed: ``test=bist`` and both ``test=bist_fault`` runs pass on the
       RTL and the final netlists (signoff-slice-8, signoff-engine-6), and
       the BIST through the TAP passes on the routed netlists, 30 of 30
       macros in 5 runs (own checks, release 1.2)
   * - E1
     - The ECO patches the RTL alone and keeps the frozen bench. Its model
       expects ``ID`` 0x534E5201 and clears a counter only on a write, so
       ``test=registers`` fails where ``ID`` reads 0x534E5202 and where
       ``PARTIALS_OUT`` reads 0 after the counter check has read it, and
       ``test=resets`` fails on ``ID`` and on two counters read in its rst_n
       steps. No run presents any case of "Counter requests that meet".
     - serious
     - The bench and model are patched with the RTL. The model clears a
       counter on an accepted read. ``test=registers`` gains the directed
       cases (an event swept across the read's edge, reads back to back, a
       write and a read at one edge, ERROR, IDLE and BUSY reads, reads held
       by a BIST run, a read at the first edge after reset), and both
       ``test=random`` runs read every counter during traffic and require
       the reads plus the final count to equal the model's events exactly.
       The new checks fail on the RTL of 1.2.
     - ``test=registers``, ``test=random`` (seeds 1 and 2) of the ECO's
       bench
     - closed: the ECO's twelve runs pass on the patched RTL
       (``make eco-bench``); ``test=registers`` and both ``test=random``
       runs fail on the RTL of 1.2 (functional ECO record)
   * - E2
     - A read of a counter with the AHB-Lite inputs arriving 625 ps into the
       period. The clear comes from the address phase, so the path from
       ``ahb_haddr`` through the accepted-read decode to the 144 counter
       flip-flops is about as deep as the existing path to ``ahb_hrdata``,
       and each clear drives 16 loads. It may land near the +36.3 ps at
       which the AHB ports bound the top's setup in 1.2.
     - minor
     - None in the RTL. Should setup fall below the ECO's goal, each
       counter's clear can be decoded straight from the port bits as one
       wide AND, about three cells deep.
     - top setup at SS after the ECO
     - closed: the worst counter path after the ECO is ahb_haddr[10] to
       ``counter[10]`` at +36.6 ps in the flow's final timing; the top's
       setup in sign-off is +36.4 ps, on the frozen ``prescaler`` path
       (functional ECO record)
   * - E3
     - A BIST run is under way, no data phase waits, and a counter read is
       presented. It is taken at once and clears the counter, and its data
       phase waits to the end of the run. The specification said only that
       the counters keep their values through a run.
     - minor
     - The specification now says that the run itself changes no counter
       and that a read taken during it clears as at any other time, with a
       row in "Counter requests that meet".
     - ``test=registers`` (reads held by a BIST run)
     - closed: the run passes on the patched RTL
   * - E4
     - The first read at the first edge at which ``ahb_hreadyout`` is high
       after ``rst_n`` always returns 0, since no event can be counted
       earlier. The specification's row read as if it could be more.
     - minor
     - The row now says that the read returns 0.
     - ``test=registers`` (read after reset)
     - closed: the run passes on the patched RTL
   * - E5
     - A counter holds 5 and four events are counted at the edge that ends
       a read's address phase. The read returns 5 and the counter holds 4.
     - none
     - The counter and ``ahb_hrdata`` both take the count before the edge.
     - ``test=registers`` (event swept across the read's edge)
     - closed: the run passes on the patched RTL
   * - E6
     - A write to a counter holding 7 ends its data phase at the edge that
       ends a read's address phase of the same counter, with two events at
       that edge. The read returns 7 and the counter holds 2.
     - none
     - Both clears load the events of the edge, so their priority does not
       matter and no flag is needed.
     - ``test=registers`` (write and read at one edge)
     - closed: the run passes on the patched RTL
   * - E7
     - Two reads of one counter back to back from a count of 3. The first
       returns 3, the second the 0 to 4 events of the first read's edge.
     - none
     - The outcome is the specified one.
     - ``test=registers`` (reads back to back)
     - closed: the run passes on the patched RTL
   * - E8
     - Counter reads with ``ahb_hsize`` other than 2, at unaligned and
       unlisted addresses, and a read presented in the ERROR response's
       first cycle.
     - none
     - ``read_taken`` carries the transfer error and the ERROR response's
       priority, so nothing is cleared.
     - ``test=registers`` (ERROR reads), ``test=random``
     - closed: the runs pass on the patched RTL
   * - E9
     - A counter read presented while a BIST run holds another transfer's
       data phase, and a read whose own data phase is held.
     - none
     - ``read_taken`` needs ``ahb_hready`` and no held data phase, as the
       transfer state does, so the clear comes at the edge that takes the
       address phase.
     - ``test=registers`` (reads held by a BIST run)
     - closed: the run passes on the patched RTL
   * - E10
     - A counter read stalled by another slave, with ``ahb_hsel`` low, and
       with ``ahb_htrans`` IDLE or BUSY.
     - none
     - ``selected`` needs ``ahb_hsel``, ``ahb_hready`` and
       ``ahb_htrans[1]``, so nothing is cleared.
     - ``test=registers`` (IDLE and BUSY reads)
     - closed for IDLE and BUSY; ``ahb_hsel`` low and another slave's
       stall were worked by trace only
   * - E11
     - Random reads against 0 to 4 events an edge, with wrap between reads.
       The reads plus the final count equal the events modulo 2^16.
     - none
     - Every edge either adds its events or restarts from them, and the
       count before the edge goes to ``ahb_hrdata``.
     - ``test=random`` (seeds 1 and 2)
     - closed for the totals; no counter wraps in the bench, so wrap
       between reads was worked by trace only
   * - E12
     - A clear taken in the data phase from registered signals would lose
       the events of the address edge, and keeping them by subtracting the
       returned value goes wrong when a write clears the same counter at
       that edge, unless a new flip-flop records the write.
     - none
     - The clear is taken at the address edge, so no flip-flop is added and
       the scan chains and the clock tree stay as frozen.
     - [frozen] check of the ECO's configuration (clock tree, placement)
     - closed: clock tree and placement unchanged but for the listed
       removed cells (functional ECO record)
   * - E13
     - Shift, capture and reset of the 144 counter flip-flops.
     - none
     - No flip-flop is added, shift selects the scan input, and the reset
       branch comes first. Capture values of the counters change with the
       new logic, so capture patterns are produced again from the ECO's
       netlist.
     - scan shift through every chain and the four-state reset run on the
       ECO's netlists, equivalence with scan held off
     - closed: own checks on the ECO's top (functional ECO record)
   * - E14
     - Reads of ``ID``, ``TICK``, ``CYCLE`` and the configuration registers,
       and the tick prescaler across writes, beside counter reads.
     - none
     - ``read_taken`` feeds the counters alone; ``ID`` reads 0x534E5202.
     - ``test=registers``
     - closed: the run passes on the patched RTL
   * - B1
     - Setup under the bound between a top register and a slice register
       in flat timing. The bound reads the parasitics once, with one factor
       for late and early timing alike, on the reasoning that separate
       factors would move the capture clock against the data. With the
       coupling doubled, the capture clock is slowed as much as the launch
       clock, and the coupling delay of the clock paths that the two do not
       share cancels out. Removed for hold, it speeds the capture clock with
       the data and cancels again. That part of the clock path is the top's
       branch to the slice's ``clk`` pin and the whole slice tree, where the
       100 ps fabric skew is spent. The clock tree is built with no wider
       spacing than signals (16 of the 42 fF at the far end of the
       ``scan_clk_top`` trunk are coupling, as Tools, section "Known
       limits", records), so the credit is not small.
     - serious
     - Moving the capture clock against the data is the case that the bound
       must cover. The parasitics are read twice in one session, for late
       timing with the coupling at twice its value and for early timing
       with none, so that launch clock and data take the worst coupling and
       the capture clock the best. Common path pessimism removal then takes
       back the shared part. The same is done for each level alone and for
       all five parasitics files of the flat session.
     - crosstalk bound at each level and flat, in every mode, with a
       failing case of a path whose capture clock alone carries coupling
     - closed: the bound reads the parasitics with factor 2 for late and 0 for
       early timing in one session, at each level and flat (crosstalk bound of
       release 1.4, record of the crosstalk bound); the bound is then missed
       by up to 318 ps on the first layouts, 68.1 ps flat at commit 0ef13bf
       (record of the third crosstalk bound) and 77.9 ps flat at commit
       cd43a85 (record of the fourth crosstalk bound), which stays open
   * - B2
     - Coupling between the top's M7 wires over the upper slices and the
       slices' own wires below them. The slice routes signals on M2 to M6
       and clocks on M4 to M6, and the lower slices' buses (656 wires, 38%
       of the free M7 tracks) run over an upper slice for its whole height.
       The slice's parasitics have no wire above M6, and the top's see the
       slice as an abstract. Neither file holds this coupling, so the bound
       and the glitch estimate miss it, on the slices' clock, reset, scan
       enable and test mode nets too. The four slices share one set of
       parasitics, although only the upper two lie under the buses.
     - serious
     - The bound and the glitch estimate read the upper slices' parasitics
       extracted in context, from the top's routed DEF with the slice's
       routed DEF placed in it, one file for each of the two instances. If
       that cannot be had before the first layout, the slice's clock,
       reset, scan enable and test mode nets are kept off M6 under the
       buses' corridor, and the remaining coupling is bounded by hand from
       the overlap lengths.
     - crosstalk bound flat and glitch estimate, on in-context parasitics
       of the upper slices
     - open: neither level's parasitics holds that coupling, and no in-context
       extraction of the upper slices has been run
   * - B3
     - Glitch on ``scan_clk_top`` held between its edges in shift while the
       slices' scan clocks and scan data switch 2 ns apart. The estimate takes as the
       holding resistance the driver's alone. The trunk's BUFx12f drives
       about 260 um of wire of 3.3 kohm, with 16 of its 42 fF as coupling at
       the far end (Tools, section "Known limits"). The driver-only figure
       is then far below the true peak at the clock mux, and the smaller of
       the two bounds is the wrong one. Charge sharing alone gives up to 38%
       of the supply there. The upper slices' scan clocks reach their south
       pins over about 125 um with no row between, from a BUFx2 in the
       strip, and the slices' own estimate would take the driver of the
       constraints at its input pins.
     - serious
     - The holding resistance is the driver's plus the wire's from the
       driver to the farthest coupled node, taken from the extracted
       resistor network. At a slice's input pins the driver and wire are
       the top's, from the flat session. The scan clock trunks, whose
       estimate on those figures already exceeds 20%, get a shield or
       double spacing in the first layout, not after it.
     - glitch estimate on every clock net, with a failing case of a long
       net whose wire resistance decides the peak
     - closed: the glitch estimate adds the net's whole wire resistance to the
       driver's (record of the crosstalk bound); the scan trunks are not yet
       shielded or widened, and the glitch target is missed
   * - B4
     - A long victim near its slew limit beside a short, strongly driven
       neighbour. Coupling at twice its value covers a neighbour switching
       against the victim only while the neighbour is no faster than the
       victim. A faster one can raise the effective coupling up to three
       times its value, and a faster one switching with the victim can speed
       it beyond the uncoupled delay that the hold bound uses. The plan
       says that the two factors cover every neighbour.
     - moderate
     - The plan states the limit. For the nets on the bound's worst paths
       (within 10 ps of the target), the victim's transition at SS is
       compared with its neighbours'. Where a neighbour is faster, the path
       is timed again with that net's coupling at three times its value for
       setup, and for hold its coupling delay at zero factor is taken again
       as margin.
     - crosstalk bound, worst paths with their neighbours' transitions
     - open: a limit of the bound, written in the plan, section "Crosstalk"
   * - B5
     - A spare cell pushed away by a later legalization. The spares are
       legalized with the logic at detailed placement and then left movable.
       Clock tree buffers, the SRAM clock gates moved beside their leaves,
       hold buffers at both repairs and the top's repairs on the detailed
       routes are each legalized afterwards, and each may shift a cluster
       member. The trial figures were taken after legalization, before these
       steps. The top's farthest cell then stood at 22.6 um, which leaves
       2.4 um of the 25 um, and a miss is only seen on the final DEF.
     - moderate
     - The spares and their tie cells are fixed in place right after the
       first detailed placement, so that later cells are legalized around
       them. The check stays on the final DEF.
     - spare cell check on the final DEF at both levels
     - closed: the spares are set FIRM after the first detailed placement
       (detailed placement stage of the flow)
   * - B6
     - The plan's checks list the crosstalk bound and the glitch estimate,
       but no step of the project's checks runs either yet, and their
       figures are neither collected nor judged. Each level needs four
       modes, setup at SS and hold at SS and FF, and the flat session the
       same.
     - moderate
     - Both join the project's checks before the first layout, with their
       figures written per mode and corner and judged against 0 ps and 20%
       of the supply. Each gets a failing case, as the other checks have.
     - the project's checks (crosstalk bound, glitch estimate) and their
       failing cases
     - closed: the bound, the glitch estimate and the exposure run in make
       signoff and their judges' failing cases in CI
   * - B7
     - A spare whose input is left off every net, next to an input that is
       tied. The spare check looks only at the pins that stand on nets, so
       it passes. A spare flip-flop's clock pin is skipped whatever net it
       is on, even none, and a spare's kind is read from its name, never
       compared with its cell. A floating input draws crowbar current and
       leaves the cell unusable.
     - minor
     - The check reads each master's input pins from the LEF and requires
       every one on a tie of its cluster, the flip-flop's ``CLK`` on the
       level's register clock tree, and the cell that the level's
       ``spare_kinds`` gives for the kind. A failing case with one floating
       input joins the spare check's.
     - spare cell check and its failing case
     - closed: the spare check compares each cell with its kind, finds an open
       input and a spare clock off the register clock, on its bad case
   * - B8
     - A fix of ten gates and a flip-flop in the top's band. A top cluster
       holds nine gates (two INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1,
       OAI21x1, XOR2x2, AO22x1) and one DFFHQNx1, so the plan's statement
       holds in the slice alone. A multiplexer takes one inverter for its
       select, and a flip-flop whose true output is needed takes the other,
       since the DFFHQN has only QN. A fix of a few tens of gates at the top
       draws on three or four clusters, whose centres lie up to about 38 um
       apart.
     - minor
     - The kinds meet the requirement at both levels, and a larger top
       cluster would exceed 2% of the top's cells at global placement. The
       plan states the top's capacity as it is, a fix of about nine gates
       and a flip-flop per cluster, and a fix of a few tens of gates from
       the clusters around it.
     - plan, section "Spare cells"
     - closed: the plan, section "Spare cells", says several gates and a
       flip-flop per cluster
   * - B9
     - The goals and the area share. A slice cluster holds 15 spares with
       30 inputs, so two TIELOx1 at 16 inputs each, and 27 clusters give
       459 cells and 53.538 um2. A top cluster holds 10 spares with 20
       inputs and two ties, and 33 clusters give 396 cells and 41.859 um2.
       The areas follow from the kit's cell sizes (DFFHQNx1 0.2916 um2, and
       XOR2x2 0.1604 um2 against 0.1750 um2 for XOR2x1). The sign-off
       figures count tie cells and leave out fill, decap and tap cells, as
       the spare check's share does. The cover depends on the rows, which
       the die fixes, and its search order is sorted.
     - none
     - None needed. The goals rise by exactly the spares from 32,000 cells
       and 5,600 um2 and from 20,000 cells and 2,700 um2. The insertion may
       stop when the cover gives a count other than 27 or 33, so that the
       goals stay exact should the rows ever change.
     - sign-off cell count and area, spare cell check (share)
     - closed: the goals' count is planned exactly, the clusters that a
       cover leaves over going to the row points farthest from every
       centre, and the flow stops when the cover needs more (commit
       1064ce3); the top's cover took 33 to 38 in its first layouts and 35
       plus one on the slice of signoff-slice-13, as the plan, section
       "Spare cells", records
   * - B10
     - A spare flip-flop in shift and capture, and in the chain checks. The
       scan swap runs before the spares are inserted and the stitch takes
       SDFH cells alone, so the spares stay off the 40 chains. The chain
       check counts scan cells and notes the plain flip-flops, spares
       apart. In shift a slice's spares clock behind the open root gate and
       load the tie's 0, and in capture they follow the gate's enable. With
       QN open they touch no chain and no captured value. In release 1.3's
       netlists the chosen net is the right one. The output of
       ``u_clock_gate.u_cell`` clocks 1,731 of the slice's 8,360 scan
       flip-flops directly, against at most 6 for an inferred gate, and
       the top's net behind its test clock mux clocks 2,148 of 2,796.
     - none
     - None needed. Note that a spare flip-flop taken into use is a
       non-scan register without reset. Its value is unknown to the
       patterns, which must then be produced again from the changed
       netlist, and a reset must be built into its D input from the
       synchronized reset.
     - chain balance and scan shift simulation on the final netlists
     - closed: the chain check of the slice of 1.4 counts 8,360 scan cells on
       8 chains and reports the 54 spare flip-flops apart; after
       signoff-slice-10 the spare clocks are tied low (plan, section "Spare
       cells"), so the case of clocked spares no longer arises
   * - B11
     - Spares in the reset and BIST simulations, in equivalence, in the idle
       power and in the cell checks. A spare flip-flop is unknown until its
       first edge and then holds 0. A slice's root gate is open while reset
       is asserted, and no output reads a spare. Under the settings of the
       project's equivalence job (registers free, from a reset), a small
       netlist with such a spare is proved equal to the same netlist
       without it, and sign-off needs no entry for spares. In idle, a
       slice's spares stand behind its closed gate, and the top's 33 clock
       pins add about 1.2% to those of its 2,796 scan flip-flops. The hold-buffer check
       counts the repairs' ``hold`` cells alone, and the cell-kind report
       counts spares apart.
     - none
     - None needed.
     - four-state reset simulation, memory BIST through the TAP, sign-off
       equivalence, idle power, hold-buffer area
     - closed: equivalence, bench and gate-level runs of the slice of 1.4 with
       spares pass in its whole sign-off run (signoff-slice-10)
   * - B12
     - Spares in the repairs, the ECO stage, fill, antenna repair and the
       views. The combinational spares, tie cells and tie nets are held,
       and the flip-flops offer the repairs nothing to size (D tied, QN
       open). Dangling-driver removal stops at nets with loads, and each tie
       net has 4 to 16. The flow removes no buffers. A tie's 16 loads stay
       under the fan-out limit of 24 at both levels. The kit's LEF has no
       antenna rules, and routing stops on any antenna violation. The
       spares have no path to a port, so the Liberty abstract is unchanged,
       and with 54 of about 8,400 register pins they move the slice's mean
       clock arrival by well under 1 ps. The table is in slice coordinates
       and serves all four instances. A metal change in the slice changes
       all four.
     - none
     - None needed. The change in metal is made as the sign-off notes
       describe it, with the frozen check excepting the spares.
     - spare cell check and spare table on the final DEF, sign-off views
     - closed for the slice of 1.4 (signoff-slice-10); the top routed with its
       36 clusters at commit 297bb4d
   * - B13
     - Clusters over macros or blockages, and the 25 um measure. Centres
       are chosen on 3 um squares that hold a row. The rows are cut under
       the macros and their 2 um halo, and the top has none between the
       south strip and the band, so no cluster lands on an SRAM or a slice.
       The strip's soft blockage binds global placement only, and the
       strip's cells need their own clusters. The cover's 19 um, half the
       square's diagonal (2.1 um) and half a slice cluster line (about 1.9
       um) leave 2 um for legalization, in line with the trial's 21.2 um.
       The check measures each cell's distance to the farthest member of
       its nearest whole cluster on the final DEF, fill and taps included,
       which is stricter than required.
     - none
     - None needed beyond B5.
     - spare cell check on the final DEF at both levels
     - closed: the spare check measures on the final DEF, fill and taps
       included, and the slice of 1.4 passes it
   * - B14
     - The direction of the bound's other choices. Setup at SS and hold at
       SS and FF cover the corners at which each binds, and one extraction
       serves every corner as in sign-off, since the kit has one set of
       rules. The bound ignores timing windows and takes every neighbour at
       once, which errs to the safe side. In the last extracted layouts
       coupling is about 59% of the top's wire capacitance and 50% of the
       slice's, so the bound is severe. At the top alone the slices are read
       as their views, made with coupling as extracted, so that run bounds
       the top's own paths only. The flat session scales all five files and
       bounds the paths through the slices. For a lumped victim, the smaller
       of the glitch estimate's two bounds is itself a bound.
     - none
     - None needed beyond B1 to B4. The report names the flat bound as the
       one for paths that cross into a slice.
     - crosstalk bound at each level and flat, glitch estimate
     - closed as argued; the top-alone sessions bound the top's own paths and
       the flat sessions the paths into the slices

The status column says open for every row whose covering run has not yet
passed, and names the run. "Closed at RTL" means that the bench run passes
on the RTL; the same runs on the netlists come with the sign-off command's
gate-level check.

The physical items, which are the gate-level part of R6, R8, R9, R10 and R14,
are closed only when the layout runs that cover them have been made at both
levels. Until then their fixes rest on arithmetic alone.

Error flag of release 1.5
=========================

Release 1.5 adds ``ERROR_SEEN`` in ``STATUS`` bit 2 and moves ``ID`` to
0x534E5203 in metal alone, on the spare cells of the routed top of 1.4. The
review worked the patched specification and RTL, the change's spare logic and
the spare map made from it (spares, clusters, edit table, the flag's clock
leaf and chain link). Its proofs ran a SAT solver (Yosys ``sat``) on cones of
the netlist of 1.4 with the edit table applied and the spares' tied inputs at
0, against functions written from the patched RTL, and each proof failed on a
mutant. Its timing figures are estimates from a static timing session on the
same netlist, with the extracted parasitics of 1.4 for the nets that the
change keeps and a straight run between placed pins at 0.12 fF and 32 ohm per
um for new wires and branches. That wire value was fitted to the extracted
first layout of the change (commit c0fbd81), which the session then reads
within 11 ps on the read data paths, optimistic on ``ahb_hrdata[0]``. The
session reads the top of 1.4 at +57.6 ps against the flow's +54.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - A read of ``ID`` or ``STATUS`` with the AHB inputs arriving 625 ps
       into the period. The map puts the word decode and the ``ID`` bit 0
       gate in cluster c10, beside the address buffers and about 30 um from
       the read data flops, and adds both new read terms after the last
       gates of the read multiplexer. The inverted read value of bit 0
       (``_19233_``, an AND5x1) then runs 40 um to ``spare_c10_oai21_0`` and
       the OAI21x1 drives 32 um back to ``_19238_``. The worst path expected
       is ``ahb_haddr[2]`` through ``_19233_`` and ``spare_c10_oai21_0`` to
       ``ahb_hrdata[0]``, estimated at +35.5 ps (+124.5 ps in 1.4), which
       makes it the top's worst path and puts it at the change's goal of
       +25 ps once the fit's 11 ps of optimism on it is counted, before the
       crosstalk bound adds to it. With about twice that wire capacitance
       the same path misses by 70 ps. The flag's own path has seven cells
       after the input buffer, three in c10, the decode's AOI21 in c03 and
       three in c11, with the decode crossing about 50 um to c03 and 30 um
       on to c11, and is estimated at +158.2 ps. ``ahb_hrdata[2]`` is at
       +48.3 ps.
     - moderate
     - The new terms join the read multiplexer where it has slack, at the
       fifth inputs of its last gates, whose paths had 206.9 ps
       (``_19265_/E``) and 212.0 ps (``_19233_/E``) of slack in 1.4.
       ``_19265_/E`` takes its own term (``_19264_/Y``) ANDed with the OR of
       not word 1 and the flag's QN, in the cluster's AO22, and
       ``_19233_/E`` takes ``_19232_/Y`` ANDed with not word 0, in an OAI21
       and an inverter. Word 1 comes from the read multiplexer's decode
       (``_19240_/Y``) and not word 0 from its partial decodes (``_19182_``,
       ``_19172_``, ``_19174_``), and the register side gates take c03 and
       c11 first. Mapped and estimated the same way this form gives
       ``ahb_hrdata[0]`` and ``ahb_hrdata[2]`` +124.4 ps and the flag
       +206.5 ps, and ``_19234_`` and ``_19266_`` keep their connections of
       1.4. The first layout's form, with the decode from ``_19240_/Y`` and
       the gates in c03 and c11 but the terms still after the last gates,
       reads +75.5 and +64.2 ps on its extracted parasitics. The top's
       timing views are written again from the changed layout.
     - top setup at SS in the sign-off run of the ECO's top, with the
       crosstalk bound, and the ECO's views
     - closed by another form: the layout takes word 1 from ``_19240_/Y``
       and gives the gates on the read paths their spares first, in c03 and
       c11, with the terms still after the last gates; signoff-engine-eco-3
       reads the top's setup at SS at +56.8 ps and flat timing +57.9 ps
       (ports) and +72.4 ps, the paths through the spares no longer the
       worst. The form of this row was not laid out
   * - F2
     - The change patches the RTL and the interface but not the bench, so
       the ECO's bench is that of 1.4. Run on the patched RTL in a scratch
       copy, ``test=registers`` fails where ``ID`` reads 0x534E5203, and
       ``test=random`` (seed 1) and ``test=cases`` (seed 4) fail where
       ``STATUS`` reads 4 with every slot free after traffic with errors.
       No run presents a case of "Error flag requests that meet".
     - serious
     - The bench and model are patched with the RTL. The model sets the
       flag on every counted error event and clears it on an accepted
       ``STATUS`` read at its address edge, and the idle ``STATUS`` checks
       take bit 2 from the model. ``test=registers`` gains the directed
       cases: an event swept across two ``STATUS`` reads back to back, reads
       with the ERROR response, IDLE and BUSY, writes to ``STATUS`` and to a
       counter at the read's edge, reads held by and taken during a BIST
       run, a read at the first edge after reset, and one event of each
       counter from each slice. The new checks fail on the RTL of 1.4.
     - ``make eco-bench`` (twelve runs) and its gate-level runs on the
       ECO's netlist
     - closed: ``make eco-bench`` passes its twelve runs on the patched
       RTL, and the patched bench catches each of five breakages of it (the
       flag not set by one event kind, cleared despite an event at the
       read's edge, cleared by an ERROR read, cleared by a BIST run, ``ID``
       of 1.4); the bench and gate-level checks of signoff-engine-eco-3
       pass (21 and 24 items)
   * - F3
     - The flag's flip-flop joins chain 7 of the top through the AO22 before
       its D, after ``u_registers.tick[21]`` (register 247 of 350) and before
       ``u_nack_queue.nack_data[39]``. The chain check of 1.4 follows only
       the scan inputs of SDF cells, so it ends chain 7 at ``tick[21]`` on no
       port, and its count of scan registers fails. The shift check takes its
       lengths from the stitch report of 1.4 and expects chain 7's pattern
       after 350 cycles and true, where the changed chain gives it after 351
       cycles and inverted. The plan, section "Spare cells", still says that
       the spare flip-flops stay out of the chains.
     - moderate
     - The chain check follows a scan mux (an AO22 whose B pair holds the
       scan enable and the chain) into a plain flip-flop's D and counts that
       flip-flop on its chain, with a failing case. The ECO's chain report is
       traced from its DEF, and the shift check reads it. The plan says how
       a spare flip-flop taken into use joins a chain, and capture patterns
       are produced again from the ECO's netlist.
     - chain balance and scan shift simulation on the ECO's final netlist,
       the chain check's failing case
     - closed: the chain check follows the scan mux (2,797 of 2,797
       registers, chain 7 at 351, case ``chains_mux_case``), the ECO's
       chain report is traced from its DEF, every one of the 40 chains
       shifts on the ECO's netlist (own checks on the ECO's top (``make
       eco-checks``, release 1.5)), and the plan's "Spare cells" section
       says how a spare flip-flop joins a chain. The project keeps no
       capture patterns to produce again
   * - F4
     - The spare check on the ECO's DEF. It requires every spare input, the
       flip-flop's clock included, on a tie of its cluster and every output
       open, so the 28 spares that the change takes fail it on
       their outputs and inputs, although each is on the net that the edit
       table gives.
     - moderate
     - The check reads the change's edit table. A spare that the table names
       must have each pin on the table's net, and the other spares are
       checked as before. Kinds per cluster, area share and radius stay as
       they are, and a tie left without loads (``spare_c11_low_1``) passes.
       A failing case has a used spare off its table's net.
     - spare check with the edit table on the ECO's final DEF, and its
       failing case
     - closed: the spare check reads the edit table (24 spares used, 336
       left, PASS, own checks on the ECO's top (``make eco-checks``,
       release 1.5)), with the failing case ``spares_used_case``
   * - F5
     - New nets of the quiet trees. The crosstalk rules give
       every clock net and the reset, test and BIST trees twice the spacing,
       but the change creates its nets without that rule. The inverted scan
       enable (``eco15_scan_enable_n``) is such a net, and in the map it runs
       from c11 to c03 and its NAND's output back to c11, about 60 um in all.
       The flag's clock branch joins the leaf net and keeps the leaf's rule.
     - minor
     - The change gives the quiet rule to each new net that the rule's trace
       through buffers and inverters reaches from a quiet net, and keeps
       ``reset_or_scan`` in c11 beside its load. The crosstalk bound and the
       glitch estimate run on the ECO's DEF.
     - crosstalk steps of the ECO's top (bound and glitch estimate)
     - closed in part: ``reset_or_scan`` stands in c11 beside its load, but
       the change gives its new nets no spacing rule, since the routing
       session has none for new nets. The crosstalk steps ran on the ECO's
       layout: the glitch estimate finds 30 top nets over 20% at SS, as on
       the top of 1.4, none of them a net of the change
   * - F6
     - Whether the spares compute the RTL's next state and read values. The
       flag's D was proved equal to the QN of ``tick[21]`` while ``scan_en``
       is high, and otherwise to ``rst_n_sync`` AND (an event OR (the flag
       AND NOT (``read_taken`` AND word 1))), with the 13 event flops' QN,
       the word decode from ``ahb_haddr[6:2]`` and each spare in the
       function of its pins (AOI21 and OAI21 as NAND2 and NOR2 with their
       third input tied). The read values reaching ``_19238_/A3`` and
       ``_19266_/A`` were proved equal to bits 0 and 2 of the patched read
       multiplexer for all 32 words, with ``ID`` 0x534E5203 and the flag in
       ``STATUS`` bit 2.
     - none
     - None needed. An event at the read's edge keeps the flag, since the
       hold term ``keep`` is NOT (``read_taken`` AND word 1 AND no event).
     - SAT proofs of the review, equivalence of the routed netlist with the
       patched RTL
     - closed: the proofs pass on the edit table, and on the forms of F1
   * - F7
     - Whether each signal pin carries the function that the logic assumes.
       ``rebuffer4082/Y`` was proved equal to the RTL's ``read_taken`` from
       the AHB inputs and the QN of ``data_phase``, ``error_first`` and the
       BIST phase, with no assumption on reachable states. ``_19265_/Y`` and
       ``_19233_/Y`` are the inverted read values of bits 2 and 0 of 1.4 for
       every word, and the D of ``ahb_hrdata[0]`` and ``[2]`` was proved
       equal to ``rst_n_sync and (read_taken ? value : q)`` with the value
       reaching it only at ``_19238_/A3`` and through ``_19266_``. The event
       QNs are those of the registered events that the counters add.
       ``rebuffer4715/Y`` is ``test_mode ? rst_n : stage_second`` of
       ``u_reset_sync``, not of the port synchronizer, and ``net147`` is
       ``scan_en`` through four inversions.
     - none
     - None needed.
     - SAT proofs and cone traces of the review
     - closed: proved on the netlist of 1.4
   * - F8
     - The edge rules. An event at the read's edge is returned by the next
       read and not this one. Of two reads back to back the second returns
       only the events of the first one's edge. A read with the ERROR
       response, an IDLE or BUSY transfer and a write to ``STATUS`` leave
       the flag, since ``read_taken`` carries ``transfer_error``,
       ``error_first``, ``ahb_htrans[1]`` and ``ahb_hwrite``. A read presented
       while a BIST run holds a data phase clears the flag at the edge that
       takes its address phase. A counter write at a ``STATUS`` read's edge
       clears that counter alone. A read at the first edge with
       ``ahb_hreadyout`` high after ``rst_n`` returns 0, since the event
       flops were reset with the flag.
     - none
     - None needed. The outcomes are those of "Error flag requests that
       meet".
     - ``test=registers`` and ``test=random`` of the ECO's bench (F2), and
       their gate-level runs
     - closed: ``make eco-bench`` (twelve runs) and the gate-level runs of
       signoff-engine-eco-3 pass
   * - F9
     - Reset as the read data flops take it, in every mode. The flag's D is
       ANDed with ``rst_n_sync`` of the register synchronizer, which in test
       mode is ``rst_n`` itself, as for the read data flops. Under reset the
       AOI21 and AO22 give 0 whatever the flag holds, so a four-state start
       from X reads 0 after reset. In shift the scan input wins as in every
       scan cell.
     - none
     - None needed. The flip-flop has no reset of its own, and its D carries
       it, as the plan asks of a spare taken into use.
     - four-state reset simulation on the ECO's netlist, ``test=resets``
     - closed: the four-state reset run passes on the ECO's netlist (own
       checks on the ECO's top (``make eco-checks``, release 1.5)), and
       ``test=resets`` passes in the bench
   * - F10
     - Memory BIST. The run changes the flag only through the event flops
       that the counters also add, so parks lost to the run set nothing. A
       ``STATUS`` read taken during the run clears the flag at its address
       edge and returns it after the run, and one held behind a waiting data
       phase clears it when taken.
     - none
     - None needed.
     - ``test=bist`` on the RTL and the ECO's netlist, memory BIST through
       the TAP
     - closed: ``test=bist`` passes in ``make eco-bench``, and memory BIST
       through the TAP passes on the ECO's routed netlists, 30 of 30 macros
       in 6 runs (own checks on the ECO's top (``make eco-checks``, release
       1.5))
   * - F11
     - The flag's clock. ``clknet_leaf_115__04573_`` is a leaf of the
       register tree behind ``u_clock_mux`` (ungated, ``scan_clk_top`` in
       test mode), a BUFx12f with 17 sinks, and the branch runs 1.9 um from
       ``tick[21]``'s clock pin. Without derates the flag's clock arrives at
       506.3 ps at SS, against 508.3 ps at ``ahb_hrdata[0]`` and ``[2]`` on
       leaf 110 and 508.3 to 511.7 ps at the event flops, and at FF at 305.3
       ps against 305.9 ps and 301.6 to 307.4 ps.
     - none
     - None needed. The leaf shares ``clkbuf_4_10__f__04573_`` with the read
       data flops' leaf.
     - clock report and timing of the ECO's sign-off run
     - closed: the clocks check of signoff-engine-eco-3 passes (32 items),
       and the fabric skew through the hierarchy is 62.9, 59.9 and 62.3 ps
       at SS, TT and FF (own checks on the ECO's top (``make eco-checks``,
       release 1.5))
   * - F12
     - Hold on the new paths and the scan link at FF. From the AHB inputs
       (minimum input delay 0) the flag's D is estimated at +24.0 ps, the
       link from ``tick[21]`` through the AO22's B2 at +51.3 ps in shift,
       and the flag's QN to ``nack_data[39]``'s scan input at +27.8 ps,
       against +34.7 ps for the direct link of 1.4. The top's worst hold
       stays +7.4 ps on the slices' scan inputs.
     - none
     - None needed.
     - hold at FF in function, shift and capture in the ECO's sign-off run
     - closed: hold in every mode and corner is +7.4 ps at the top
       (signoff-engine-eco-3) and +8.2 ps flat (own checks on the ECO's top
       (``make eco-checks``, release 1.5))
   * - F13
     - Scan through the flag. The AO22's B1 is the scan enable and B2 the QN
       of ``tick[21]``, and its A side carries not scan enable through
       ``reset_or_scan``, so shift loads the chain bit alone and capture
       takes the next state. The DFFHQN stores the bit and passes its QN on,
       inverting as an SDFH does, so chain 7's parity follows its length as
       for any scan cell.
     - none
     - None needed beyond F3.
     - scan shift simulation on the ECO's netlist
     - closed: every chain shifts on the ECO's netlist (own checks on the
       ECO's top (``make eco-checks``, release 1.5))
   * - F14
     - The two base inverters. ``_19234_`` loses its only load
       (``_19238_/A3``) and keeps its input on ``_19233_``'s net, so no
       input floats and ``_09899_`` is left with its driver and no wire.
       ``_19266_`` takes the flag's read value from ``spare_c11_inv_1`` over
       about 20 um, and the two inverters in series stand on the bit 2 path
       of F1.
     - none
     - None needed. Under the form of F1 both keep their connections of
       1.4.
     - equivalence, LVS and DRC of the ECO's top
     - closed: ``equiv``, ``rtl`` and ``lvs`` pass in signoff-engine-eco-3;
       its DRC fails only on the markers of 1.4 over the slices' SRAMs
       (pending 'tool:' row)
   * - F15
     - The spares' tie nets and drive. The inputs that a used spare leaves
       unused (B of the AOI21s and A2 of the OAI21s that serve as NAND2)
       stay on their cluster's TIELO, and F6 takes them at 0. No spare input
       floats. ``spare_c11_low_1`` loses every load and its TIELO drives
       nothing. The nets that lose pins lie on M1 to M4 and are routed again
       whole in the change's layers. The largest new load is 9.4 fF on
       ``spare_c03_aoi21_0`` (limit 23.04 fF), and no new net's slew
       reaches that of the worst pin of 1.4 (297.7 ps of the 320 ps limit). After the change c03 and c11 keep few spares, so a
       later fix in the register block draws on c34 and c10.
     - none
     - None needed.
     - spare check with the edit table (F4), electrical check of the ECO's
       sign-off run
     - closed: the spare check with the edit table and the electrical check
       of signoff-engine-eco-3 (25 items) pass
   * - F16
     - Equivalence of the routed netlist with the patched RTL. The flag's
       register is ``spare_c11_flop_0`` in the netlist, a name that no
       register of the patched RTL's synthesis has, so the checker must
       match it by function. It stores the flag true, as synthesis does
       with the same polarity, and with ``scan_en`` and ``test_mode`` held
       at 0 its D is the next state of F6. The unused spares and
       ``_19234_`` drive nothing.
     - none
     - None needed. Should the checker give no answer, its copy of the
       netlist can take the RTL register's name for the spare, as it
       already edits that copy for the scan outputs and the test clock mux.
     - equivalence of the routed netlist with the patched RTL
     - closed: the equivalence checker proves the routed netlist equal to
       the patched RTL (``make eco-equivalence``) and finds the top of 1.4
       unequal to it; ``equiv`` and ``rtl`` of signoff-engine-eco-3 pass

RTL faults after release 1.5
============================

Six faults of the RTL of release 1.5 were found against the interface and the
requirements, each with a failing case. Their mends go into one new base
layout of both levels, with the change of release 1.5 in the RTL. The review
worked each case through the mended RTL, and each has a run that fails on the
RTL of release 1.5 and passes on the mended one. Faults 5 and 6 need a
flip-flop that resolves a late edge, so their runs are simulations of the
synthesized netlist with one synchronizer stage held for one extra edge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - H1
     - A retransmit whose beat 0 follows its park's data beat 3 on the port,
       with its child's bit set and the park's epoch, is dropped as late.
       Admission read the slot state, which turns PARKED only when the store
       takes data beat 3 from its queue. Behind queued merges the retransmit
       was refused up to 19 idle cycles after the park.
     - major
     - Admission also takes a slot whose park's data beat 3 waits in the
       store queue. The slot table keeps a slot that its retransmit closed
       (bitmap emptied or cut) CLOSING when the park then completes.
     - ``test=cases``, case 9 (0 idle cycles, and 0, 8, 16 and 24 behind
       queued merges)
     - closed
   * - H2
     - ``STATUS`` bit 1 reads 1 with every slot FREE at ``TICK_PERIOD`` 1 or
       2. It came from the slices' busy, which each walk of a wheel row
       raises, and the same busy kept an idle slice's root gate open.
     - moderate
     - Each slice drives a registered ``occupied`` (a slot is not FREE),
       which ``STATUS`` bit 1 reads. The walker lets a tick pass while every
       slot is FREE, since nothing can expire, so an idle slice's gate
       closes at any tick period.
     - ``test=registers`` (400 reads at ``TICK_PERIOD`` 2 and 200 at 1,
       after reset and after every partial has left; bit 1 while a slot is
       parked)
     - closed
   * - H3
     - Two abandonments of one slice at one edge (a slot at its limits and a
       torn retransmit's last retirement) give one ``event_abandoned``
       pulse, so ``ABANDONED`` counts one.
     - moderate
     - The second pulse is owed to the next edge. Each source comes at most
       every other cycle (a walk decides at most every other cycle, and two
       cut markers are a merge apart in the store), so one owed pulse is
       enough; an assertion holds it.
     - ``test=cases``, case 10 (the abort marker swept over 13 edges before
       the tick)
     - closed
   * - H4
     - A BIST run presents a partial packet that was waiting, after the
       packet under way on the port. The arbiter grants the next packet when
       the last beat of the current one enters its output stage, and the
       BIST hold only blocked later grants.
     - moderate
     - Under the hold a granted packet whose beat 0 has not reached the
       output register is withdrawn, with a beat already in the skid entry.
       The slice loses it with the rest of its parks.
     - ``test=bist`` (a packet stopped after its beat 1, a run started, the
       port released 100 cycles in)
     - closed
   * - H5
     - The top's two reset synchronizers had their own first stages, so the
       port gate could release an edge before the logic's reset. A transfer
       in that cycle was lost: a park header dropped, a ``TICK_PERIOD``
       write ended OKAY and did not land.
     - major
     - The ports are gated from the logic's own synchronizer, by a gate on
       its second stage with the function of its output, so they release at
       the same edge as the logic whichever edge its first stage resolves
       on. A copy of the second stage on the same first stage was tried
       first and fails the sign-off crossing check's rule that a first stage
       feeds one flip-flop alone.
     - netlist run with the first stage held low one extra edge
     - closed
   * - H6
     - ``rst_n`` during a Capture-DR of ``MBIST_STATUS`` after a passing run
       can give done 1 with the result bits already cleared, so a passing
       part reads as failed with no macro named.
     - moderate
     - The result has no reset and changes only at the end of a run, 64
       cycles before done rises and a whole run after done last fell.
       ``rst_n`` clears done alone.
     - netlist run with the done synchronizer's first stage held one extra
       TCK edge
     - closed
