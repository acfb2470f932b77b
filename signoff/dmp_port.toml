# Port partition dmp_port
include = "signoff/dmp_port.limits.toml"
design = "designs/dmp_port.json"

[files]
synth = "build/dmp_port/synth.v"
def = "build/dmp_port/final.def"
gds = "build/dmp_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmp_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_port/shift.sdc"]

# port budgets, against the mean clock arrival, in both modes
[[timing.port]]
name = ["pld_data*"]
input_ns = [-0.010, 0.340]

[[timing.port]]
name = ["pld_bytes*"]
input_ns = [-0.010, 0.360]

[[timing.port]]
name = ["cli_data*", "cli_valid"]
output_ns = [0.0, 0.580]

# The SRAM clocks run ahead of ours by design, so the minimum is positive.
[[timing.port]]
name = ["wr_en", "wr_addr*", "wr_data*", "rd_en", "rd_addr*"]
output_ns = [0.050, 0.460]

[[timing.port]]
name = ["wr_ptr*", "lock", "ev_*", "rd_ptr*"]
output_ns = [0.0, 0.250]

# SRAM clock-to-output of 218 ps on its typical view, from a clock ahead of ours
[[timing.port]]
name = ["rd_data*"]
input_ns = [0.060, 0.200]

[[timing.port]]
name = ["wr_fill*", "wr_flush", "cfg_*", "core_rst_n", "rd_fill*", "rd_flush", "rd_lock", "tx_rst_n"]
input_ns = [0.020, 0.200]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 1.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The partition holds no SRAM, but its bench is the top's, whose rate buffers do. The kit's
# model has the wrong ports, so the bench takes ours.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps and stitches the scan flops after placement"

# lockup latches that the scan stitching adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends every chain and sits at each change of clock tree, because the partitions' trees differ at the top"

# scan outputs in functional mode
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a chain that ends in the tx_clk tree leaves through its lockup latch to a scan output timed on core_clk; the outputs carry data only in shift mode, where scan_clk drives both trees"
