# Chalcedony-SCB channel partition (scb_channel): the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                       # twice the planned 23,000; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.5                   # the channel's share of the 2.5% per rail; the top holds the other 2.0%

[routing]
top_layer = "M5"                    # partitions route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0   # estimate for every SRAM macro

# core clock: 1.0 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]     # hold, setup
