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

# Bump feed points of the chip, 50 um apart on each M9 rail.
[power]
sources.VDD = [["M9", 36.728, 23.0], ["M9", 36.728, 73.0], ["M9", 36.728, 123.0], ["M9", 36.728, 173.0], ["M9", 36.728, 223.0], ["M9", 36.728, 273.0], ["M9", 86.728, 23.0], ["M9", 86.728, 73.0], ["M9", 86.728, 123.0], ["M9", 86.728, 173.0], ["M9", 86.728, 223.0], ["M9", 86.728, 273.0], ["M9", 136.728, 23.0], ["M9", 136.728, 73.0], ["M9", 136.728, 123.0], ["M9", 136.728, 173.0], ["M9", 136.728, 223.0], ["M9", 136.728, 273.0], ["M9", 186.728, 23.0], ["M9", 186.728, 73.0], ["M9", 186.728, 123.0], ["M9", 186.728, 173.0], ["M9", 186.728, 223.0], ["M9", 186.728, 273.0], ["M9", 236.728, 23.0], ["M9", 236.728, 73.0], ["M9", 236.728, 123.0], ["M9", 236.728, 173.0], ["M9", 236.728, 223.0], ["M9", 236.728, 273.0], ["M9", 286.728, 23.0], ["M9", 286.728, 73.0], ["M9", 286.728, 123.0], ["M9", 286.728, 173.0], ["M9", 286.728, 223.0], ["M9", 286.728, 273.0]]
sources.VSS = [["M9", 11.728, 23.0], ["M9", 11.728, 73.0], ["M9", 11.728, 123.0], ["M9", 11.728, 173.0], ["M9", 11.728, 223.0], ["M9", 11.728, 273.0], ["M9", 61.728, 23.0], ["M9", 61.728, 73.0], ["M9", 61.728, 123.0], ["M9", 61.728, 173.0], ["M9", 61.728, 223.0], ["M9", 61.728, 273.0], ["M9", 111.728, 23.0], ["M9", 111.728, 73.0], ["M9", 111.728, 123.0], ["M9", 111.728, 173.0], ["M9", 111.728, 223.0], ["M9", 111.728, 273.0], ["M9", 161.728, 23.0], ["M9", 161.728, 73.0], ["M9", 161.728, 123.0], ["M9", 161.728, 173.0], ["M9", 161.728, 223.0], ["M9", 161.728, 273.0], ["M9", 211.728, 23.0], ["M9", 211.728, 73.0], ["M9", 211.728, 123.0], ["M9", 211.728, 173.0], ["M9", 211.728, 223.0], ["M9", 211.728, 273.0], ["M9", 261.728, 23.0], ["M9", 261.728, 73.0], ["M9", 261.728, 123.0], ["M9", 261.728, 173.0], ["M9", 261.728, 223.0], ["M9", 261.728, 273.0], ["M9", 311.728, 23.0], ["M9", 311.728, 73.0], ["M9", 311.728, 123.0], ["M9", 311.728, 173.0], ["M9", 311.728, 223.0], ["M9", 311.728, 273.0]]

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
