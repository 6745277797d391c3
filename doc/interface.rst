Interface
=========

Chalcedony-SCB is seen through its top-level ports (scb_top) and its register ring. Each of the eight channels (scb_channel) has the same ports for one channel, and those are specified too, because the channel is hardened and verified as a block of its own. Everything here is synchronous to the rising edge of ``clk`` unless the ring is named. A transfer on a valid/ready interface takes place at an edge where both are high.

Top-level ports
---------------

Per-channel buses are packed, channel 0 in the low bits (``obs_header[64*c+63:64*c]`` belongs to channel c).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - clk
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - south
     - core reset, active low, asynchronous at the pin
   * - ring_clk
     - in
     - 1
     - north
     - register-ring clock, 100 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - north
     - ring reset, active low, asynchronous at the pin
   * - obs_valid
     - in
     - 8
     - west
     - observed beat valid, one per channel; never back-pressured
   * - obs_header
     - in
     - 8 x 64
     - west
     - observed beat header
   * - obs_beat
     - in
     - 8 x 128
     - west
     - observed beat data
   * - exp_valid
     - in
     - 8
     - north
     - expected transaction valid
   * - exp_ready
     - out
     - 8
     - north
     - expected transaction ready, from a register
   * - exp_header
     - in
     - 8 x 72
     - north
     - expected transaction header
   * - exp_signature
     - in
     - 8 x 32
     - north
     - expected CRC-32 data signature
   * - trace_valid
     - out
     - 1
     - east
     - trace record valid, from a register
   * - trace_ready
     - in
     - 1
     - east
     - trace record ready
   * - trace_data
     - out
     - 128
     - east
     - trace record, from a register
   * - status_enabled
     - out
     - 8
     - east
     - channel enabled and key table whole
   * - status_rebuild
     - out
     - 8
     - east
     - key-table rebuild in progress
   * - status_backpressure
     - out
     - 8
     - east
     - channel's expected stream is held (skid buffer full)
   * - status_log_full
     - out
     - 8
     - east
     - channel's trace log holds 128 records
   * - status_dropped
     - out
     - 8
     - east
     - BEAT_DROPS, RECORD_DROPS or DISCARDS of the channel is non-zero
   * - ring_in_valid
     - in
     - 1
     - north
     - ring word valid, on ring_clk
   * - ring_in_data
     - in
     - 16
     - north
     - ring word, on ring_clk
   * - ring_out_valid
     - out
     - 1
     - north
     - ring word valid, on ring_clk, from a register
   * - ring_out_data
     - out
     - 16
     - north
     - ring word, on ring_clk, from a register
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable
   * - test_mode
     - in
     - 1
     - south
     - test mode: the ring node runs on clk
   * - scan_in
     - in
     - 68
     - south
     - scan chain inputs: [3:0] top chains, [4+8p+c] chain c of channel p
   * - scan_out
     - out
     - 68
     - south
     - scan chain outputs, numbered as scan_in

Every status output comes from a register in scb_status, one cycle behind the channel's own status register. In functional operation scan_en and test_mode are low.

Channel ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - core reset, active low, synchronous to clk
   * - timestamp
     - in
     - 16
     - global timestamp
   * - obs_valid, obs_header, obs_beat
     - in
     - 1, 64, 128
     - observed beat
   * - exp_valid, exp_header, exp_signature
     - in
     - 1, 72, 32
     - expected transaction
   * - exp_ready
     - out
     - 1
     - from a register
   * - trace_valid, trace_data
     - out
     - 1, 128
     - trace record, from a register
   * - trace_ready
     - in
     - 1
     - not registered at the pin (see Trace output)
   * - reg_valid
     - in
     - 1
     - register access request, one cycle
   * - reg_write
     - in
     - 1
     - 1 for a write
   * - reg_address
     - in
     - 6
     - register index
   * - reg_write_data
     - in
     - 32
     - write data
   * - reg_read_valid
     - out
     - 1
     - access complete, one cycle
   * - reg_read_data
     - out
     - 32
     - read data (0 for a write)
   * - status_enabled, status_rebuild, status_backpressure, status_log_full, status_dropped
     - out
     - 1 each
     - as the top's, for this channel, each registered one edge after the state it shows (status_enabled changes at edge n + 2 after a CONTROL write with reg_valid at edge n)
   * - scan_en, test_mode
     - in
     - 1 each
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan chains

