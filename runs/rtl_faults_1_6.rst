=================================
Six RTL faults after release 1.5
=================================

Six faults of the RTL of release 1.5 were found against the interface and the
requirements (design review, section "RTL faults after release 1.5", rows H1
to H6). They were mended in the RTL of a new base layout of both levels,
which also takes in the change of release 1.5. For each fault a run was added
that fails on the RTL of release 1.5 (commit edecca4, that RTL with the
change of 1.5 applied to the tree) and passes on the mended RTL (commit
9a3b8b6 and later). Four runs are cases inside existing runs of the bench,
which keeps its twelve runs. Faults 5 and 6 need a flip-flop that resolves a
late edge, so their runs are a short simulation of the synthesized netlist of
the top (``make check-sync-netlist``), which holds one synchronizer stage for
one extra edge.

Retransmit behind its park
--------------------------

Admission accepted a retransmit only on a PARKED slot, and the slot table
sets PARKED when the store takes the park's data beat 3 from its queue. A
retransmit straight behind its park on the port found the slot FREE and was
dropped as late; behind queued merges the gap reached 19 idle cycles. We now
take a slot whose park's last beat still waits in the store queue as PARKED
in admission, and the slot table keeps a slot that such a retransmit closed
CLOSING when the park completes. Case 9 of ``test=cases`` on edecca4::

    ERROR at cycle 52851 (case 9, 0 idle cycles): RETRANSMITS_ACCEPTED 0 and RETRANSMITS_DROPPED 1, expected 1 and 0
    ERROR at cycle 52851 (case 9, 0 idle cycles): slot 36 left abandoned with its park's data, expected complete with the merge
    ERROR at cycle 52851 (case 9, 0 idle cycles): child 20 NACKed for slot 36 after its retransmit, expected no NACK
    ERROR at cycle 53619 (case 9, 0 idle cycles, merges queued): RETRANSMITS_ACCEPTED 3 and RETRANSMITS_DROPPED 1, expected 4 and 0

The same failure came at 8 and 16 idle cycles behind queued merges; at 24 the
retransmit was accepted. On the mended RTL every variant is accepted and the
slot leaves complete with the merged data.

STATUS bit 1
------------

Bit 1 came from the slices' busy, which every walk of a wheel row raises, so
it read 1 with every slot FREE at short tick periods, and an idle slice's
root gate stayed open. Each slice now drives a registered ``occupied``, which
bit 1 reads, and the walker lets a tick pass while every slot is FREE.
``test=registers`` on edecca4::

    ERROR at cycle 2644 (STATUS bit 1, every slot free, TICK_PERIOD 2): STATUS bit 1 reads 1 in 400 of 400 reads with every slot free at TICK_PERIOD 2 after rst_n, expected 0
    ERROR at cycle 3754 (STATUS bit 1, every slot free, TICK_PERIOD 1): STATUS bit 1 reads 1 in 200 of 200 reads with every slot free at TICK_PERIOD 1 after rst_n, expected 0
    ERROR at cycle 7262 (STATUS bit 1, every slot free, TICK_PERIOD 2): STATUS bit 1 reads 1 in 400 of 400 reads with every slot free at TICK_PERIOD 2 after empty parks, expected 0

Bit 1 reads 1 in 20 of 20 reads while a slot is parked, on both RTLs.

ABANDONED
---------

The slot table registered an expiry abandonment and a torn drain into one
pulse. The second of two at one edge is now owed to the next edge. Case 10
of ``test=cases`` sweeps the abort marker over 13 edges before the tick; on
edecca4 the eighth offset collides::

    ERROR at cycle 56687 (case 10, marker 8 edges before the tick): ABANDONED reads 1 for 2 partials that left with partial_abandoned set
      ABANDONED short by 1 over 13 offsets

A partial packet during memory BIST
-----------------------------------

The arbiter grants the next packet as the current one's beat 3 enters its
output register or skid entry, and the BIST hold only blocked later grants.
A granted packet whose beat 0 has not reached the output register is now
withdrawn under the hold. ``test=bist`` on edecca4, with a packet stopped
after its beat 1 when the run starts::

    ERROR at cycle 72213 (BIST with a stopped packet): 6 partial beats and 2 packets left during the run, expected beats 2 and 3 of slot 24 alone

The bench's model had the opposite fault (it dropped the packet under way
too) and was mended with the case.

Reset release and MBIST status
------------------------------

The top's port gate had its own synchronizer, with its own first stage, and
could release an edge before the logic. The first mend fed a copy of the
second stage from the logic's first stage; the netlist check passed on it,
but the sign-off run's crossing check failed it::

    fail reset/rst_n: rst_n to u_reset_sync.stage_first: stage 1 of 2 (u_reset_sync.stage_first) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_sync.stage_gate, u_reset_sync.stage_second

since two flip-flops on one first stage can themselves resolve on different
edges. Gating the ports with the logic's synchronized reset itself put them
on the reset tree, and that top layout left 375 violations after detailed
routing over the staging FIFO (global routing's congestion total 990,
against 170 for the layout before it, commit 59e1feb). The ports are now
gated by a gate of their own on the logic's second stage, with the function
of the synchronizer's output (the second stage is low whenever ``rst_n``
is), which keeps their paths off the reset tree as the separate
synchronizer did. The MBIST result lost its reset, so ``rst_n`` clears done alone. The netlist
check on the top synthesized from edecca4, against the routed slice of the
mended RTL::

    FAIL case 5 reset release: header dropped, write lost (PARKS_ACCEPTED 0, TICK_PERIOD 64) (2 s)
    FAIL case 6 MBIST status across rst_n: 1 of 3 captures read neither 00000003 nor 0, T0+1 00000003 T0+2 00000001 T0+3 00000000 (10 s)

and on the top synthesized from the mended RTL (commit 0d5759e, with the copied second stage)::

    PASS case 5 reset release: header and write taken in the first ready cycle, edge 3 (2 s)
    PASS case 6 MBIST status across rst_n: every capture read 00000003 or 0, T0+1 00000003 T0+2 00000003 T0+3 00000000 (9 s)

Without the held stage the netlist of edecca4 passes case 5 and case 6 stops
on its own guard (no capture saw the late done), so both failures come from
the late edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.5 (edecca4)
     - Mended RTL
   * - ``test=cases +seed=4`` (cases 9 and 10)
     - fails
     - passes
   * - ``test=registers`` (bit 1)
     - fails
     - passes
   * - ``test=bist`` (stopped packet)
     - fails
     - passes
   * - other nine bench runs
     - pass
     - pass
   * - netlist check, case 5
     - fails
     - passes
   * - netlist check, case 6
     - fails
     - passes

Whether the slice's gate now closes at short tick periods is not
seen from the ports; the idle power check of the new layout measures the
idle state at the bench's tick period only.
