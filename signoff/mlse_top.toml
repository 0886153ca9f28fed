include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
lef = "build/dim/views/mlse_dim.lef"
gds = "build/dim/final.gds"
lib = { slow = "build/dim/views/mlse_dim_ss.lib", typical = "build/dim/views/mlse_dim_tt.lib", fast = "build/dim/views/mlse_dim_ff.lib" }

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