Every channel input except trace_ready is registered next to its pin, and every output comes from a register. A register access takes exactly two cycles: reg_valid at edge n gives reg_read_valid high for the one cycle after edge n + 2. The register master issues one access at a time.

Formats
-------

Expected header (exp_header, 72 bits):

========= ===== ==========================================
bits      name  meaning
========= ===== ==========================================
[11:0]    id    transaction ID
[51:12]   addr  address
[53:52]   resp  expected response code
[61:54]   len   expected beat count of the response (1 to 255)
[62]      dir   direction (1 for read)
[71:63]         reserved, ignored
========= ===== ==========================================

Observed header (obs_header, 64 bits):

========= ===== ==========================================
bits      name  meaning
========= ===== ==========================================
[11:0]    id    transaction ID
[51:12]   addr  address
[53:52]   resp  response code
[54]      dir   direction
[55]      first first beat of a response
[56]      last  last beat of a response
[63:57]         reserved, ignored
========= ===== ==========================================

The key is ``{addr, id}`` (52 bits, id in the low bits). Only the header of a first beat is used for the lookup. The response code and direction are checked from the last beat, and an unmatched or framing record reports those of its first beat. Reserved header bits are not registered. A one-beat response has first and last set on one beat.

Trace record (trace_data, 128 bits):

=========== ========= =========================================================
bits        name      meaning
=========== ========= =========================================================
[1:0]       kind      0 check mismatch, 1 unmatched response, 2 timeout
[2]         sig_bad   observed signature differs from the expected one
[3]         resp_bad  observed response code or direction differs
[4]         len_bad   observed beat count differs from len (truncation included)
[5]         framing   first beat in the cycle after another first beat
[8:6]       channel   channel number, written by the top (0 at the channel's port)
[15:9]                0
[31:16]     time      insert time of the entry (kinds 0, 2); decision time (kind 1)
[63:32]     signature observed CRC-32 (kind 0); expected (kind 2); 0 (kind 1)
[71:64]     count     observed beat count (kind 0); expected len (kind 2); 0 (kind 1)
[73:72]     resp      observed (kinds 0, 1); expected (kind 2)
[74]        dir       observed (kinds 0, 1); expected (kind 2)
[75]                  0
[127:76]    key       the response's key (kinds 0, 1); the entry's key (kind 2)
=========== ========= =========================================================

Hash and signature
------------------

The key hash is a CRC-16 with the polynomial in POLYNOMIAL (bit j is the coefficient of x^j, x^16 implied). With K(x) the key as a polynomial (key bit i is the coefficient of x^i), the hash is H(x) = K(x) x^16 mod P(x). The default polynomial 0x1021 is loaded at reset. For bank b (0 to NUM_BANKS - 1), H is rotated left by 3b bits to give R, and the bank's index is R[6:0] ^ R[13:7] ^ {5'b0, R[15:14]}.

The data signature is CRC-32 with the polynomial 0x04C11DB7, an initial value of all ones, no reflection and no final inversion, over the response's beats in order, each beat from bit 127 down to bit 0. The expected stream carries the same figure in exp_signature.

Channel operation
-----------------

A channel holds up to NUM_BANKS x 128 expected entries (NUM_BANKS is 4). Each entry stores the key, signature, resp, len, dir and its insert time. Each bank has one entry at each index, so a key can occupy at most one entry per bank.

Insert. An expected transaction taken from the channel's skid buffer is hashed, and written into the lowest-numbered bank whose entry at the key's index is free. The write edge is the edge at which its valid bit is set. The insert time is the channel's timestamp in that cycle. If every bank is full at its index, the insert waits, the skid buffer fills and exp_ready falls. It goes on as soon as a retire frees one of those entries; the choice sees every set and clear of the cycle before. Two inserts of one key in consecutive cycles therefore take different banks. The fifth insert of a key that has four live entries waits until one retires.

