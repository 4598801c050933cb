diff --git a/doc/interface.rst b/doc/interface.rst
index 0c048fa..b19f133 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -347,14 +347,21 @@ the value that the register holds at the edge that ends the address phase.
    * - 0x000
      - ``ID``
      - RO
-     - 0x534E5202
-     - Identification. Releases before 1.3 read 0x534E5201 and clear a
-       counter only on a write.
+     - 0x534E5203
+     - Identification. Release 1.5 reads 0x534E5203; releases 1.3 and 1.4
+       read 0x534E5202 and have no ``ERROR_SEEN`` (``STATUS`` bit 2 reads
+       0); releases before 1.3 read 0x534E5201 and clear a counter only on a
+       write. Software reads ``ID`` once after reset and uses ``STATUS``
+       bit 2 only if ``ID`` is 0x534E5203.
    * - 0x004
      - ``STATUS``
      - RO
      - 0
      - Bit 0: a memory BIST run is under way. Bit 1: any slot is not FREE.
+       Bit 2, ``ERROR_SEEN``: an event has been counted by
+       ``PARKS_DROPPED``, ``RETRANSMITS_DROPPED``, ``MALFORMED`` or
+       ``ABANDONED`` since reset or the last accepted read of ``STATUS``,
+       cleared by that read as in `Error flag`_ (from release 1.5).
    * - 0x010
      - ``TICK_PERIOD``
      - RW
@@ -474,6 +481,54 @@ clear a counter only on a write, and ``ID`` tells the two apart.
        returns the count of that edge when its data phase ends after the
        run.
 
+Error flag
+----------
+
+From release 1.5 ``STATUS`` bit 2, ``ERROR_SEEN``, tells software that an
+error event has happened without reading four counters. It is set at every
+edge at which ``PARKS_DROPPED``, ``RETRANSMITS_DROPPED``, ``MALFORMED`` or
+``ABANDONED`` counts an event, from any slice. A read of ``STATUS`` that the
+slave accepts returns the flag as it stands at the edge that ends the read's
+address phase, like any other read, and clears it at that same edge, unless
+one of those counters counts an event at that edge: the flag is then set
+after the edge, so the next read returns it. No event is lost, as with the
+counters' read clear, and the flag never reports an event twice.
+
+The flag does not count: several events between two reads set it once, and
+the counters give their number. A read of ``STATUS`` that gets the ERROR
+response (``ahb_hsize`` other than 2) returns nothing and leaves the flag as
+it is; a write to ``STATUS`` gets the ERROR response as before and changes
+nothing. A write to a counter clears that counter but not the flag.
+
+.. list-table:: Error flag requests that meet
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Case
+     - Outcome
+   * - An event counted at the edge that ends a ``STATUS`` read's address
+       phase
+     - Not in the value returned, unless the flag was already set. The flag
+       is set after that edge, so the next read returns 1.
+   * - Two reads of ``STATUS`` back to back
+     - The first returns the flag at its edge and clears it. The second
+       returns 1 only if an event was counted at the first read's edge.
+   * - A read of ``STATUS`` that gets the ERROR response
+     - Nothing returned and nothing cleared.
+   * - A read of ``STATUS`` whose address phase ends at the first edge that
+       ``ahb_hreadyout`` is high after ``rst_n`` rises
+     - Taken normally. The reset cleared the flag and no event can be
+       counted before that edge, so bit 2 reads 0.
+   * - A read of ``STATUS`` while a memory BIST run holds a data phase
+     - The slave takes no address phase while its data phase waits. The
+       read clears the flag at the edge at which its address phase is
+       finally taken.
+   * - A read of ``STATUS`` presented during a memory BIST run while no data
+       phase waits
+     - Taken at once. The flag is cleared at that edge (bar an event at that
+       edge), and the read returns it when its data phase ends after the
+       run.
+
 A new value of ``INITIAL_DELAY`` or ``RETRY_INTERVAL`` applies from the next
 schedule, and of a limit from the next expiry; both limits are compared with
 greater-or-equal, so a limit lowered below a running count abandons the slot
@@ -556,8 +611,10 @@ At its end every slot is FREE, the staging FIFO, the NACK queue and the
 ingress buffers are empty, every backoff valid flip-flop is clear, and the
 waiting AHB transfer completes. Whatever was parked is lost and never leaves.
 Done rises and the status holds until the next run starts. The run itself
-changes no counter or configuration register. A counter read taken during
-the run clears the counter as at any other time.
+changes no counter or configuration register, and leaves ``ERROR_SEEN`` as
+it is: parks lost to the run are not counted and do not set it. A counter
+read taken during the run clears the counter as at any other time, and a
+``STATUS`` read taken during the run clears ``ERROR_SEEN`` in the same way.
 
 Resets
 ======
@@ -572,7 +629,8 @@ Resets
    * - ``rst_n``
      - 8 edges of ``clk`` while low
      - Resets the whole ``clk`` domain: slots FREE, buffers empty, registers
-       to their reset values, backoff cleared, ``CYCLE`` and ``TICK`` to 0, a
+       to their reset values (``ERROR_SEEN`` 0, counters 0), backoff
+       cleared, ``CYCLE`` and ``TICK`` to 0, a
        BIST run under way aborted (status: done 0). The TAP keeps its state;
        the acknowledge is loaded from the synchronized request.
    * - ``jtag_trst_n``
@@ -633,6 +691,8 @@ Requests that meet
      - Applies from the next schedule or expiry, as in `Registers`_.
    * - A read, a write and events on one counter
      - As in `Counter reads`_.
+   * - A ``STATUS`` read and an error event at one edge
+     - As in `Error flag`_.
    * - BIST against traffic
      - As in `Memory BIST and the TAP`_.
    * - A packet cut by a new one, data without a header
