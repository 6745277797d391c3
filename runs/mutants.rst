Mutant survivors
================

The sign-off mutants check draws 30 mutants over all modules and 20 more in control logic, and counts one as caught when a bench run fails or hangs on it. Both configurations passed their bars with five survivors between them. Each survivor was answered with a test where a test can reach it. The RTL is unchanged.

The runs below are ``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 3``, first on commit d249aa7 and then on the commits of this record. The channel configuration runs the top-level testbench with eleven cases, and the top configuration adds +case=powerup.

======= ====== ==================================================== ================================
level   number place and change                                     outcome
======= ====== ==================================================== ================================
channel 7      rtl/scb_clock_gate.sv:8, SE of                       caught by the SRAM model
               g_bank[1].u_bank.u_ram_high.u_write_gate.u_icg
               stuck at 1, so that SRAM's write clock runs free
channel 101    rtl/scb_check.sv:250, u_check.context_older inverted no output changes (proof below)
top     99     rtl/scb_ring_node.sv:163, 'state == RECEIVE' stuck   caught in +case=resets
               at 1 in the failure term
top     95     rtl/scb_ring_node.sv:90, '~skip' stuck at 1 in       changes only ring_out_data while
               word_zero                                            ring_out_valid is low
top     96     rtl/scb_channel_regs.sv:176, pending[0] stuck at 1   no output changes
               in the enable of the DISCARDS counter's clock
               gate in u_channel_5
======= ====== ==================================================== ================================

SRAM write clock
----------------

The SRAM model takes ren_in and wen_in besides its gated clocks, so a gate that no longer closes changed nothing that a run could see. The model now fails a run when rclk or wclk rises with its enable low. scripts/scan_shift.py passes +sram_free_clocks, since the gates are open throughout scan shift.

The check samples the enable at the gated clock's edge, as the write itself does. The gate's latch holds the enable from the low phase and the enable's flops update on the same edge, so a check that saw the new value would also lose every single write, which no run does. Every run of both configurations passes with the check, and so does the four-state reset check on the RTL (scripts/reset_xcheck.py --netlist none). The mutants check starts its runs from all ones, +case=powerup starts from a random state, and +case=powerup with seeds 3 to 8 and five other cases with seed 21 also passed from random starts. Mutant 7 now fails at the first edge, in +case=one_beat and, in the last channel run, in +case=backpressure, which that run tried first::

    [1000] %Error: fakeregfile_128x64.sv:22: Assertion failed in scb_top_tb.dut.u_channel_0.g_bank[1].u_bank.u_ram_high.u_macro: wclk rose with wen_in low

Context age compare
-------------------

The compare is read only when both queue heads are present with different response numbers. A context is pushed for every decided lookup and a final signature for every looked-up response that closes, and a disable takes back the finals of the undecided lookups and the open response's context, so the heads always carry the same number. tests/formal/pairing.sby proves this with abc pdr on scb_check and scb_match, from any reset, under any observed stream and enable, with the bank data left free. It passed in about 2 s on the RTL of this record, where a disable cleared both queues together, and it failed at step 13 on a copy that kept context_count across a disable. On the RTL of commit 613fdac, which keeps the queues across a disable, it passes in 8 s (run record "Check across a disable"). No test can reach the mutant.

The sign-off prover lets every gated clock tick on its own, so one queue register can load without the other, and with that freedom it found a difference in 6 frames.

Ring node failure term
----------------------

With the mutant, the fourth word of any packet that passes while core_ready is low counts as a failure, which clears the response data and sets the error flag. This shows only when the ring side sees a core reset while it sends a normal answer, after the error flag has left and before the data. It then answers with error 0 and data 0. The bench checked no data of a read that a core reset overlapped, and it accepted the answer.

The bench now holds a normal answer to a read of IDENTITY exact across a core reset, because no reset changes that register. +case=resets gains two IDENTITY reads, with core resets of 4 ns and 20 ns that fall 32.5 ns after the ring_clk edge that samples word 3, and a second request to the node that ends in the ring cycle in which the ring side sees the reset. A sweep of the pulse start in steps of 1 ns, on a short case with the same requests, gave the changed answer from 28 ns to 37 ns, and the new reads stand in the middle of that window. Mutant 99 now fails::

    FAIL edge 5360: ring read of IDENTITY answered normally across a core reset gave 00000000, expected 5cb00008
    FAIL edge 5740: ring read of IDENTITY answered normally across a core reset gave 00000000, expected 5cb00008

The same message was seen on a copy of the RTL with the change made by hand.

Survivors left
--------------

Mutant 95 takes words as word 0 of a packet while the node skips the rest of a packet after its reset. Such a word can load the request header and pass the line with its hops decreased, but the node raises no request from it, and ring_out_valid stays low. An equivalence proof of the ring node against the changed copy (abc pdr, both from the same reset) shows that ring_out_valid, request, ring_reset_pending and core_reset_echo are always equal, ring_out_data is equal whenever ring_out_valid is high, and the request fields are equal whenever request is high. Interface defines no ring word while ring_out_valid is low, so no test can fail the mutant without a rule that the specification does not have.

Mutant 96 keeps the clock gate of one counter open. In the added cycles pending is 0, clear is low and rst_n is high, so the counter loads its own value. No output changes.

Figures
-------

============================ ============= =============== ============= ===============
configuration                all, before   control, before all, after    control, after
============================ ============= =============== ============= ===============
scb_channel                  29 of 30      19 of 20        30 of 30      19 of 20
scb_top                      30 of 30      17 of 20        30 of 30      18 of 20
============================ ============= =============== ============= ===============

Every bench run passes with no mutant on. The twelve runs of the top configuration took 11.7 s together (9.1 s before), and the eleven of the channel configuration 10.2 s, on a machine shared with layout runs. +case=resets simulates 225 us instead of 224 us and took 5.0 s of that time. The workload run still prints 1,000, 501 and 1,000 per 1,000 cycles, and coverage passes in both configurations.

==================== ========== ========================================
run                  time       verdict
==================== ========== ========================================
scb_channel, d249aa7 3 min 17 s SIGNOFF PARTIAL, 4 passed (lock not run)
scb_top, d249aa7     9 min 25 s SIGNOFF PARTIAL, 4 passed (lock not run)
scb_channel, 13ab582 3 min 39 s SIGNOFF PARTIAL, 5 passed
scb_top, 85de5e2     9 min 24 s SIGNOFF PARTIAL, 5 passed
scb_channel, 24f285d 3 min 40 s SIGNOFF PARTIAL, 5 passed
==================== ========== ========================================

Commands
--------

The sign-off runs are those of the table above, each with ``--out`` in a scratch folder. A caught mutant was repeated with its ``mutants/runs/NUMBER.log.cmd``. The case was written with ``python3 tests/gen_cases.py resets``, and regenerating it before the change gave the committed files byte for byte. The proof runs as ``sby -f tests/formal/pairing.sby -d DIR``, and the reset check as ``python3 scripts/reset_xcheck.py --netlist none --out DIR``.

Not checked
-----------

Gatesim and the scan shift simulation also use the SRAM model, and neither was run in these runs, since both need the netlists of a build. Gatesim holds scan_en at 0, so the check stays on there. The whole sign-off runs that followed (run record "Tie cells at the reserved inputs and the channels' reset margin") passed gatesim with the check on, 22 of 22 runs in each channel and 24 of 24 at the base top, and the scan shift simulation of the base passed on all 68 chains with +sram_free_clocks. Both proofs run with SymbiYosys outside CI, and the proof for mutant 95 is not kept in the project.