Lookup. The first beat of a response is looked up in all banks. Of the live entries with the same key, the oldest is matched and retired, so duplicate keys retire in insert order. Oldest means the largest age, where an entry's age is the timestamp minus its insert time modulo 2^16. An entry is seen by a lookup if its write edge is on or before the lookup's read edge, and a retire or timeout decided before the lookup's decision is always seen. An insert and a lookup of one key whose write and read edges coincide therefore match. Reordering within and across IDs is accepted.

Check. When the last beat arrives, the observed signature, resp, dir and beat count of a matched response are compared with the entry. A difference gives one check-mismatch record. An unmatched first beat gives one unmatched record at the lookup, and the rest of that response is received without a further record.

Timeouts. An aging scanner uses every read cycle that a lookup does not use. It reads one index of all banks, and retires the oldest entry there whose age exceeds TIMEOUT, with a timeout record. If its read found an expired entry, its next step reads the same index again, otherwise the next index. After NUM_BANKS + 1 steps at one index it moves on whatever it found, so a stream of short-lived inserts to one index cannot hold it there. A step takes two cycles when lookups leave every other read cycle free, and three when a lookup read falls on the cycle in which the scanner is ready again (three-beat responses back to back). In legal traffic every index is therefore visited within 3 x 128 x (NUM_BANKS + 1) cycles (1,920 at four banks), and an entry is retired by the timeout within that many cycles after its age first exceeds TIMEOUT. The age comparisons are exact for every age below 2^16. The oldest match orders insert times with a wrap flag taken against the decision time, and expiry tests a circular window of insert times. The TIMEOUT limit of 30,720 therefore serves 3 to 6 banks (30,720 + 2,688 < 65,536 at six). A timeout is taken only when the event queue has room for its record (see Trace log), otherwise the entry stays live and is found again.

Framing. The observed stream cannot be stalled, so breaks in its framing have defined outcomes:

- A beat with no open response is dropped and counted in BEAT_DROPS. This covers the beats after a lost first beat, after a core reset and after enabling the channel in mid-response.
- A first beat inside an open response closes the open one as truncated. Its check uses the beats received so far, with the response code and direction of the last beat received, and always sets len_bad.
- The beat count saturates at 255. A response of more than 255 beats therefore fails on the beat count.
- A first beat in the cycle after another first beat is not looked up. It gives an unmatched record with the framing bit set and opens a response that is checked against nothing. This keeps every second read cycle free for the scanner.

Registers
---------

A channel's registers are 32 bits wide and selected by reg_address. Unlisted indices read as 0 and ignore writes. Counters count up by one, wrap at 2^32 and clear on any write.

===== ============= ====== ========== ================================================================
index name          access reset      fields
===== ============= ====== ========== ================================================================
0     CONTROL       RW     0          [0] enable
1     COMMAND       W      \-         [0] flush: write 1 to clear every valid bit (only while disabled)
2     POLYNOMIAL    RW     0x00001021 [15:0] hash polynomial (written only while disabled)
3     TIMEOUT       RW     0x00004000 [14:0] timeout in cycles, the whole written word is clamped to
                                      1 to 30,720
4     STATUS        RO     \-         [0] enabled, [1] rebuild, [2] backpressure, [3] log full,
                                      [4] log empty: no record in the log, its prefetch register or
                                      on trace_valid, [5] response open
8     INSERTS       RC     0          inserts written
9     MATCHES       RC     0          responses whose check passed
10    MISMATCHES    RC     0          check-mismatch records produced, dropped ones included
11    UNMATCHED     RC     0          unmatched records produced, framing and dropped ones included
12    TIMEOUTS      RC     0          entries retired by the timeout
13    BEAT_DROPS    RC     0          beats dropped with no open response
14    RECORD_DROPS  RC     0          records dropped because the queue or log had no room
15    DISCARDS      RC     0          inserts discarded by a polynomial write or a flush
===== ============= ====== ========== ================================================================

