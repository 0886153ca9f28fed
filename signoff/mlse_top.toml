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

# Each table macro inside the partitions counts as 3 mW.
[power]
macro_mw.fakeregfile_128x64 = 3.0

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# The detector pin registers are clocked about 90 ps (SS) and 45 ps (FF) ahead of the mean of the core
# registers, more than the port skew window allows, so that the detector inputs meet hold at FF without
# delay cells; flow/openroad/cts_top.tcl sets the lead.
[[timing.offset]]
name = ["u_south_*.det_*_reg"]
reason = "detector pin registers clocked ahead of the core registers' mean for the detector inputs' hold window; the hop to the spine stages takes the difference"

# Ports that the specification leaves to the project. scan_en comes from the tester through the top's
# own buffer tree, so it gets a fifth of the period outside.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift mode every port is timed against clk_scan at 4 ns with 45% outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
