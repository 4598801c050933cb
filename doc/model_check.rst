=====================
Protocol model check
=====================

The retransmit protocol of the engine is checked with two small Murphi
models in ``model/``, written from the interface specification. The
message model (``messages.m``) follows parks, NACK requests, the top's
backoff answers, retransmits and drains as atomic messages, and treats a
message that arrives in a state that does not expect it as an error. The
pipeline model (``pipeline.m``) follows one slice cycle by cycle: the
ingress and acceptance stages with the two-port bitmap, the timer wheel and
its walker, the slot table, the merge pipeline through the single-port
partial store, and the drain. It has only the stalls and bypasses that the
specification names.

``make model`` installs Debian's ``rumur`` if it is missing, generates the
C verifier of each model, compiles it with ``cc -O2 -mcx16``, and runs it
with four threads and a limit of 300 s. Any error, failed invariant or
assertion, deadlock, liveness failure or time-out fails the target. The
target runs outside CI. Build products go to ``build/model/``.

Both models keep idle fields undefined (the ``undefine`` statement), so
that a free slot, an empty pipeline stage or a cleared hold is one state
whatever it held before. Rumur has no command-line switch for this. Time is
also kept relative: a hold is stored as the ticks left to its hold-until
tick, a due row as rows from the walker's current row, and in the message
model an epoch as parks since the slot's latest one. Every modular compare
gives the same answer as with absolute values.

Size and results
================

Both models have two slots and two children. Child 1 is missing in both
slots, and slot 1 misses only child 1.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - Beats per retransmit
     - 2
     - 2
   * - Wheel rows
     - 4
     - 4
   * - Epoch
     - 1 bit
     - not modelled
   * - Tick counter, backoff base, cap
     - 3 bits, 1, 1
     - not modelled
   * - ``INITIAL_DELAY``, ``RETRY_INTERVAL``
     - 1, 2
     - 1, 2
   * - ``ATTEMPT_LIMIT``, ``EXPIRY_LIMIT``
     - 1, 2
     - 1, 2
   * - Merge pipeline depth
     - 2 entries
     - 2 waiting, then read, add, write
   * - NACK queue
     - 1 entry
     - request taken at once, answers delayed freely

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - messages
     - 3,360,322
     - 78 s
     - no error
   * - pipeline
     - 6,516,778
     - 243 s
     - no error

Run times are with four threads on the project machine. About two thirds
of the pipeline model's time is Rumur's liveness pass.

Properties
==========

Both models check:

* data: the partial that leaves holds exactly the children whose packets
  were accepted and fully merged, a complete partial is never marked
  abandoned, and an abandoned one is never complete.
* no torn partial: a drain reads no beat whose merge write is still in the
  pipeline, and no packet of the slot is still merging.
* every park drains exactly once, because only CLOSING and abandonment start
  a drain and a drained slot is FREE.
* a slot abandoned at its attempt limit had a NACK issued for its park.
* no slot stays parked for ever: from every reachable state a state is
  reachable in which every slot is FREE (message model) or the slot is not
  PARKED (pipeline model).
