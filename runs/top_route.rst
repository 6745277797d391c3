Top route and the first whole sign-off
======================================

The top was built from its synthesis against the routed channel's views (run C of the channel, abstract and timing views each written in a session of its own). It routes signals on M2 to M7 over and between the channels, and its grid is an M8 and M9 mesh joined to the channels' M5 straps by via stacks. The top has no repair after routing, because its misses lie in the trace merge and the scan ports (``Makefile``, the top's 5_2_eco rule).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow or markers
   * - clock tree, placement parasitics
     - -264.1
     - -3.81
     - +10.0
     - not routed
   * - global route, first route
     - -283.7
     - -9.53
     - -24.3
     - 0
   * - global route, end of stage
     - -265.5
     - -3.33
     - +3.9
     - 0
   * - detailed route, extracted (6_final)
     - -279.0
     - -2.56
     - -17.5
     - 0 markers after 8 iterations (10,049 in the first), 1,354 s on 8 threads

Composed with the channel's own spread, the clock window at the clock tree stage was 497.9 to 599.3 ps at the slow corner (skew 101.4 ps) and 312.7 to 406.3 ps at the fast corner (93.7 ps).

Sign-off
--------

The whole run (``signoff run signoff/scb_top.toml``) judged routing, lvs, clocks, sdc, constrained, exceptions, equivalence and gate-level simulation clean. Its misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup
     - -284.4 ps (slow), -117.7 ps (typical), -27.3 ps (fast)
     - trace_ready (500 ps outside) into the eight slices' gate enables, and the slices' select into trace_data across the die
   * - slack, hold
     - -13.6 ps (fast), -12.7 ps (slow)
     - observed inputs and SI pins of the observed port registers
   * - electrical
     - 17 pins over 320 ps (worst 410.2 ps), 116 ports with no buffer
     - observed-port fan-out; the top's ports get no port buffers yet
   * - ir
     - 4.54% against 2.0%
     - fed over every M9 strap, with 653.7 mW of which the channels' SRAMs take most
   * - drc
     - 50,962 V6.S.1-2-3, 854 M6.W.2
     - the via stacks from M8 down to the channels' M5 straps: pdngen's default cut arrays on V6 and the wide M6 landing
   * - levels
     - channel OPEN
     - the channel's own misses (runs/channel_routing.rst)

Flat timing
-----------

``make flat-timing`` reads both final netlists and SPEFs in one session a corner. The 3,245 drivers it reports without parasitics were not traced in this pass.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - insertion (ps)
     - skew (ps)
   * - func, slow
     - -258.6
     - -63.0
     - 441.8 to 569.8
     - 128.0
   * - func, fast
     - -25.1
     - -50.0
     - 280.8 to 393.9
     - 113.1
   * - shift, slow
     - +389.4
     - -63.0
     - 441.8 to 569.8
     - 128.0
   * - shift, fast
     - +609.6
     - -50.0
     - 280.8 to 393.9
     - 113.1

The flat hold miss runs out of the channels, from u_trace_log.trace_data to the slices' skid registers (for example u_channel_7 into g_slice[7].skid_record[82], -63.0 ps), and the top alone, timed by the channel's views, does not see it. The skew includes the SRAM clock pins, which the channel places 40 ps ahead of its flops. The port registers lie at 498.0 to 551.4 ps at the slow corner, below the 560 to 590 ps that the plan sets under the neighbours' 595 ps.

Not checked: the cause of the unannotated drivers in the flat session, the top's IR with a bump map as feed points, and a second route of the top after repair.
