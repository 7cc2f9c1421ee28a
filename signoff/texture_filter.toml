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
