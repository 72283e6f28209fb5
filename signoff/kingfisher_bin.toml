include = "signoff/kingfisher_bin.limits.toml"
design = "designs/kingfisher_bin.json"
patience = 4

[files]
synth = "build/synth/kingfisher_bin/kingfisher_bin.v"
def = "build/kingfisher_bin/6_final.def"
gds = "build/kingfisher_bin/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kingfisher_bin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kingfisher_bin.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bin_slice"
lef = "build/bin_slice/bin_slice.lef"
gds = "build/bin_slice/6_final.gds"
lib = { slow = "build/bin_slice/bin_slice_ss.lib", typical = "build/bin_slice/bin_slice_tt.lib", fast = "build/bin_slice/bin_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[timing.port]]
name = ["prim_valid", "prim_data", "prim_credit"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rast*_valid", "rast*_data", "rast*_ready"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0, 40]
output_pct = [0, 40]
