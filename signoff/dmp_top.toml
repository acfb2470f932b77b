# Top level dmp_top
# the supply bumps of doc/integration.rst, one source point set a bump, as the
# flow's power step writes them (rebuilt below compares the two)
include = ["signoff/dmp_top.limits.toml", "signoff/dmp_top_power_sources.toml"]
design = "designs/dmp_top.json"

# The timing audit of the functional slow corner ran out of its hour at the top.
patience = 3

# timing views of the partition, one for each corner (an early run may point elsewhere)
[vars]
port_views = "build/dmp_port/views"

[files]
synth = "build/dmp_top/synth.v"
def = "build/dmp_top/final.def"
gds = "build/dmp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_top/shift.sdc"]

# shift mode keeps the functional budgets, on scan_clk, but for the outputs' hold,
# which nothing captures while the chains shift
[[timing.port]]
name = ["pld*"]
modes = ["shift"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = ["cli*"]
modes = ["shift"]
output_ns = [0.300, 0.500]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.680]
output_ns = [0.300, 0.680]

[[timing.port]]
name = ["irq"]
modes = ["shift"]
output_ns = [0.300, 0.680]

[[timing.port]]
name = ["cfg_phase"]
modes = ["shift"]
output_ns = [0.300, 1.03593]

# scan chains, a quarter of the scan_clk period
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

# rate-buffer SRAM
# The kit's model has the wrong ports, so we use our own. The kit ships only a typical
# timing view, which times the slow and fast corners under the SDC's 10% derate. The
# typical corner, where power and IR drop are measured, reads a copy without the kit's
# internal power and leakage (made by scripts/sram_power_view.py before a run), because
# the specification's 2 mW is added to each instance.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64_nopower.lib" }

# port partition, placed eight times
[[macro]]
name = "dmp_port"
lef = "build/dmp_port/views/dmp_port.lef"
gds = "build/dmp_port/final.gds"
lib = { SS = "$port_views/dmp_port_SS.lib", TT = "$port_views/dmp_port_TT.lib", FF = "$port_views/dmp_port_FF.lib" }

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that rst_n drives every domain's reset directly, and the tester holds it while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_rbuf*wr_gray*", "u_rbuf*rd_gray*"]
reason = "rate-buffer pointers, Gray-coded in a register before the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rbuf*u_sec_gray*", "u_rbuf*u_ded_gray*", "u_rbuf*u_underrun_gray*", "u_rbuf*u_inserted_gray*"]
reason = "tx_clk event counts, Gray-coded and stepping at most once per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.lock", "u_csr*tx_reset*", "u_clkrst*u_tx_rst*", "u_rbuf*u_core_flush*", "u_rbuf*u_tx_flush*", "u_rbuf*rd_flush*", "u_rbuf*u_cfg_cross*toggle*", "u_rbuf*u_cfg_cross*taken*"]
reason = "levels that stay for many cycles: lock, soft reset, the tx reset state, the flush handshake and the configuration toggles"

[[crossing]]
scheme = "qualified"
from = ["u_rbuf*u_cfg_cross*held_*"]
reason = "configuration held on core_clk until the tx side has taken it on its synchronized toggle"

# scan links in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_port0.scan_in*"]
modes = ["func"]
reason = "the scan inputs enter chain k of the first partition, in whichever tree that chain starts; they carry data only in shift mode, where scan_clk drives every tree, and with scan_en at 0 no scan input reaches a register (equivalence check)"

[[crossing]]
scheme = "other"
from = ["u_port*.scan_out*"]
to = ["u_port*.scan_in*"]
modes = ["func"]
reason = "chain k passes from one partition to the next through a lockup latch, from one clock tree into another; the link carries data only in shift mode, where scan_clk drives every tree, and with scan_en at 0 no scan input reaches a register (equivalence check)"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps and stitches the scan flops after placement"

# supply bumps
[[rebuilt]]
built = "build/dmp_top/power_sources.toml"
committed = "signoff/dmp_top_power_sources.toml"

# lockup latches that the scan stitching adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends every partition chain and sits at each change of clock tree along a top chain"

# the register port answers every access with OKAY and takes 32-bit words
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[*]", "s_axi_rresp[*]"]
reason = "every access to the register map is answered with OKAY (Pollux-DMP interface, section Register port)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the two lowest byte-address bits select nothing"