Enable. The effective enable is CONTROL.enable with no rebuild running (STATUS.enabled, status_enabled). While it is low, no insert leaves the skid buffer (exp_ready falls once the buffer is full) and observed beats are ignored and not counted. Entries stay live and still time out. Clearing enable discards, without a record, the open response, its running signature, any context waiting for it, and every lookup and framing record whose decision edge comes after the edge at which the effective enable falls. A lookup that decides on that edge is decided. A closed response whose lookup was decided is still checked, and its mismatch record or MATCHES count can come after the disable. An entry whose lookup was discarded stays live and later times out. After enabling again, beats are dropped and counted until the next first beat.

Polynomial write. A write to POLYNOMIAL is taken only while CONTROL.enable is 0, and is ignored otherwise. It clears every valid bit, discards the insert in the hash stage (I2, at most one, because inserts leave the skid buffer only while the channel is enabled) and counts it in DISCARDS, and starts a 52-cycle rebuild of the key table (STATUS.rebuild, status_rebuild). The skid buffer is kept. An enable written during the rebuild takes effect when the rebuild ends.

Flush. COMMAND.flush is taken only while CONTROL.enable is 0. It clears every valid bit with no records. An insert whose valid bit would be set in the same cycle is discarded and counted in DISCARDS. An insert that is still waiting in I2 is written after the flush.

The top has its own registers, reached at ring target 8:

===== ============= ====== ========== ================================================================
index name          access reset      fields
===== ============= ====== ========== ================================================================
0     IDENTITY      RO     0x5CB00008 [31:16] 0x5CB0, [7:0] number of channels
1     TIMESTAMP     RO     \-         [15:0] current timestamp
2     SCRATCH       RW     0          [31:0] free for software
3     ACCESSES      RO     0          core-side register accesses performed, reads and writes of every
                                      target, wrapping at 2^32; the read returns the count before itself
===== ============= ====== ========== ================================================================

Trace log and output
--------------------

Records enter a four-entry event queue, which feeds the channel's 128-record log. At most three records can arise in one cycle: a check mismatch, a lookup or timeout record, and a framing record. They enter in that order of priority while the queue has room, counting the room before this cycle's removal. A timeout that finds no room is not taken. Any other record that finds no room is dropped and counted in RECORD_DROPS. The queue moves one record a cycle into the log, or drops it with a count when the log is full. The log counts as full before the cycle's read, so a record that reaches a full log is dropped even in a cycle in which the log is read.

The log drains through a prefetch register to the channel's trace_valid and trace_data. trace_ready is not registered in the channel. It enables the output register and the log read in the same cycle, so a record is taken at every edge where trace_valid and trace_ready are high and none is shown twice. Records of one channel leave in the order in which they entered its queue.

At the top, each channel's records pass three stages: a two-entry slice at the channel's trace pins with a registered ready, a stage for the channel's column (channels 0, 2, 4 and 6 in the west, 1, 3, 5 and 7 in the east), and the output stage at the east edge. Each column stage moves one record a cycle from its four slices and writes the channel number into bits [8:6]. The output stage moves one record a cycle from the two column stages into a two-entry output skid, which drives trace_valid and trace_data and is the only logic that trace_ready reaches. A record taken from a channel at edge t is on trace_data after edge t + 2 at the earliest. While records wait, a record is taken at every edge at which trace_ready is high.

Records of one channel leave in the order in which the channel delivered them. Between channels the order follows two round-robin levels. The output stage alternates between the columns while both hold records, and otherwise serves the one that does. A column stage serves the first channel with a record after the channel it served last, in the order 0, 2, 4, 6 or 1, 3, 5, 7. While all eight channels have records waiting, every channel therefore leaves one record in every eight.

Register ring
-------------

The ring carries packets of four 16-bit words on consecutive ring_clk cycles, with ring_in_valid high for each word. At most one request is outstanding on the ring: the ring master sends the next request only after the response to the previous one has come back.

====== ========= ==================================================================
word   bits      meaning
====== ========= ==================================================================
0      [15:14]   kind: 0 write request, 1 read request, 2 response, 3 reserved
0      [13:10]   hops: the number of nodes still to pass
0      [9:6]     target: 0 to 7 a channel, 8 the top, 9 to 15 none
0      [5:0]     register index
1      [15:8]    tag, returned in the response
1      [0]       error (responses)
1      [7:1]     0
2      [15:0]    data [31:16]
3      [15:0]    data [15:0]
====== ========= ==================================================================