* deadlock freedom (Rumur's default check).

The message model also checks:

* ownership: a retransmit is accepted only into the park of its own slot
  and epoch, and a merge writes only a slot that is PARKED or CLOSING.
* order: each beat of a child is merged once, in beat order.
* the in-flight count equals the packets still merging.
* the last NACK of a slot abandoned at its attempt limit had a full retry
  interval before the abandonment.
* a passed backoff hold never reads as held again after the tick counter
  wraps.

The pipeline model also checks that every PARKED slot sits in its due row
of the wheel, is being walked or has its schedule waiting for the write
port.

What the specification does not say
===================================

We had to decide the points below. Each is a candidate for the
specification.

1. A walk takes its slots at the row read, but handles them one at a time,
   and an expiry holds the next slot back until its last answer. We check
   every slot again when its turn comes: it is handled only if it is still
   PARKED and due in this row, otherwise it is passed over. Without this
   check the models fail (see the counterexamples).
2. The NACK requests of an expiry carry the epoch and attempt number that
   the slot had when the expiry began. If the slot is freed meanwhile, its
   remaining requests still go out, with the old epoch, so the retransmits
   they cause are stale and dropped.
3. A cut retransmit that was accepted abandons its slot when its abort
   marker reaches the merge stage, behind the merges already sent. A PARKED
   slot then goes to CLOSING with ``partial_abandoned`` set, so that later
   retransmits are late and no further expiry acts, and it drains when its
   in-flight count is zero.
4. The reduction tree must not reuse an epoch for a slot while anything of
   an older park with that epoch is still out (a retransmit, a NACK word in
   the queue, or a request of an expiry in progress). The engine cannot tell
   the two parks apart. With 16-bit epochs this needs 65,536 parks of one
   slot within the life of one retransmit, but the rule belongs in the
   specification.
5. The bitmap read port goes to the acceptance of a beat 0 before the
   expiry's read, which then waits a cycle. Because each of them decides in
   the cycle after its read, an expiry decision and an acceptance never fall
   in one cycle, and the two are ordered by the read port. The acceptance
   takes state and in-flight count from the slot table (flip-flops) in its
   write stage, and only the bitmap word from the read.
6. The in-flight count of a slot rises at the acceptance's bitmap write and
   falls when the merge write of the packet's last beat retires, or when
   its abort marker reaches the merge stage.
7. The wheel's single write port takes a park's schedule first, then the
   walker's own writes (deferral, rescheduling), then the row clear. The
   row read is corrected from the write that landed at the edge in between,
   which is the wheel's bypass.
8. The partial store serves a merge write first, then a drain read, then a
   merge read. A merge read waits while a write to the same slot and beat is
   in the pipeline.
9. The scrub is taken to clear a passed hold within a quarter of the tick
   counter's range, which the specification's 8,192 cycles give with a
   wide margin.

Counterexamples
===============

One counterexample was found in the specification's rules as written. It
becomes a bench run.

Taken slot no longer parked (rules 3 and 4 read literally)
   Slot 0 is parked missing child 0, expires once and sends a NACK, which
   is issued. At its next due row the walk takes slot 0. Before the expiry
   engine reaches it, child 0's retransmit is accepted and empties the
   bitmap, so the slot is CLOSING. When its turn comes, rule 4 applies to a
   slot that is no longer PARKED. Here the in-flight count saves it (rule
   4a), but with the merge retired, an attempt count at the limit and the
   expiry engine held back by another slot's answers, rule 4b drains a
   complete partial as abandoned, and the slot then drains a second time
   from CLOSING. If the slot has been drained and parked again in the
   meantime, the new park expires at once instead of after
   ``INITIAL_DELAY``. The message model with fault 6 stops at the first
   point, and the check of point 1 above closes it. Bench run: two slots of
   one slice due in one row, with the first slot's NACKs held back by
   ``nack_ready`` low, while the second slot's last retransmit arrives at
   its attempt limit. Exactly one partial-out packet for it is expected,
   not abandoned.

Epoch reused while a NACK is out (environment, point 4)
   Slot 0 is parked, and its NACK for child 0 is issued and waits in the
   queue. The slot is abandoned at its attempt limit and drained. A park
   to it is cut after its header, which uses up the next epoch, and the
   following park takes the first epoch again. The old NACK then leaves,
   child 0's retransmit for the old park matches the new park's epoch and
   bit, and is accepted into it. The message model with fault 5 shows it.

Faults that must fail
=====================

``make model-faults`` builds each variant below from the same source with
its ``FAULT`` constant set, and fails unless every one gives a
counterexample.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Failing check
   * - messages
     - 1, one in-flight flag instead of a count
     - merge into a slot that has drained
   * - messages
     - 2, attempt limit tested after the NACK
     - abandoned before its last NACK had a retry interval
   * - messages
     - 3, held requests count as attempts
     - abandoned at the attempt limit without a NACK
   * - messages
     - 4, no backoff scrub
     - a passed hold reads as held again
   * - messages
     - 5, epoch reused while something of the old park is out
     - ownership
   * - messages
     - 6, taken slot handled without a second check
     - taken slot no longer PARKED
   * - pipeline
     - 1, one in-flight flag instead of a count
     - torn partial
   * - pipeline
     - 2, no same-slot bypass on the bitmap
     - complete partial lacks a child
   * - pipeline
     - 3, no bypass on the wheel row read
     - a parked slot is missing from its due row of the wheel

In the pipeline model the bitmap fault needs a retransmit straight behind
its slot's park: the retransmit reads the bitmap in the cycle that the park
writes it and sees the previous park's word. The wheel fault needs a park
whose schedule lands in the next row at the edge where the tick's walk reads
that row. The walk misses the slot and clears the row, so the slot is never
expired again.

Two more variants gave no counterexample and were dropped. Without the
read-after-write interlock on the partial store, the port's priority for
merge writes already keeps a merge read behind the write of the same beat,
with two beats per packet and one add stage. With four beats and a longer
adder the interlock is needed, and the bench has to cover it. An acceptance
that saw the slot table of the cycle before an abandonment never met one,
because of point 5.

What the models leave out
=========================

Both models:

* four beats per packet (two are modelled), and more than two slots and two
  children.
* the merge arithmetic, which is the reference model's and the bench's.
* memory BIST, resets and AHB writes of the configuration while slots are
  parked.
* attempt limits above 1 and expiry limits above 2. With larger limits the
  message model ran past the five-minute limit.
* a walker that falls behind by more than one tick. More ran past the limit.

The message model also leaves out:

* a child's contribution sent without a NACK. Every retransmit answers a
  NACK, and late, duplicate and stale retransmits come from NACKs of earlier
  expiries and parks. Unasked contributions multiplied the states by about 4.5.
* duplicates of one retransmit in the fabric, and a NACK queue deeper than
  one word.
* the filling of a park, taken as one step, since nothing else reaches a
  slot while it is being filled.

The pipeline model also leaves out:

* epochs, so stale retransmits appear as late or duplicate ones, which take
  the same drop path.
* the top: requests are taken in the cycle they are made, and answers come
  back in order after any delay, issued or held at random.
* park data beats and their partial store writes, and cut packets with their
  abort markers.
* retransmits to FREE slots, which are dropped like late ones.
