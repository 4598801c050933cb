==============================
Mutation survivors, second run
==============================

The mutation check of sign-off (``signoff run ... --only mutants``) left two
survivors in the top's draw and four in the slice's draw, whose mutants run
inside the top's testbench. We added one test to the latency run, and it
catches the top's clock-enable mutant. No test of the documented behaviour can
catch the other five. Three of them change nothing at the ports, and two change
only timings that neither "Compiegne-SNR recovery engine: interface" nor the
plan fixes.

The new test
============

The plan keeps a slice's root clock gate open while a beat is about to be
dispatched to the slice or the slice is busy, and for six edges after that, so
the gate is never seen at the ports. The latency run now checks this in every
slice. It sends an empty park with 1, 4, 7 or 16 idle cycles ahead of each
beat, first into the idle slice, whose gate closes between the beats, and then
again with another slot of the slice parked, which keeps the slice busy. The
partial must end the same number of edges after the last beat both times.
Without a mutant it ends 15 edges after it in every slice and at every gap.

Mutant 28 inverts the linger test in the enable of slice 2. The gate then
closes during the six edges instead of after them, and opens again once they
have run out. A beat that reaches the idle slice waits two edges, until the top
has seen the slice busy, and the latency run fails:

.. code-block:: text

   ERROR at cycle 3309 (clock gate, slice 2): slice 2, gap 4: partial 16 edges after the last beat when idle, 15 when busy
   ERROR at cycle 3309 (clock gate, slice 2): slice 2, gap 7: partial 17 edges after the last beat when idle, 15 when busy
   BENCH FAIL

Survivors that no port test catches
===================================

**10, wheel write data bit 44 stuck at 1.** A walk clears its row with a full
mask and zero data, so with the mutant every cleared row keeps bit 44. Park
and reschedule writes mask a single slot, so they change only slot 44's own
bit, which they set anyway. A walk takes only slots that are PARKED and due in
the row it walks. Every write of a slot's due row also writes the slot's bit
into that row. A new due row is 1 to 127 rows after the slice's current row,
so never the row a walk is clearing, and a row is cleared only by its own
walk, which takes every such slot. So
whenever slot 44 is PARKED and due in a row with a stale bit, the row holds
its true bit as well, and no walk changes.

**15, reset synchronizer select of the slice inverted.** The slice then takes
``rst_n`` straight from the pin in function mode and through its synchronizer
in test mode. Assertion acts at once either way, because the stages clear
asynchronously, and only the release moves by two edges. In function mode the
slice leaves reset two edges before the top, whose outputs to the slice stay
idle until the top leaves reset too. In test mode the slice leaves reset two
scan edges after the top, but a beat taken at the first edge after the release
reaches the slice's ingress register only at the third, after the top's input
and dispatch registers. An idle slice shows the same outputs in reset and out
of it. A one-off run of the resets test, with a park header taken at the first
scan edge after the release, passed with the mutant on.

**16, NACK queue quiet without the read in flight.** Quiet lets a BIST run's
March start. A queue read can be in flight only in the first cycle of the
quiesce, because the run's hold stops new reads. Its word goes into the staging
entry, which the run flushes in both cases, since only a word already
presented must survive a run. The mutant starts the March one cycle earlier,
and the run ends one cycle earlier. The length of a run is not specified.

**17, drain counts a read as pending.** The slice then reads a draining packet
only when its two-entry output buffer is empty, so the beats of a packet
leave with more idle cycles between them. Order, contents, slot life, store accesses per
beat and the input rate stay as they are. The interface gives no partial-out
rate, and the unmutated slice already leaves an idle cycle between beats 1
and 2 of a lone packet.

**26, wheel's March sequencer keeps running outside a run.** Its other
registers still clear while ``run`` is low, so it waits at element 0, address
0, and the wheel's BIST multiplexer ignores its writes. A run then starts one
cycle ahead of the partial store's and the bitmap's sequencers and makes the
same March C- over the wheel with the same checks. The slice's done waits for
the partial store's 256 words, which take longer than the wheel's 128, so done
and the fail bits are unchanged.

Results
=======

.. list-table:: Survivors of the first mutation runs
   :header-rows: 1
   :widths: 8 10 42 40

   * - Mutant
     - Draw
     - Change
     - Outcome
   * - 16
     - top
     - NACK queue quiet ignores ``in_flight``
     - not caught, one cycle of BIST run length
   * - 28
     - top
     - slice 2 linger test inverted in the clock enable
     - caught by ``+test=latency``
   * - 10
     - slice
     - wheel write data bit 44 stuck at 1
     - not caught, no change at the ports
   * - 15
     - slice
     - test-mode select of the reset synchronizer inverted
     - not caught, no change at the ports
   * - 17
     - slice
     - drain request counts a read as pending
     - not caught, partial-out timing only
   * - 26
     - slice
     - wheel's March sequencer ignores reset and run
     - not caught, no change at the ports

.. list-table:: Mutants caught, before (runs signoff-mut-top2 and signoff-mut-slice) and after (runs mutants-top-3 and mutants-slice-3)
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - top, all
     - 28 of 30
     - 29 of 30
   * - top, control
     - 20 of 20
     - 20 of 20
   * - slice, all
     - 26 of 30
     - 26 of 30
   * - slice, control
     - 20 of 20
     - 20 of 20

Every one of the twelve runs passes in sign-off's bench check and in
``make bench``, and each takes under 0.6 s in the sign-off bench. Coverage
(run coverage-3) is 99.5% of lines and 96.5% of branches. The slice's draw still
passes the 85% bar by one mutant only.
