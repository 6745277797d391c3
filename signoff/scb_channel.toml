include = "signoff/scb_channel.limits.toml"
design = "designs/scb_channel.json"
patience = 3

[files]
synth = "build/scb_channel/1_synth.v"
odb = "build/scb_channel/6_final.odb"
gds = "build/scb_channel/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scb_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scb_channel_shift.sdc"]

# the channel's own budget: 600 ps outside on every port, 370 ps inside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