A packet is a run of words with ring_in_valid high, and a gap restarts the count. A run of more than four words is taken as packets of four. A packet cut short is dropped if it was addressed to this node, and its words already received are forwarded otherwise. A request with hops 0 that arrives while this node still holds an access breaks the one-outstanding rule and is dropped without a response. A packet that is not a request with hops 0 leaves ring_out with hops decreased by one for requests and unchanged otherwise, a fixed number of ring_clk cycles after it arrived. A request with hops 0 is taken by this node: it is performed once on the core side, and a response with the same word 0 (kind 2) and tag is sent when it completes, with the read data (0 for a write) and error 0. A request for target 9 to 15 gets a response with data 0 and error 1 and is performed nowhere.

Clocks and resets
-----------------

Each reset is asynchronous at its pin and passes a two-stage synchronizer in its own domain. The minimum pulse width is three cycles of that domain's clock. Let edge k be the first rising clk edge at which rst_n is seen high. Core logic leaves reset at edge k + 2: beats sampled at the pins from edge k + 2 on are taken, exp_ready first rises after edge k + 2, and trace_valid is low until then. Entry into reset is timed the same way. With edge j the first rising clk edge at which rst_n is seen low, the top's core logic is in reset from edge j + 2 (exp_ready and trace_valid are low after it), and the channels, which register their rst_n at the pin, from edge j + 3. The status outputs are low after edge j + 4. The ring side leaves reset in the same way on ring_clk.

Core reset. exp_ready is low, observed beats are ignored, trace_valid is low, every channel returns to its reset state (no entry live, default polynomial, table whole), and the event queue, log and counters are cleared. The ring side keeps working. An access that the ring node holds when the core reset starts completes on the ring with data 0 and error 1, unless the core side had already completed it, in which case it may also be answered normally. A request that arrives while the core is in reset, or before the ring side has seen the core leave reset (up to five ring_clk cycles after edge k + 2), gets the same error response. Software must read an error response as an access whose outcome is unknown, because a write performed just before a core reset is cleared by it. Every core reset that reaches the core logic is seen by the ring side, whatever its width and however soon it follows the previous one, so no access is lost, left hanging, performed twice or answered twice. This includes a reset of three clk cycles that ends between two ring_clk edges and a reset that starts while the ring side is still answering the previous one. The reset synchronizer may ignore a pulse shorter than three clk cycles. When it passes one, the core logic is reset for at least one cycle, and the ring side sees that reset like any other.

Ring reset. The ring node drops every packet in flight, half-received and half-sent ones included, and ring_out_valid is low. An access that the core side has started is performed once and gives no ring response. With edge j the first clk edge at which ring_rst_n is seen low, the core side takes no new request from edge j + 2 until the ring side has left reset and the core side has acknowledged that reset. A request that the ring node raises in the two ring_clk edges before its own reset takes effect is therefore not performed. The core side, the channels and their traffic are not affected.

Power-up. Every register powers up at an unknown value. ring_rst_n must be low no later than the first release of rst_n, and both are normally held low from power-on. Each reset is then held for its minimum width with its clock running, and the two can be released in either order and at any spacing. Each side is in reset two edges of its own clock after its reset pin is seen low, and until then the ring node runs on its power-up state and ring_out can carry words that belong to no packet. The ring must therefore ignore ring_out until ring_rst_n has been released. Because the core side takes the ring side as in reset from ring_rst_n itself, as stated under ring reset, it never performs an access that no ring request made, and ACCESSES is 0 when the first request after power-up reads it (design review DR-19).

Test mode. With test_mode high the ring node runs on clk, so scan uses one clock. scan_en selects the scan path of every flop.

Latencies
---------

These fix where a directed test puts its stimulus. Edges are counted at the top-level pins. The top places one register stage in front of each channel on the observed and expected streams.

