Check across a disable
======================

A disable that took effect at the decision edge of a matched lookup, or up to two edges after the last beat of its response, lost the check. The lookup had retired the entry, and scb_check cleared its final and context queues, its check stage and its record register in every cycle with the enable low. The response gave no mismatch record and no count in MISMATCHES or MATCHES, and the entry left the table with no record at all. Interface ("Enable") discards only the open response, its running signature and context, and the lookups and framing records whose decision edge comes after the fall, so a closed response whose lookup was decided must still be checked.

The cases that lose the check, with the first beat sampled at the channel's ports at edge s and the effective enable falling at edge E:

============================================ ==================== ===============================================
response                                     E                    before the change
============================================ ==================== ===============================================
one beat                                     s + 3 (decision)     entry retired, no record, no count
two beats                                    s + 3                entry retired, no record, no count
four beats, last beat at s + 3               s + 4, s + 5         entry retired, no record, no count
two beats cut by a first beat at s + 2        s + 3, s + 4         truncated final dropped with the queues
============================================ ==================== ===============================================

One edge earlier the lookup is discarded and the entry stays live, as specified. One- and two-beat responses with the right signature still counted in MATCHES at E = s + 3, because the count is taken from the pairing compare in the cycle before the record register, and only the record was lost.

Change
------

The check's queue counts and record register now reset only with rst_n, and the check stage loads every beat that was taken. In the first cycle with the enable low (the enable of the cycle before registered beside it) the check takes back exactly what the disable discards:

================================================ ===========================================================================
what                                             how it is found in the first cycle with the enable low
================================================ ===========================================================================
final of a response whose lookup was undecided   its first beat reached L0 in one of the last two enabled cycles: the final
                                                 pushed at the fall edge is taken off the queue, and one about to be pushed
                                                 (a first beat, or a beat one cycle after its first) is not pushed
truncated final of such a response               the truncated response began in the cycle before the cutting first beat
context of the open response                     the newest context carries the open response's number
================================================ ===========================================================================

A lookup reaches L3 one edge before its decision and is qualified there with the enable of both cycles (scb_match, unchanged), so no context arrives after the fall, and every context that does is that of a decided lookup. The RTL freeze moves to commit 613fdac. The synthesized channel has 20,663 cells against 20,714 and 4,732 flops against 4,730.

Proof
-----

tests/formal/pairing.sby proves, from any reset and under any observed stream and enable with the bank data left free, that the heads of the final and context queues always carry the same response number, that neither queue holds more than its two slots, and that the context queue never holds two. It passes with abc pdr in 5 s. Each part of the change was taken out in a copy of scb_check, and the proof failed on each:

================================================== ===========================
copy of scb_check                                  result
================================================== ===========================
pushed final not taken back                        assertion fails at step 13
open response's context not taken back             assertion fails at step 15
final of a young response pushed after the fall    assertion fails at step 13
truncated final of a young response pushed         assertion fails at step 17
================================================== ===========================

The proof does not show that a legitimate check is kept. The testbench does.

Testbench
---------

+case=enable now begins with four rounds of disables against streams of matched responses, with the effective enable falling at every edge from the first beat to three edges past the check for each shape (Verification scripts, "Testbench export, reset and disable cases"). Each response is judged as left live, checked, or discarded as open. The rounds hold 1,100 responses and 23,761 cycles. The bench has 12 runs, the most that the sign-off command allows, so the rounds joined the existing enable run. A write clears MATCHES, MISMATCHES and UNMATCHED after the rounds, because their counts depend on the edge at which the enable falls, which the case generator does not know.

On the changed RTL (``signoff run signoff/scb_top.toml --only lock,design,bench``) every run passes::

    PASS  bench        16 of 16 items passed, 43 s
    disable trials: 758 left live, 340 checked, 2 retired by a decision with the response still open
    disable trials of 4 beats, wrong signature: 136, the enable falling at every edge 0 to 11 after the first beat

On a copy of the repository with scb_check.sv of 73b6091, only +case=enable fails, with 24 failures, among them::

    FAIL edge 5080: channel 3 MISMATCHES 19, expected 20 from the disable trials
    FAIL edge 12460: channel 7 MATCHES 75, expected 76 from the disable trials
    FAIL edge 39991: channel 3 key a68c5b45dfc28, 1 beats from edge 1907, closed at edge 1907, enable falling at edge 1911: 0 check-mismatch records, expected 1
    FAIL edge 39991: channel 7 key be089198b6e61, 2 beats from edge 2707, closed at edge 2708, enable falling at edge 2711: 0 check-mismatch records, expected 1
    FAIL edge 39991: channel 4 key 9d2dffc261b46, 4 beats from edge 7106, closed at edge 7109, enable falling at edge 7111: 0 check-mismatch records, expected 1

Edges here are the testbench's, at the top's pins, one edge before the channel's ports. The reference model already followed Interface and was not changed.

Mutants
-------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 3`` on the changed RTL, before the two-disable scenario below was added: the top configuration passed (mutants 100% and 90%, with survivors 95 and 96 of run record "Mutant survivors"), and the channel configuration passed with a new survivor::

    note: survivor 27 (all): rtl/scb_check.sv:327: u_check.drop_context stuck at 0 in 'context_count - 2'(pop_context) + 2'(context_valid) - 2'(drop_context)', in the logic of u_check.context_count_next

With the open response's context left in the queue, the next final finds an older context at the head, and the age compare pops it one cycle later, so the check is made one edge late. The bench's windows for record times were wide enough for one stale context. +case=enable now disables every channel twice in a row with a matched response open, so that two stale contexts wait, and then checks a one-beat response with a wrong signature on each channel. On a copy with drop_context tied to 0 the run fails on all eight channels::

    FAIL edge 25735: channel 6 record of key 4d691c6a25d9a taken at edge 25736, expected by 25735 (queue entry by edge 25728, 0 records taken just before it)
    FAIL edge 25742: channel 1 record of key d029dc70c3f8f taken at edge 25743, expected by 25742 (queue entry by edge 25728, 7 records taken just before it)

The pairing proof fails on the same copy at step 15 (Proof, above). After the scenario was added, the channel configuration's mutants check passes with 100% of all mutants and 95% of the control mutants, and its only survivor is mutant 102 of run record "Mutant survivors" (the context age compare, which the proof answers).

Coverage of the channel configuration is 100% of lines and 99.3% of branches. The one arm not reached is the choice of the second context slot as the tail when a disable takes back the open response's context. The proof shows that the context queue never holds two (a context always pairs before the next lookup's context arrives), so the arm cannot be reached. The assertion fails at step 15 on the copy that keeps the open response's context.

Left open
---------

- The testbench takes the edge of the fall from status_enabled, three edges before it is seen there. A fault that moved the status output and the internal enable together would not be seen.
- Every disable of a round falls at one phase of the streams, because the ring clock is exactly ten clk periods. The coverage of the edges is checked, so a change there fails the run rather than passing it.
- Framing records at a disable are not exercised by these rounds, and only NUM_BANKS 4 is run.
