include = "signoff/kingfisher_bin_1ghz.limits.toml"
name = "kingfisher_bin_1ghz-drop"
design = "designs/1ghz/drop/kingfisher_bin.json"
patience = 4

[files]
synth = "build/1ghz/drop/synth/kingfisher_bin/kingfisher_bin.v"
def = "build/1ghz/drop/kingfisher_bin/6_final.def"
gds = "build/1ghz/drop/kingfisher_bin/6_final.gds"

# the grade keeps the 850 MHz grade's outline and pins
[frozen]
start = "build/drop/kingfisher_bin/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz speed grade keeps the outline and every pin position of the 850 MHz grade, so that the GPU top takes either grade without change"

[[mode]]
name = "func"
sdc = ["constraints/kingfisher_bin.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/kingfisher_bin.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bin_slice"
lef = "build/1ghz/drop/bin_slice/bin_slice.lef"
gds = "build/1ghz/drop/bin_slice/6_final.gds"
lib = { slow = "build/1ghz/drop/bin_slice/bin_slice_ss.lib", typical = "build/1ghz/drop/bin_slice/bin_slice_tt.lib", fast = "build/1ghz/drop/bin_slice/bin_slice_ff.lib" }
report = "build/signoff/bin_slice_1ghz-drop/report.json"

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
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous, and reaches only the first stages of its two-flop synchronizers in the reset control and at the west and east output enables"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset"]
modes = ["func"]
reason = "the core domain's reset level is shown in STATUS through a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.snapshot_request", "u_regfile.clear_request", "u_counters.snapshot_acknowledge", "u_counters.clear_acknowledge"]
reason = "snapshot and clear requests and their acknowledges are four-phase levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_counts"]
to = ["u_regfile.counter_value"]
reason = "the held snapshot and its acknowledge are launched by one core_clk edge, and the snapshot holds until the core sees the next request rise. The hclk side copies it only at the edge after the acknowledge's fall has passed both synchronizer stages, so under the one-period bound it has settled for the whole handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.snapshot_with_clear"]
to = ["u_counters.snapshot_clear"]
reason = "the clear flag is set at or before the edge that raises the snapshot request and holds until the handshake ends, and the core side takes it only at the edge after the request's rise has passed both synchronizer stages, later than the one-period bound on its path"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register file answers every transfer at once and always with OKAY, so ready is tied high and the response low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only word accesses are defined and any size acts on the aligned word, SEQ and NONSEQ transfers are taken alike, and CONTROL uses only bits 1 and 0 of the write data"

[[goal]]
figure = "bench_state_span_pct"
min = 90

# REVISION and the register files' gated clocks, which the locked bench never sees
[[extra_bench]]
top = "kingfisher_bin_power_tb"
files = ["tests/register_file_check.sv", "tests/power_tb.sv"]
plusargs = ["+seed=1 +revision=drop", "+seed=2 +revision=drop"]
