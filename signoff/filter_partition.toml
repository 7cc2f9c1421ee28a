include = "signoff/filter_partition.limits.toml"
design = "designs/filter_partition.json"

[files]
synth = "build/filter_partition/synth.v"
def = "build/filter_partition/final.def"
gds = "build/filter_partition/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The return SRAMs belong to the top, whose RTL the partition's bench runs.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/filter_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_partition.shift.sdc"]

# Port budgets of the partition (specification, Partition budgets): each
# group's largest delays as the top delivered them at SS with 20 ps of
# margin, and each least delay what the other level gives at FF less 15 ps.
# Scan ports keep the shift share of the period in func, where they carry no
# data.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.037, 0.56]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.087, 0.64]

[[timing.port]]
name = ["fill_valid"]
modes = ["func"]
input_ns = [0.055, 0.51]

[[timing.port]]
name = ["fill_row*", "fill_texel*"]
modes = ["func"]
input_ns = [0.053, 0.75]

[[timing.port]]
name = ["pix_credit", "fill_credit"]
modes = ["func"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.034, 0.36]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.011, 0.3636]

[[timing.port]]
name = ["scan_out*", "scan_en", "scan_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_ns = [0.037, 4.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.087, 4.0]

[[timing.port]]
name = ["fill_valid", "fill_credit"]
modes = ["shift"]
input_ns = [0.055, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fill_row*", "fill_texel*"]
modes = ["shift"]
input_ns = [0.053, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.034, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.011, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "constant_output"
names = ["res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[62]", "res_data[63]"]
reason = "alpha is 1.0 (16'h3C00) or zero, so these bits of it are zero in every result; the top stages only bit 58"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "a port of the partition's scan interface; the partition holds no reset bypass of its own, since the top drives its reset from a scan flop"
