include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.power.toml"]
design = "designs/mlse_top.json"
patience = 4

# The partition's views: "abstract" from the routed partition, "abstract_place" for early checks.
[vars]
dim_views = "abstract"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# The table macros stand inside the partitions, whose power is their own sign-off run's (3 mW a table
# macro there); the PLL's 5 mW is in the specification's limits.

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "mlse_pll"
lef = "views/mlse_pll.lef"
lib = { slow = "views/mlse_pll_ss.lib", typical = "views/mlse_pll_tt.lib", fast = "views/mlse_pll_ff.lib" }
model = ["views/mlse_pll.sv"]

[[macro]]
name = "mlse_dim"
lef = "build/dim/$dim_views/mlse_dim.lef"
gds = "build/dim/final.gds"
lib = { slow = "build/dim/$dim_views/mlse_dim_ss.lib", typical = "build/dim/$dim_views/mlse_dim_tt.lib", fast = "build/dim/$dim_views/mlse_dim_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_dim_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis; the RTL ties the partitions' scan inputs low, and the chains join them at layout, so they are compared held low, as in the functional mode with scan_en low"

# The detector pin registers are clocked about 90 ps (SS) and 45 ps (FF) ahead of the mean of the core
# registers, more than the port skew window allows, so that the detector inputs meet hold at FF without
# delay cells; flow/openroad/cts_top.tcl sets the lead.
[[timing.offset]]
name = ["u_south_*.det_*_reg"]
reason = "detector pin registers clocked ahead of the core registers' mean for the detector inputs' hold window; the hop to the spine stages takes the difference"

# The update pin registers stand at the end of the core tree, 45 to 70 ps (SS) after the mean of all the
# core registers, which the detector pin registers' lead pulls early. The lag gives the update outputs
# the hold that the derate on the whole tree takes at FF, as the lead does for the detector inputs.
[[timing.offset]]
name = ["u_south_*.pin_upd_*_reg"]
reason = "update pin registers clocked after the core registers' mean for the update outputs' hold window; the hop from the spine stages takes the difference"

# Ports that the specification leaves to the project. In the functional mode the scan inputs get a fifth of
# the period outside and the scan outputs the 45% of the core's outputs. scan_en is held low there and is
# timed in shift alone.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift every port, scan_en among them, is timed against clk_scan at 4 ns with 45% outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the slave answers OKAY (0) or SLVERR (2) to writes and OKAY to every read, as the interface's AXI4-Lite section states"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave ignores AWPROT, ARPROT, WSTRB and address bits [1:0], as the interface's AXI4-Lite section states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.clock_run_reg", "u_clkgen.load_ack_reg", "u_clkgen.load_request_reg", "u_clkgen.lock_lost_toggle_reg", "u_clkgen.lock_synced_reg", "u_clkgen.both_seen_reg", "rst_pll_axi_reg"]
reason = "the clock generator's handshake and status bits between clk_core and clk_ref, each into a two-stage synchronizer: among them both_seen, which holds the AXI reset while the reference domain sees both resets, and rst_pll_axi, whose end arms the PLL control for requests"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
reason = "the AXI reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.ctrl_reset_reg"]
reason = "the PLL control's reset, decided on clk_ref once both resets have been asserted together, which resets the AXI copy of the PLL word through a synchronizer of its own on the core clock, asserted asynchronously and released synchronously"

[[crossing]]
scheme = "qualified"
from = ["cfg_word[*]_reg"]
to = ["u_clkgen.u_pll_ctrl.word_held[*]_reg"]
reason = "the PLL configuration word is held while load_request is high, and captured in clk_ref only once the synchronized request arrives"
