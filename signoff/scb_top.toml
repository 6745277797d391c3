include = "signoff/scb_top.limits.toml"
design = "designs/scb_top.json"
patience = 4

[files]
synth = "build/scb_top/1_synth.v"
odb = "build/scb_top/6_final.odb"
gds = "build/scb_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "scb_channel"
lef = "build/scb_channel/views/scb_channel.lef"
gds = "build/scb_channel/6_final.gds"
lib = { slow = "build/scb_channel/views/scb_channel_slow.lib", fast = "build/scb_channel/views/scb_channel_fast.lib", typical = "build/scb_channel/views/scb_channel_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/scb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"
