Ordering models
===============

The ordering rules of a channel (Interface, "Channel operation") are checked with two Murphi models before the match RTL is written. Both hold one index of the hash table with two banks and two keys, which is the smallest table in which inserts, lookups and timeouts of one key collide. Every key maps to the modelled index in every bank, so each insert and lookup competes for the same two entries.

========================== ============================================================== ==================================
model                      contents                                                       size
========================== ============================================================== ==================================
model/murphi/messages.m    the messages between the expected stream, the observed stream, 1 index, 2 banks, 2 keys,
                           the table, the scanner and the registers                       2-entry skid buffer, 2 hash stages
model/murphi/pipeline.m    the insert, lookup and scan pipelines cycle by cycle, with the 1 index, 2 banks, 2 keys,
                           valid bits, bank contents and forwarding register              2-entry skid buffer
========================== ============================================================== ==================================

``make model`` at the top of the tree runs ``make -C model/murphi``. It generates each verifier with Rumur (``--threads 4``), compiles it with ``cc -O2 -mcx16`` into build/murphi/, and runs it. A run fails when the verifier reports an error, a failed assertion, a read of an undefined value or a liveness violation, and when it runs longer than 300 s. CI does not run the models.

Message model
-------------

The messages are insert, lookup, retire, timeout, flush and polynomial write. The table receives five of them: the write of an insert, the retire of a lookup, the timeout of the scanner, the flush, and the clear that a polynomial write makes (REHASH). A message that the entry's state does not expect is an error: a write to a live entry, a retire or timeout of a free entry, a retire of an entry of another key, a timeout of an entry that has not expired, and a flush or polynomial write while the channel is enabled.

A lookup and a scan are each split into a read and a later decision, and any other message can fall between the two. At most one lookup and one scan are between read and decision at a time, as in the pipeline. Inserts pass a two-entry skid buffer and two hash stages. The skid buffer is left while the channel is enabled and no rebuild runs, and an insert in the last hash stage waits while both banks are full. Entries expire oldest first at any time. A scan decision may be refused, which stands for a timeout that finds no room in the event queue. A flush may discard the insert that would be written in its own cycle.

The model keeps the expected order of each key (the banks of its live entries, oldest first) apart from the table, and counts how many of those entries a lookup in flight must see.

Pipeline model
--------------

One rule firing is one clock edge. Its parameters are the inputs of the cycle before it: an expected transaction (when the skid buffer has room), an observed first beat, the expiry of the oldest live entry, a register write (enable, disable, or flush while disabled), and the scanner's return to the index. The stages follow the plan and the interface latencies.

===== ==================================================================================================
stage model
===== ==================================================================================================
I0    skid buffer of two entries, left only while enabled
I2    index register. The free bank is chosen from the valid bits of the cycle before, and the valid bit
      and bank contents are written at the end of the cycle. With both banks full the insert waits here.
L0    channel input register. A first beat is taken only if L0 was empty, so lookups are at least two
      cycles apart. The read edge is the next edge.
L2    bank data from the read edge, or from the forwarding register for the bank written on that edge.
      Key compare (lookup) or expiry (scan). Snapshot of the valid bits as they stand after the read edge.
L3    candidates ANDed with the live valid bits, oldest by insert time, retire at the end of the cycle
scan  reads on an edge where L0 holds no lookup, once its previous L2 result is known
===== ==================================================================================================

A bank written on the read edge returns an undefined value, as in the SRAM simulation model, and Rumur reports any use of it. The stalls are those of the plan and no others: the insert waits in I2 while both banks are full, and the forwarding register covers a write and a read on one edge.

The scanner is modelled at the one index and at an abstract "away" position that stands for the other 127 indices. Those hold no entries, and the scanner may stay away for any number of steps before it returns.

Properties
----------

======================= =================================================================== ========== ==========
property                check                                                               messages   pipeline
======================= =================================================================== ========== ==========
ownership               an entry leaves once, by a retire, a timeout, a flush or a          yes        yes
                        polynomial write, and an insert never overwrites a live entry
