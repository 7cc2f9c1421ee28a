include = "signoff/texture_filter.limits.toml"
design = "designs/texture_filter.json"

[files]
synth = "build/texture_filter/synth.v"
def = "build/texture_filter/final.def"
gds = "build/texture_filter/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "filter_partition"
lef = "build/filter_partition/views/filter_partition.lef"
gds = "build/filter_partition/final.gds"
lib = { slow = "build/filter_partition/views/filter_partition_ss.lib", typical = "build/filter_partition/views/filter_partition_tt.lib", fast = "build/filter_partition/views/filter_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/texture_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/texture_filter.shift.sdc"]

# Scan ports carry the shift budget in func too, where case analysis holds
# scan_en low and their paths matter only for the constrained check.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Bump feed points of the chip, 50 um apart on each rail, each a pad over the
# M9 strap of its rail. The two lines are printed by
# scripts/bump_sources.py 311.04 291.6 (the die in um).
[power]
sources.VDD = [["M9", 36.728, 19.0], ["M9", 36.728, 21.0], ["M9", 36.728, 23.0], ["M9", 36.728, 25.0], ["M9", 36.728, 27.0], ["M9", 36.728, 69.0], ["M9", 36.728, 71.0], ["M9", 36.728, 73.0], ["M9", 36.728, 75.0], ["M9", 36.728, 77.0], ["M9", 36.728, 119.0], ["M9", 36.728, 121.0], ["M9", 36.728, 123.0], ["M9", 36.728, 125.0], ["M9", 36.728, 127.0], ["M9", 36.728, 169.0], ["M9", 36.728, 171.0], ["M9", 36.728, 173.0], ["M9", 36.728, 175.0], ["M9", 36.728, 177.0], ["M9", 36.728, 219.0], ["M9", 36.728, 221.0], ["M9", 36.728, 223.0], ["M9", 36.728, 225.0], ["M9", 36.728, 227.0], ["M9", 36.728, 269.0], ["M9", 36.728, 271.0], ["M9", 36.728, 273.0], ["M9", 36.728, 275.0], ["M9", 36.728, 277.0], ["M9", 86.728, 19.0], ["M9", 86.728, 21.0], ["M9", 86.728, 23.0], ["M9", 86.728, 25.0], ["M9", 86.728, 27.0], ["M9", 86.728, 69.0], ["M9", 86.728, 71.0], ["M9", 86.728, 73.0], ["M9", 86.728, 75.0], ["M9", 86.728, 77.0], ["M9", 86.728, 119.0], ["M9", 86.728, 121.0], ["M9", 86.728, 123.0], ["M9", 86.728, 125.0], ["M9", 86.728, 127.0], ["M9", 86.728, 169.0], ["M9", 86.728, 171.0], ["M9", 86.728, 173.0], ["M9", 86.728, 175.0], ["M9", 86.728, 177.0], ["M9", 86.728, 219.0], ["M9", 86.728, 221.0], ["M9", 86.728, 223.0], ["M9", 86.728, 225.0], ["M9", 86.728, 227.0], ["M9", 86.728, 269.0], ["M9", 86.728, 271.0], ["M9", 86.728, 273.0], ["M9", 86.728, 275.0], ["M9", 86.728, 277.0], ["M9", 136.728, 19.0], ["M9", 136.728, 21.0], ["M9", 136.728, 23.0], ["M9", 136.728, 25.0], ["M9", 136.728, 27.0], ["M9", 136.728, 69.0], ["M9", 136.728, 71.0], ["M9", 136.728, 73.0], ["M9", 136.728, 75.0], ["M9", 136.728, 77.0], ["M9", 136.728, 119.0], ["M9", 136.728, 121.0], ["M9", 136.728, 123.0], ["M9", 136.728, 125.0], ["M9", 136.728, 127.0], ["M9", 136.728, 169.0], ["M9", 136.728, 171.0], ["M9", 136.728, 173.0], ["M9", 136.728, 175.0], ["M9", 136.728, 177.0], ["M9", 136.728, 219.0], ["M9", 136.728, 221.0], ["M9", 136.728, 223.0], ["M9", 136.728, 225.0], ["M9", 136.728, 227.0], ["M9", 136.728, 269.0], ["M9", 136.728, 271.0], ["M9", 136.728, 273.0], ["M9", 136.728, 275.0], ["M9", 136.728, 277.0], ["M9", 186.728, 19.0], ["M9", 186.728, 21.0], ["M9", 186.728, 23.0], ["M9", 186.728, 25.0], ["M9", 186.728, 27.0], ["M9", 186.728, 69.0], ["M9", 186.728, 71.0], ["M9", 186.728, 73.0], ["M9", 186.728, 75.0], ["M9", 186.728, 77.0], ["M9", 186.728, 119.0], ["M9", 186.728, 121.0], ["M9", 186.728, 123.0], ["M9", 186.728, 125.0], ["M9", 186.728, 127.0], ["M9", 186.728, 169.0], ["M9", 186.728, 171.0], ["M9", 186.728, 173.0], ["M9", 186.728, 175.0], ["M9", 186.728, 177.0], ["M9", 186.728, 219.0], ["M9", 186.728, 221.0], ["M9", 186.728, 223.0], ["M9", 186.728, 225.0], ["M9", 186.728, 227.0], ["M9", 186.728, 269.0], ["M9", 186.728, 271.0], ["M9", 186.728, 273.0], ["M9", 186.728, 275.0], ["M9", 186.728, 277.0], ["M9", 236.728, 19.0], ["M9", 236.728, 21.0], ["M9", 236.728, 23.0], ["M9", 236.728, 25.0], ["M9", 236.728, 27.0], ["M9", 236.728, 69.0], ["M9", 236.728, 71.0], ["M9", 236.728, 73.0], ["M9", 236.728, 75.0], ["M9", 236.728, 77.0], ["M9", 236.728, 119.0], ["M9", 236.728, 121.0], ["M9", 236.728, 123.0], ["M9", 236.728, 125.0], ["M9", 236.728, 127.0], ["M9", 236.728, 169.0], ["M9", 236.728, 171.0], ["M9", 236.728, 173.0], ["M9", 236.728, 175.0], ["M9", 236.728, 177.0], ["M9", 236.728, 219.0], ["M9", 236.728, 221.0], ["M9", 236.728, 223.0], ["M9", 236.728, 225.0], ["M9", 236.728, 227.0], ["M9", 236.728, 269.0], ["M9", 236.728, 271.0], ["M9", 236.728, 273.0], ["M9", 236.728, 275.0], ["M9", 236.728, 277.0], ["M9", 286.728, 19.0], ["M9", 286.728, 21.0], ["M9", 286.728, 23.0], ["M9", 286.728, 25.0], ["M9", 286.728, 27.0], ["M9", 286.728, 69.0], ["M9", 286.728, 71.0], ["M9", 286.728, 73.0], ["M9", 286.728, 75.0], ["M9", 286.728, 77.0], ["M9", 286.728, 119.0], ["M9", 286.728, 121.0], ["M9", 286.728, 123.0], ["M9", 286.728, 125.0], ["M9", 286.728, 127.0], ["M9", 286.728, 169.0], ["M9", 286.728, 171.0], ["M9", 286.728, 173.0], ["M9", 286.728, 175.0], ["M9", 286.728, 177.0], ["M9", 286.728, 219.0], ["M9", 286.728, 221.0], ["M9", 286.728, 223.0], ["M9", 286.728, 225.0], ["M9", 286.728, 227.0], ["M9", 286.728, 269.0], ["M9", 286.728, 271.0], ["M9", 286.728, 273.0], ["M9", 286.728, 275.0], ["M9", 286.728, 277.0]]
sources.VSS = [["M9", 11.728, 19.0], ["M9", 11.728, 21.0], ["M9", 11.728, 23.0], ["M9", 11.728, 25.0], ["M9", 11.728, 27.0], ["M9", 11.728, 69.0], ["M9", 11.728, 71.0], ["M9", 11.728, 73.0], ["M9", 11.728, 75.0], ["M9", 11.728, 77.0], ["M9", 11.728, 119.0], ["M9", 11.728, 121.0], ["M9", 11.728, 123.0], ["M9", 11.728, 125.0], ["M9", 11.728, 127.0], ["M9", 11.728, 169.0], ["M9", 11.728, 171.0], ["M9", 11.728, 173.0], ["M9", 11.728, 175.0], ["M9", 11.728, 177.0], ["M9", 11.728, 219.0], ["M9", 11.728, 221.0], ["M9", 11.728, 223.0], ["M9", 11.728, 225.0], ["M9", 11.728, 227.0], ["M9", 11.728, 269.0], ["M9", 11.728, 271.0], ["M9", 11.728, 273.0], ["M9", 11.728, 275.0], ["M9", 11.728, 277.0], ["M9", 61.728, 19.0], ["M9", 61.728, 21.0], ["M9", 61.728, 23.0], ["M9", 61.728, 25.0], ["M9", 61.728, 27.0], ["M9", 61.728, 69.0], ["M9", 61.728, 71.0], ["M9", 61.728, 73.0], ["M9", 61.728, 75.0], ["M9", 61.728, 77.0], ["M9", 61.728, 119.0], ["M9", 61.728, 121.0], ["M9", 61.728, 123.0], ["M9", 61.728, 125.0], ["M9", 61.728, 127.0], ["M9", 61.728, 169.0], ["M9", 61.728, 171.0], ["M9", 61.728, 173.0], ["M9", 61.728, 175.0], ["M9", 61.728, 177.0], ["M9", 61.728, 219.0], ["M9", 61.728, 221.0], ["M9", 61.728, 223.0], ["M9", 61.728, 225.0], ["M9", 61.728, 227.0], ["M9", 61.728, 269.0], ["M9", 61.728, 271.0], ["M9", 61.728, 273.0], ["M9", 61.728, 275.0], ["M9", 61.728, 277.0], ["M9", 111.728, 19.0], ["M9", 111.728, 21.0], ["M9", 111.728, 23.0], ["M9", 111.728, 25.0], ["M9", 111.728, 27.0], ["M9", 111.728, 69.0], ["M9", 111.728, 71.0], ["M9", 111.728, 73.0], ["M9", 111.728, 75.0], ["M9", 111.728, 77.0], ["M9", 111.728, 119.0], ["M9", 111.728, 121.0], ["M9", 111.728, 123.0], ["M9", 111.728, 125.0], ["M9", 111.728, 127.0], ["M9", 111.728, 169.0], ["M9", 111.728, 171.0], ["M9", 111.728, 173.0], ["M9", 111.728, 175.0], ["M9", 111.728, 177.0], ["M9", 111.728, 219.0], ["M9", 111.728, 221.0], ["M9", 111.728, 223.0], ["M9", 111.728, 225.0], ["M9", 111.728, 227.0], ["M9", 111.728, 269.0], ["M9", 111.728, 271.0], ["M9", 111.728, 273.0], ["M9", 111.728, 275.0], ["M9", 111.728, 277.0], ["M9", 161.728, 19.0], ["M9", 161.728, 21.0], ["M9", 161.728, 23.0], ["M9", 161.728, 25.0], ["M9", 161.728, 27.0], ["M9", 161.728, 69.0], ["M9", 161.728, 71.0], ["M9", 161.728, 73.0], ["M9", 161.728, 75.0], ["M9", 161.728, 77.0], ["M9", 161.728, 119.0], ["M9", 161.728, 121.0], ["M9", 161.728, 123.0], ["M9", 161.728, 125.0], ["M9", 161.728, 127.0], ["M9", 161.728, 169.0], ["M9", 161.728, 171.0], ["M9", 161.728, 173.0], ["M9", 161.728, 175.0], ["M9", 161.728, 177.0], ["M9", 161.728, 219.0], ["M9", 161.728, 221.0], ["M9", 161.728, 223.0], ["M9", 161.728, 225.0], ["M9", 161.728, 227.0], ["M9", 161.728, 269.0], ["M9", 161.728, 271.0], ["M9", 161.728, 273.0], ["M9", 161.728, 275.0], ["M9", 161.728, 277.0], ["M9", 211.728, 19.0], ["M9", 211.728, 21.0], ["M9", 211.728, 23.0], ["M9", 211.728, 25.0], ["M9", 211.728, 27.0], ["M9", 211.728, 69.0], ["M9", 211.728, 71.0], ["M9", 211.728, 73.0], ["M9", 211.728, 75.0], ["M9", 211.728, 77.0], ["M9", 211.728, 119.0], ["M9", 211.728, 121.0], ["M9", 211.728, 123.0], ["M9", 211.728, 125.0], ["M9", 211.728, 127.0], ["M9", 211.728, 169.0], ["M9", 211.728, 171.0], ["M9", 211.728, 173.0], ["M9", 211.728, 175.0], ["M9", 211.728, 177.0], ["M9", 211.728, 219.0], ["M9", 211.728, 221.0], ["M9", 211.728, 223.0], ["M9", 211.728, 225.0], ["M9", 211.728, 227.0], ["M9", 211.728, 269.0], ["M9", 211.728, 271.0], ["M9", 211.728, 273.0], ["M9", 211.728, 275.0], ["M9", 211.728, 277.0], ["M9", 261.728, 19.0], ["M9", 261.728, 21.0], ["M9", 261.728, 23.0], ["M9", 261.728, 25.0], ["M9", 261.728, 27.0], ["M9", 261.728, 69.0], ["M9", 261.728, 71.0], ["M9", 261.728, 73.0], ["M9", 261.728, 75.0], ["M9", 261.728, 77.0], ["M9", 261.728, 119.0], ["M9", 261.728, 121.0], ["M9", 261.728, 123.0], ["M9", 261.728, 125.0], ["M9", 261.728, 127.0], ["M9", 261.728, 169.0], ["M9", 261.728, 171.0], ["M9", 261.728, 173.0], ["M9", 261.728, 175.0], ["M9", 261.728, 177.0], ["M9", 261.728, 219.0], ["M9", 261.728, 221.0], ["M9", 261.728, 223.0], ["M9", 261.728, 225.0], ["M9", 261.728, 227.0], ["M9", 261.728, 269.0], ["M9", 261.728, 271.0], ["M9", 261.728, 273.0], ["M9", 261.728, 275.0], ["M9", 261.728, 277.0]]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized for assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_sync.stage1"]
modes = ["func"]
reason = "asynchronous ring reset pin, synchronized for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_unit.u_core_config.config_ack", "u_ring_unit.u_core_config.config_needed", "u_ring_unit.u_ring_node.config_request", "u_ring_unit.u_ring_node.session", "u_ring_unit.u_ring_node.snapshot_request", "u_ring_unit.u_stall_counters.snapshot_ack"]
reason = "request, acknowledge and session toggles of the configuration and snapshot handshakes, each a single bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_unit.u_ring_node.config_hold"]
to = ["u_ring_unit.u_core_config.received"]
reason = "the control value is held from the request toggle until its acknowledge, and the core side loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_unit.u_stall_counters.snapshot_hold"]
to = ["u_ring_unit.u_ring_node.counter_registers"]
reason = "the counter snapshot is held from the acknowledge toggle until the next request, and the ring side loads it only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[189]", "req_data[190]", "req_data[191]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]"]
reason = "the six reserved bits of each pixel, which the top replaces with the quad slot on the way to the partition"

# In func the core scan_in ports hold still, since scan_en keeps every scan
# flop on its functional input, and the constraints make setup from them
# false, which the crossings check reads as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func"]
reason = "core scan ports, static in func: they reach only SI pins of the partitions' first chain flops, which scan_en held low deselects (scripts/scan_port_check.py, make check-scan-ports); shift mode times them at 100 MHz"
