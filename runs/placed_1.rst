===============================
First placement of both levels
===============================

Both levels went from synthesis to detailed placement at commit 0a8f8d4
(``make flow slice-views THREADS=8``), with scan flip-flops swapped in after
the floorplan, chains stitched by location after global placement, clock
gates from synthesis and the slice's root gate in place. The top was placed
with the slice as a macro from the abstract of its placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - snr_slice
     - snr_engine
   * - Die (um)
     - 134.35 x 113.40
     - 292.90 x 292.95
   * - Utilization at floorplan
     - 53.9%
     - n/a
   * - Utilization after detailed placement
     - 60.2%
     - 77.4% (the slices count as fixed area)
   * - Scan chains
     - 8 of 1,045
     - 8 of 349 or 350
   * - Setup WNS at SS, ideal clocks
     - +71.7 ps
     - +103.7 ps
   * - TNS
     - 0
     - 0

The target for this stage was a setup WNS of -62 ps or better at both
levels; both meet it with margin.

Worst path of the slice, from ``u_ingress.read_pointer[0]`` to
``u_admit.decide_epoch_match`` (21 cells)::

    u_ingress.read_pointer[0]/QN (SDFHx1_ASAP7_75t_L)       78.6
    ...
    u_admit.decide_epoch_match/D (SDFHx1_ASAP7_75t_R)     1097.4
    required (1250 - 40 uncertainty - setup)              1169.1   slack +71.7

Worst path of the top, from ``u_nack_arbiter.last_grant[0]`` to
``u_backoff.decide_hold_valid`` (24 cells), arrival 1064.3 ps, slack +103.7.

Not judged yet: hold (no clock tree), routing. An earlier global-route trial
of the top, made on the RTL before the lane count was set, overflowed (14,000
edges), mostly in the band near the NACK macros and the column channels.