data                    a lookup retires only an entry of its own key, and the oldest one   yes        yes
                        that it must see
order                   entries of one key retire in insert order                           yes        yes
deadlock                from every state, a state with no insert waiting on full banks can  yes        yes
                        be reached with the registers left as they are
visibility of inserts   an entry written on or before the read edge is seen, one written    yes        yes
                        later is not
retire before decision  a retire or timeout decided before a lookup's decision is seen      yes        yes
one decision an entry   a lookup and a timeout never retire the same entry                  yes        yes
same entry              a decision acts on the entry that its read found                    yes        yes
step length             a scanner step lasts at most three cycles, and longer than two      no         yes
                        only when a lookup read follows a gap of three or more cycles
visit length            at most NUM_BANKS + 1 steps at one index, and an entry that had     no         yes
                        expired at the first read of a visit is gone when the scanner
                        leaves
======================= =================================================================== ========== ==========

A lookup is checked against the model's own record of the entries that it must see: those live after its read edge, less those retired before its decision. The deadlock property is checked as a Rumur liveness property. Both models have a "registers frozen" step after which no register is written, so that a flush cannot be the only way out.

Results
-------

Rumur v2025.02.02, four threads.

=========== ========== =========== ======== ========
model       states     rules fired time     result
=========== ========== =========== ======== ========
messages    87,584     518,436     0.5 s    no error
pipeline    314,128    3,426,025   17.3 s   no error
=========== ========== =========== ======== ========

Each model was also run once at three banks, outside ``make model``. Neither found an error.

=========================== ========== =========== ========
model                       states     rules fired time
=========================== ========== =========== ========
messages, 3 banks, 3 keys   6,430,658  43,083,767  88 s
pipeline, 3 banks, 2 keys   4,344,944  49,463,832  281 s
=========================== ========== =========== ========

The three-bank pipeline run needs a stamp range of 0 to 9 (MAX_STAMP).

Findings
--------

Refill of a bank under a read in flight. The plan decides a lookup from its snapshot ANDed with the live valid bits. In the message model, with that rule alone, a bank that is cleared and written again between the read and the decision is taken for the entry that was read. Two traces were found:

- Entry A of key K is written to bank 0 and a lookup of K reads it. A flush clears A, the waiting insert B of key K is written to bank 0, and the lookup decision matches B, which was written after its read edge.
- A of key K expires and the scanner reads it. A lookup retires A, B of key K is written to bank 0, and the scan decision times out B, which has not expired.

The specification's rule is right (an entry is seen if it is written on or before the read edge and not retired before the decision), but the mechanism meets it only because of two timing facts, which the plan should state for the L2 and L3 stages. A bank cleared at edge E is written at E + 1 at the earliest, because the free-bank choice reads the valid bits of the cycle before. The decision edge is exactly one cycle after the snapshot edge. The pipeline model checks that every decision acts on the entry that its read found. A stage added between the snapshot and the decision would need an entry tag. In the message model a read in flight now drops an entry when it leaves. With the register timing of Interface, "Latencies", a flush clears the valid bits only after the decision of every lookup taken while the channel was enabled, so in the channel the clear between snapshot and decision comes from a timeout. The case is tests/cases/ordering_refill_under_read.txt.

Scanner step of three cycles. The scanner chooses its next index from the L2 result of its read, so it is ready for its next read two edges after the last one. When a lookup read falls on that edge, the scanner reads one edge later. In the trace the scanner reads at edge 1, a first beat taken at edge 2 reads at edge 3, and the scanner reads at edge 4. With lookups three cycles apart (three-beat responses back to back) every step takes three cycles. With lookups exactly two cycles apart the steps stay at two cycles, because a step is lost only to a lookup that follows a gap of three cycles or more. The sweep bound in Interface, "Channel operation", should therefore read 3 x 128 x (NUM_BANKS + 1) cycles, which is 1,920 at four banks. The age comparisons are exact for every age below 2^16, so the TIMEOUT clamp of 30,720 serves 3 to 6 banks (30,720 + 2,688 = 33,408 at six). The case is tests/cases/ordering_scan_step.txt.

