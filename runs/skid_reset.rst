Skid buffer reset
=================

The fault
---------

With the reset of skid_valid removed from rtl/scb_ingest.sv (line 87), every bench run of the top configuration passed on commit 0f9ac55: ``signoff run signoff/scb_top.toml --only bench`` on a copy with the change gave 16 of 16 items passed. The fault keeps the skid buffer's valid bit through a core reset. If the buffer is full when the reset falls, the head takes the held insert as the reset ends, and the insert is written once the channel is enabled again. Interface ("Clocks and resets") has a core reset drop every insert that the channel holds.

No case reset the core while a skid buffer was full, and the bench runs start from zeros, so the bit was always 0 when a reset fell. +case=powerup starts from random values and still passed on the fault with its own seed and with seeds 1 to 8. Its only traffic is answered before the next core reset, it reads no counter, and the default timeout of 16,384 cycles is longer than the time to the next reset. An insert left from the power-up state therefore shows at no output in that case. Which channels started with the bit high was not traced.

The test
--------

+case=resets gains a core reset with the expected stream held (Verification scripts, "Testbench export, reset and disable cases"). Every channel is disabled and offered three inserts on consecutive edges: the first waits at the head of the ingest stage, the second in the skid buffer and the third in the top's slice. status_backpressure must rise on every channel within 30 edges, which shows the skid buffer full at the ports. The core reset follows, the channels are enabled again, each held key is answered once, and INSERTS, MATCHES and UNMATCHED of every channel are read. The reference model gives three unmatched records and counts of 0, 0 and 3 on each channel.

Three inserts are the most that every timing variant of the case writer accepts before the reset, since the narrowest variant buffers two ahead of the head. A first draft with four inserts stopped in tests/gen_cases.py because channel 0's records then depended on that timing.

On the copy with the fault, +case=resets fails on every channel::

    FAIL edge 4890: channel 3 unexpected trace record: kind 1 flags sig 0 resp 0 len 0 framing 0 channel 3 time 045d ...
    FAIL edge 5080: ring  read target 0 index 8 gave 00000001, expected 00000000
    FAIL edge 5200: ring  read target 0 index 9 gave 00000001, expected 00000000
    FAIL edge 5320: ring  read target 0 index 11 gave 00000002, expected 00000003

The key held in the skid buffer matched the insert that outlived the reset, so its unmatched record is missing, INSERTS and MATCHES read 1 and UNMATCHED reads 2. The run ends with 49 FAIL lines and BENCH FAIL. The RTL is unchanged.

The patch of the fault is tests/faults/skid_valid_reset.patch, declared as a ``[[fault]]`` of the top configuration that must fail run +case=resets. ``make ci`` now runs the faults check with the top's function checks.

The project's four-state reset check also fails on the fault, on the RTL alone (``python3 scripts/reset_xcheck.py --netlist none --rtl DIR``): skid_valid stays unknown through the reset, and status_backpressure of all eight channels and of the top is unknown after it, 9 unknown samples against 0 without the fault. ``make ci`` now runs that check on the RTL as well. It was not part of CI before, and it runs only from a power-up state, so the bench case stays the test of a reset in operation.

Runs
----

The case was written with ``python3 tests/gen_cases.py resets``. Regenerating the case before the change gave the committed files byte for byte. +case=resets now simulates 230 us instead of 225 us.

============================================== ====================================================================
run                                            verdict
============================================== ====================================================================
scb_top, bench, 0f9ac55 with the fault         PASS, 16 of 16 items (the fault is not caught)
scb_top, bench, new case with the fault        FAIL, run +case=resets
scb_top, bench, new case                       PASS, 16 of 16 items, RTL simulation 25.2 s for the twelve runs
scb_top, lock to mutants                       SIGNOFF PARTIAL, 5 passed; lines 99.7%, branches 99.7%, mutants 100% and 90% (survivors 95 and 96)
scb_channel, lock to mutants                   SIGNOFF PARTIAL, 5 passed; lines 100%, branches 99.3%, mutants 100% and 95% (survivor 102)
scb_top, faults                                SIGNOFF PARTIAL, 1 passed, 115 s
reset check, RTL with the fault                FAIL reset rtl, 72 control outputs, 9 unknown samples
reset check, RTL                               PASS reset rtl, 72 control outputs, 0 unknown samples, 10 s
scb_channel, gatesim                           synthesized netlist: 11 of 11 runs pass from three random starts and all ones;
                                               final netlist: error, no layout built
make ci, clean clone of 1915c18, empty HOME    ci: 3 passed, 0 failed (faults 58 s, mutants 382 s in its function part)
============================================== ====================================================================

The lock-to-mutants runs are ``signoff run CONFIG --only lock,design,bench,coverage,mutants``, and the faults run is ``signoff run signoff/scb_top.toml --only faults``, each with ``--out`` in a scratch folder.

Not run
-------

The sign-off runs of the layouts in the README predate this case. Their gate-level runs (gatesim) ran the earlier +case=resets, and the layouts were not built again for this change. The channel's gatesim was run on its synthesized netlist alone (``signoff run signoff/scb_channel.toml --only gatesim``, which fails its final-netlist item for want of a layout). The top's gatesim was not run, since it needs the channel's timing views, which come from the channel's layout.
