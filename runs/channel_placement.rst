Channel placement timing
========================

Placement is timed at the slow corner with ideal clocks, scan flops, clock gates, 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty, against the functional SDC. The target for this stage is a WNS no worse than -50 ps.

Long paths in the first RTL
---------------------------

The first placed run missed by 462 ps on 2,052 endpoints::

    3_place: cells 25093 flops 4556 slvt 0.0% area 6723.7 um2 util 57.0% wns -462.4 ps tns -446506.8 ps hold -7.3 ps

Grouped by start and end, nearly all failing paths began at the registered timestamp and ran through the age subtraction, the timeout and oldest-entry compares and the retire decision, in one cycle, into the valid bits, the trace event queue, the check contexts and the counters:

.. list-table::
   :header-rows: 1

   * - paths
     - worst (ps)
     - from, to
   * - 648
     - -235.7
     - rst_n, u_hash_table.remainders
   * - 512
     - -305.9
     - channel_time, u_valid.g_bank[*].valid
   * - 456
     - -372.2
     - channel_time, u_trace_log.g_queue[*].held
   * - 222
     - -362.8
     - channel_time, u_check.contexts
   * - 87
     - -458.5
     - channel_time, u_regs.g_counter[*].value

The worst path had 36 cells of logic between the two registers. This is a long path in the RTL, and it was sent back to the RTL. The RTL revision that followed no longer had it.

Reset fan-out
-------------

With the revised RTL only the reset remained. rst_n is the one channel input besides trace_ready that is not registered at its pin, so its fan-out, which includes the key table's 832 reset values, must settle within the 370 ps left inside the channel. repair_design built a chain of buffers rather than a tree::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: remainders[445]_reg (rising edge-triggered flip-flop clocked by clk)
        600.0  600.0 ^ input external delay
         64.7  717.6 ^ load_slew1147/Y (BUFx16f_ASAP7_75t_R)
         69.1  786.7 ^ load_slew1133/Y (BUFx16f_ASAP7_75t_R)
         53.4  840.1 ^ load_slew1132/Y (BUFx16f_ASAP7_75t_R)
         50.2  890.2 ^ load_slew1131/Y (BUFx16f_ASAP7_75t_R)
         88.7 1035.9 v place3297/Y (BUFx6f_ASAP7_75t_L)
                            -174.1   slack (VIOLATED)

Fix
---

The place stage now runs ``repair_timing -setup`` after ``repair_design``. On the same database it resized 25 cells (22 of them to a faster flavour), cloned 4 and removed 4 buffers, and added no time to the stage (67 s):

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - SLVT
   * - before
     - 23,029
     - -172.8
     - -90.4
     - 703
     - 0.0%
   * - repair_timing added
     - 23,030
     - +1.9
     - 0
     - 0
     - 0.1%

On the RTL current at the end of this work (20,981 synthesized cells) the placed channel has 22,153 cells, a WNS of +3.2 ps and no failing endpoint. Its worst paths still run from rst_n into the key table.

The reset still leaves its pin unregistered, against the interface's rule for channel inputs, and it is the channel's most critical net at placement. Registering rst_n next to its pin in the RTL would give the reset tree a full cycle.

Not checked: hold (ideal clocks, -7.3 ps before any hold repair), the shift mode, and the fast corner.
