=====================================================
Second closure: slews, drop and clocks to sign-off
=====================================================

This record covers the rebuilds between commit 0e428b4 and commit 4a91c7c.
Each layout was judged with ``signoff run ... --only
slack,electrical,clocks,routing,grid,ir``, and the last one of each level by
a whole sign-off run (slice: ``signoff-slice-4``; top: ``signoff-engine-1``,
recorded in `its own record <signoff_engine_1.rst>`_). All runs use
``THREADS=8``.

Slice
-----

The whole run on the slice of commit 7f29e8e (``signoff-slice-2``, at
commit 43519ff) passed 26 checks and failed only ``clocks``::

    fail slew/func/TT: 74.963 ps (at most 60), u_ingress.read_pointer[2]$_DFFE_PP_/CLK; 14 of 8362 pins over

The leaf behind that pin also drove the clock pins of the bitmap memory,
25 fF each, which the tree builder had hung on the nearest register leaf.
Each SRAM now gets a clock buffer of its own, fed from that leaf's input.
Placed at the SRAM's pin, the buffer landed at the end of a row beside the
macro, and the next whole run (``signoff-slice-3``, stopped after its
verdict was clear) read the drop at that spot::

    fail drop/VDD: 0.54086 % (at most 0.4), 3.79 mV at hold5121 (57.699, 95.85)

Placed beside the leaf instead (commit 0eb2d68), the slice passed its whole
run::

    SIGNOFF PASS snr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv`` (setup +71.7 ps, hold +7.0 ps, 35.55
mW, cell area 5,789.9 um2, core 14,705 um2).

Top
---

The top's open items at the start were 105 slew pins on the lower slices'
long nets, scan clock trunks up to 121 ps apart at SS, and the fabric skew
in flat timing. The first whole look at the drop came with the second
rebuild.

Crossing buffers. A buffer on each of the 1,163 nets between the band and a
lower slice, in the band's first rows above the slice's pin, crowded the
band's edge above the slices' buses: detailed routing stalled at 5,493
violations (5,368 M7 shorts) and was stopped. Only nets spanning 175 um or
more (336 to 349 of them) now get one. New nets take over the layer range of
the net they were cut from, so the ranges are given again by pin at every
stage.

Clock balance on global routes. After global routing the flow measures the
slow-corner clock arrival of the top's registers against each slice's pin
plus its inner latency, resizes each scan trunk and puts delay buffers in
front of each slice's clk driver, to within 12 ps. At the first rebuild the
trunks lost 3 to 6 buffers each and the slices' clk pins gained 2 to 4.

Drop. The shift-workload check first read 2.75% VDD and 3.01% VSS at the
top. Keeping cells out of the west pin field overflowed global routing
(11,072) and was dropped; narrowing the M6 strap gap there from 24 to 12 um
took the shift drop to 0.71% and 1.29% at global route. The workload drop
of sign-off, from the six-by-six bumps, then read::

    fail drop/VDD: 2.8133 % (at most 2), 19.7 mV at _14772_ (22.734, 276.75)
    fail drop/VSS: 3.6243 % (at most 2), 25.4 mV at u_backoff.u_memory.u_macro (267.327, 288.24)

The drop was spread over the whole band at 10 to 25 mV, so the M8 and M9
mesh went from 1.6 um straps each rail every 10 um to 2 um (the layers'
widest) every 6 um, which left VSS at 2.24% on one spot, the backoff
memory. That memory is 6 um tall and stood flush with the north edge, where
one pair of M6 straps crossed it; it now stands low enough for two, and
sign-off reads both rails within the 2.0% share.

Slews and the ECO stage. A slew margin of 10% in the repair after global
routing left one or two pins a few percent over the limit after extraction,
at the inputs of buffers that setup repair had added, and scan_clk_top
reached the clock mux undriven at 0.38 ns. scan_clk_top now gets a BUFx12f
at its south pin, and a new stage after detailed routing repairs slew and
hold on extracted parasitics and routes again only the nets it touched (16
to 24 nets, 0 violations). Sign-off then read eight capture paths from slices
0 and 1 into the NACK arbiter 3.5 to 13.2 ps short of hold at FF, where the
flow's own timing had 5 to 15 ps to spare; most of the difference was on
the scan_clk_top trunk's wire. Those endpoints are listed from that run in
``flow/snr_engine.hold_endpoints.txt`` (written by
``scripts/hold_endpoints.py``), and the ECO stage puts each one's shortfall
and 10 ps in front of it (19 BUFx2).

Tried and taken out. M7 straps at 5.4 um in place of 10.8 um, a hold margin
of 10 ps in the route repair, a second slew repair after the timing repairs,
and moving the lower slices' buffers out of the south strip each left 2,700
to 4,100 M7 shorts over the west end of the upper west slice in detailed
routing.

Results
-------

.. list-table:: Top, sign-off by group
   :header-rows: 1

   * - Commit
     - Slack
     - Slew
     - Drop VDD / VSS
     - Clocks
     - Routing, grid
   * - ee9976b
     - passes
     - 1 pin, 0.3212 ns
     - 2.81% / 3.62%
     - 32 of 32
     - pass
   * - 25c4a8e
     - hold FF -0.6 ps, 1 endpoint
     - 2 pins, 0.3468 ns
     - passes / 2.25%
     - 32 of 32
     - pass
   * - 0eb2d68
     - passes
     - 3 pins, 0.3819 ns (scan_clk_top at the mux)
     - passes / 2.24%
     - not finished
     - pass
   * - 93490e4
     - hold capture FF -13.2 ps, 8 endpoints
     - passes
     - passes
     - not finished
     - pass
   * - 2bf9e0b
     - passes
     - passes
     - passes
     - 32 of 32
     - pass

.. list-table:: Own checks on the final layouts of commit 2bf9e0b
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, 78 items
     - all pass; fabric skew 73.9 ps (SS), 66.5 (TT), 63.9 (FF); capture
       spread 56.0, 50.9 and 44.8 ps; shift offsets at least 1.9 ns
   * - Shift drop, clock gates open
     - slice 0.071% both rails; top 0.395% VDD, 0.540% VSS
   * - Scan shift, 40 chains
     - all pass

Flat timing judges register and memory paths. Port paths count from a mean
arrival that, in a flat session, takes in the slices' registers, so they are
only reported there (hold -4.4 ps at FF on nack_data[54] against a slice
memory's clock pin); sign-off judges them with each slice as a macro.