========================================================================== ================================================
from                                                                       to
========================================================================== ================================================
expected transfer at the pins at edge t, no stall                          write edge t + 3 in the channel
observed first beat sampled at the pins at edge t                          read edge t + 2, decision edge t + 4
last beat of a response sampled at the pins at edge t                      final signature ready at edge t + 3
first beat that truncates the open response, sampled at the pins at edge t final signature of the truncated response ready
                                                                           at edge t + 3
record entering the channel's event queue at edge q, no backlog            trace_valid high at the pins after edge q + 6
trace record taken from a channel at edge t                                trace_valid high at the pins after edge t + 2,
                                                                           or later when other channels' records wait
rst_n first seen high at edge k                                            timestamp counter n after edge k + 1 + n
ring word sampled at ring_in at ring_clk edge a, forwarded                 sampled at ring_out at ring_clk edge a + 5
request word 0 sampled at ring_clk edge a, target 0 to 8                   response word 0 at ring_out at edge a + 9
                                                                           (core side idle and ready, functional mode)
request word 0 sampled at ring_clk edge a, answered with error             response word 0 at ring_out at edge a + 6,
                                                                           and a + 6 to a + 8 while the core is held in
                                                                           reset (targets 0 to 8)
========================================================================== ================================================

An insert taken at the pins at edge t1 is therefore seen by a lookup of a first beat sampled at edge t2 if t1 + 1 <= t2. With t1 + 1 = t2 the write and read edges coincide.

A lookup or timeout record enters the event queue at its decision edge. A framing record enters at the decision edge that its first beat would have had (t + 4). A check-mismatch record enters two edges after the later of the response's decision edge and the edge at which its final signature is ready, so a two-beat response whose first beat is sampled at edge t gives its record at edge t + 6. The record is at the channel's trace_valid after edge q + 3, and the top's three stages add three edges.

The top's timestamp counter drives the channel's timestamp port, and the channel passes it through three registers, because the age comparisons are prepared two cycles ahead of the decision. The channel's time is therefore the counter value of the same cycle minus 3. An expected transfer at the pins at edge t gets as its insert time the count held between edges t - 1 and t, and an unmatched record of a first beat sampled at edge t carries the count held between edges t and t + 1. An entry is expired in a cycle in which the channel's time minus its insert time, modulo 2^16, exceeds TIMEOUT, and ages are taken at the decision.

Register accesses and reset are counted at the channel's ports:

================================================================= ================================================
from                                                              to
================================================================= ================================================
reg_valid at edge n                                               reg_read_valid high after edge n + 2
write with reg_valid at edge n                                    register written at edge n + 1
POLYNOMIAL write with reg_valid at edge n                         valid bits cleared at edge n + 1, table whole
                                                                  and rebuild low after edge n + 53
TIMEOUT write with reg_valid at edge n                            governs timeout decisions from edge n + 4,
                                                                  earlier decisions use the old value
channel's rst_n first sampled high at edge r                      exp_ready high after edge r + 1
================================================================= ================================================

A read returns the register as it stands after edge n + 1, and STATUS reflects that same cycle. Counters add an event one edge after its event edge, so a read counts the events up to edge n, and a clear at edge n + 1 discards those events and counts the later ones. The event edges are:

============= ==========================================================================
counter       event edge
============= ==========================================================================
INSERTS       the write edge
MATCHES       one edge before the edge at which a mismatch record of the same response
              would enter the event queue
MISMATCHES    the edge at which the record enters or is refused by the event queue
UNMATCHED     the decision edge, framing records included
TIMEOUTS      the decision edge
BEAT_DROPS    the edge after the beat is sampled at the channel's ports
RECORD_DROPS  the edge at which the record is refused by the event queue or dropped at
              the full log
DISCARDS      the edge of the clear
============= ==========================================================================

A flush clears the valid bits at edge n + 1. A CONTROL write changes the effective enable at edge n + 1, so observed beats sampled at the channel's ports from edge n + 1 on are taken (or ignored), and an insert waiting in the skid buffer is written at edge n + 3 at the earliest. The channel registers rst_n at its pin, so its logic leaves reset one edge after r. With the top's synchronizer, r is edge k + 2 of the clocks and resets section, and the top's expected-stream slices cover the extra edge, so the release seen at the pins is unchanged.