Scanner held at one index. The revisit rule lets the scanner stay at an index for as long as its reads find an expired entry. With a small TIMEOUT, inserts to that index refill each bank as it is freed and the new entries have expired by the next step, so the scanner stays while the stream lasts. Entries at every other index then wait beyond the sweep bound, and can pass 2^16 cycles of age. The model found the fourth step of one visit at two banks. The recommended fix is that the scanner moves to the next index after NUM_BANKS + 1 steps at one index, whatever its last read found. Entries that expire during a visit are then found on the next sweep, which keeps the bound above in all traffic. The pipeline model contains this limit. The case is tests/cases/ordering_scan_visit.txt.

Scanner revisit. The scanner decides from the L2 result whether to read the same index again, and retires at most one entry a step. Its own retire is decided at the edge on which its next read can fall at the earliest, so the next snapshot already shows it. A revisit never finds the entry that it has just retired, and each step reduces the expired entries at the index by at least one. The step bound of two cycles holds only with lookups exactly two cycles apart, as described above.

Modelling decisions
-------------------

- Idle fields (empty stages, free entries, the forwarding register without a write) are undefined. This keeps the state space small, and any use of such a field is an error.
- Insert time is represented by insert order. Each insert has a stamp, and the stamps are renumbered after every edge. The 16-bit wrap of the age compare is not modelled, because the comparisons are exact for every age below 2^16, which the timeout clamp and the sweep bound ensure.
- Expiry is abstract. The oldest live entry that has not expired may expire at any edge, at most one an edge (inserts are one a cycle, so insert times differ). This covers every TIMEOUT from 1 up. An entry may expire on its own write edge, because an insert that waited in I2 keeps the insert time of its hash cycle.
- Expiry is evaluated once, in L2, and the scan's candidates are carried to L3. The revisit decision uses the same L2 result.
- The valid snapshot is taken at the end of L2, so it includes every set and clear of the read edge. L3 uses the valid bits as they stand after the snapshot edge.
- The forwarding register serves scan reads as well as lookups, because both use L2.
- A lookup already past L0 completes after the enable is cleared. The enable stops only the skid buffer and L0. The channel instead discards a lookup whose decision edge comes after the edge at which the effective enable falls (Interface, "Registers"), which leaves its entry live.
- When a flush falls on the edge of a retire or timeout, the retire or timeout takes its entry and the flush clears the others. In the pipeline model a flush can fall on any edge while disabled, which is more than the register timing allows.
- The interface latencies leave one register (I2) between the skid buffer and the write edge. I1 is the hash cycle between them. The message model keeps the plan's two hash stages for the polynomial write, which discards both.
- exp_ready is modelled as room in the skid buffer. The top-level slice is not modelled.
- The scanner's first step after reset is at the first edge of the model. Its index order and its first index after reset are left to the RTL, so the scan cases sweep over time rather than rely on them.

What the models leave out
-------------------------

- More than one index, and keys that collide in some banks but not in others. Full collision is the tightest case for order and for waiting inserts.
- Four banks. The models use two, and were run once at three.
- The wrap of the 16-bit insert time, and the TIMEOUT value itself.
- The key table, its rebuild and the 52-cycle hold of I1 and L1. The polynomial write is in the message model only, as a clear of the table, a discard of the hash stages and a rebuild that ends at any later step.
- In the pipeline model, a timeout refused for lack of room in the event queue. The step and visit bounds hold in legal traffic only, in which the queue has room.
- The beats after the first, the CRC-32 signature, the check, the context queue, the event queue and the trace log.
- Resets, the register ring and the top level.
