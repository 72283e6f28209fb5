include = "signoff/bin_slice.limits.toml"
name = "bin_slice-drop"
design = "designs/drop/bin_slice.json"

[files]
synth = "build/drop/synth/bin_slice/bin_slice.v"
def = "build/drop/bin_slice/6_final.def"
gds = "build/drop/bin_slice/6_final.gds"

# the drop is built on the base's floorplan, pins and macro placement
[frozen]
start = "build/bin_slice/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the base's outline and every pin position"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice.shift.sdc"]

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
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["rst_n", "slice_id", "bcast_valid", "bcast_prim", "bcast_box", "bcast_flags", "window_free", "out_valid", "out_data", "out_credit"]
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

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

[[goal]]
figure = "bench_state_span_pct"
min = 90

# the power bench, with the top's units around the slice as in the slice's own bench
[[extra_bench]]
top = "kingfisher_bin_power_tb"
files = ["build/drop/rtl/west_intake.sv", "build/drop/rtl/box_unit.sv", "build/drop/rtl/issue_broadcast.sv", "build/drop/rtl/east_stage.sv", "build/drop/rtl/ahb_regfile.sv", "build/drop/rtl/event_counters.sv", "build/drop/rtl/reset_control.sv", "build/drop/rtl/kingfisher_bin.sv", "tests/register_file_check.sv", "tests/power_tb.sv"]
plusargs = ["+seed=1 +revision=drop", "+seed=2 +revision=drop"]
