include = ["signoff/scb_top.limits.toml", "signoff/scb_top_ir_sources.toml"]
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

[[allow]]
what = "unread_input"
names = ["exp_header[63]", "exp_header[64]", "exp_header[65]", "exp_header[66]", "exp_header[67]", "exp_header[68]", "exp_header[69]", "exp_header[70]", "exp_header[71]", "exp_header[135]", "exp_header[136]", "exp_header[137]", "exp_header[138]", "exp_header[139]", "exp_header[140]", "exp_header[141]", "exp_header[142]", "exp_header[143]", "exp_header[207]", "exp_header[208]", "exp_header[209]", "exp_header[210]", "exp_header[211]", "exp_header[212]", "exp_header[213]", "exp_header[214]", "exp_header[215]", "exp_header[279]", "exp_header[280]", "exp_header[281]", "exp_header[282]", "exp_header[283]", "exp_header[284]", "exp_header[285]", "exp_header[286]", "exp_header[287]", "exp_header[351]", "exp_header[352]", "exp_header[353]", "exp_header[354]", "exp_header[355]", "exp_header[356]", "exp_header[357]", "exp_header[358]", "exp_header[359]", "exp_header[423]", "exp_header[424]", "exp_header[425]", "exp_header[426]", "exp_header[427]", "exp_header[428]", "exp_header[429]", "exp_header[430]", "exp_header[431]", "exp_header[495]", "exp_header[496]", "exp_header[497]", "exp_header[498]", "exp_header[499]", "exp_header[500]", "exp_header[501]", "exp_header[502]", "exp_header[503]", "exp_header[567]", "exp_header[568]", "exp_header[569]", "exp_header[570]", "exp_header[571]", "exp_header[572]", "exp_header[573]", "exp_header[574]", "exp_header[575]"]
reason = "bits 71 to 63 of each channel's expected header are reserved and ignored (interface, expected header)"

[[allow]]
what = "unread_input"
names = ["obs_header[57]", "obs_header[58]", "obs_header[59]", "obs_header[60]", "obs_header[61]", "obs_header[62]", "obs_header[63]", "obs_header[121]", "obs_header[122]", "obs_header[123]", "obs_header[124]", "obs_header[125]", "obs_header[126]", "obs_header[127]", "obs_header[185]", "obs_header[186]", "obs_header[187]", "obs_header[188]", "obs_header[189]", "obs_header[190]", "obs_header[191]", "obs_header[249]", "obs_header[250]", "obs_header[251]", "obs_header[252]", "obs_header[253]", "obs_header[254]", "obs_header[255]", "obs_header[313]", "obs_header[314]", "obs_header[315]", "obs_header[316]", "obs_header[317]", "obs_header[318]", "obs_header[319]", "obs_header[377]", "obs_header[378]", "obs_header[379]", "obs_header[380]", "obs_header[381]", "obs_header[382]", "obs_header[383]", "obs_header[441]", "obs_header[442]", "obs_header[443]", "obs_header[444]", "obs_header[445]", "obs_header[446]", "obs_header[447]", "obs_header[505]", "obs_header[506]", "obs_header[507]", "obs_header[508]", "obs_header[509]", "obs_header[510]", "obs_header[511]"]
reason = "bits 63 to 57 of each channel's observed header are reserved and ignored (interface, observed header)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode both reset synchronizers run on clk; the raw resets reach only their first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_master.acknowledge_reg", "u_reg_master.ring_reset_seen_reg", "u_ring_node.request_reg", "u_ring_node.ring_reset_pending_reg"]
reason = "request, acknowledge and ring reset flags of the ring crossing, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_reset_pending_reg"]
gated_by = ["u_ring_reset.u_sync.q_reg"]
reason = "the ring reset flag is also raised while ring_rst_n or the ring side's reset synchronizer is low, so the core side sees the ring side in reset before the ring node's own reset takes effect (design review DR-19)"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.u_sync.q_reg"]
modes = ["func"]
reason = "the ring side's synchronized reset, which raises the ring reset flag toward the core side while it is low (design review DR-19); it reaches only the first stage of the core side's ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_master.core_reset_event_reg", "u_ring_node.core_reset_echo_reg"]
reason = "core reset event flag and the ring node's echo of it, levels that change at most once per round trip, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.response_data[*]_reg"]
to = ["u_ring_node.response_value[*]_reg"]
reason = "held by the register master from before the acknowledge until the request drops; the ring node loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.data_high[*]_reg", "u_ring_node.data_low[*]_reg", "u_ring_node.header[*]_reg"]
to = ["u_reg_master.reg_write_data[*]_reg", "u_reg_master.access_top_reg", "u_reg_master.channel_select[*]_reg", "u_reg_master.reg_address[*]_reg", "u_reg_master.reg_write_reg"]
reason = "held by the ring node while its request is set; the register master loads them on the synchronized request"

[[fault]]
patch = "tests/faults/skid_valid_reset.patch"
fails = "bench:run/case=resets"
