====
Runs
====

One row per run that reached a stage worth recording. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, the
locked uncertainty and ideal clocks until the clock tree is built. Area is
the placed cell area including macros. Hold is not judged before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first-synthesis
     - 0a8f8d4
     - snr_slice
     - synthesis, both lane counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,866 (4 lanes)
   * - placed-1
     - 0a8f8d4
     - snr_slice
     - detailed placement
     - +71.7
     - 0
     - not judged
     - not run
     - not run
     - 8,827
   * - placed-1
     - 0a8f8d4
     - snr_engine
     - detailed placement
     - +103.7
     - 0
     - not judged
     - not run
     - not run
     - 65,284
   * - routed-1
     - 016ff90
     - snr_slice
     - GDS
     - +46.0
     - 0
     - +11.1 (FF)
     - 0
     - 0 (router)
     - 9,019
   * - routed-1
     - 016ff90
     - snr_engine
     - GDS
     - +21.5 (sign-off: -31)
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router)
     - not recorded

   * - signoff-slice-1
     - 76524f4
     - snr_slice
     - whole sign-off: FAIL (ir, slack, electrical, mutants, record)
     - +51.3
     - 0
     - -57.5 (capture, SS)
     - 0
     - 0 (sign-off drc)
     - 9,066

Records of the runs that decided something:

* `First synthesis and the lane count <first_synthesis.rst>`_
* `First placement of both levels <placed_1.rst>`_
* `First routing of both levels <routed_1.rst>`_
* `First whole sign-off of the slice <signoff_slice_1.rst>`_
