include = "signoff/bin_slice_1ghz.limits.toml"
name = "bin_slice_1ghz"
design = "designs/1ghz/bin_slice.json"

[files]
synth = "build/1ghz/synth/bin_slice/bin_slice.v"
def = "build/1ghz/bin_slice/6_final.def"
gds = "build/1ghz/bin_slice/6_final.gds"

# the grade keeps the 850 MHz grade's outline and pins
[frozen]
start = "build/bin_slice/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz speed grade keeps the outline and every pin position of the 850 MHz grade, so that the GPU top takes either grade without change"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[timing.port]]
name = ["rst_n", "slice_id", "bcast_valid", "bcast_prim", "bcast_box", "bcast_flags", "window_free", "out_valid", "out_data", "out_credit"]
modes = ["func"]
input_ns = [0.0, 0.574]
output_ns = [0.0, 0.574]

[[timing.port]]
name = ["rst_n", "slice_id", "bcast_valid", "bcast_prim", "bcast_box", "bcast_flags", "window_free", "out_valid", "out_data", "out_credit"]
modes = ["shift"]
input_ns = [0.0, 0.574]
output_ns = [0.0, 0.574]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["bcast_prim[116]", "bcast_prim[117]", "bcast_prim[118]"]
reason = "the binner's own flags (state change, flush, scissor) reach the slice decoded on bcast_flags and are not forwarded, while the port carries the whole primitive as the partition interface fixes it"

# the power bench, with the top's units around the slice as in the slice's own bench
[[extra_bench]]
top = "kingfisher_bin_power_tb"
files = ["build/1ghz/rtl/west_intake.sv", "build/1ghz/rtl/box_unit.sv", "build/1ghz/rtl/issue_broadcast.sv", "build/1ghz/rtl/east_stage.sv", "build/1ghz/rtl/ahb_regfile.sv", "build/1ghz/rtl/event_counters.sv", "build/1ghz/rtl/reset_control.sv", "build/1ghz/rtl/kingfisher_bin.sv", "tests/register_file_check.sv", "tests/power_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
