include = "signoff/mlse_dim.limits.toml"
design = "designs/mlse_dim.json"
patience = 2

[files]
synth = "build/dim/synth.v"
odb = "build/dim/final.odb"
gds = "build/dim/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "mlse_pll"
lef = "views/mlse_pll.lef"
lib = { slow = "views/mlse_pll_ss.lib", typical = "views/mlse_pll_tt.lib", fast = "views/mlse_pll_ff.lib" }
model = ["views/mlse_pll.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mlse_dim.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_dim_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# The partition's own port budgets, derived in the plan's "Port budgets": 45% of the period outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan_en reaches the partition through the top's tree, which takes 0.9 ns of the shift period beyond the
# top's own 1.8 ns outside (the plan's "Port budgets").
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The frozen counter moves by eight, the whole beat's candidates, so its three low bits stay zero.
[[allow]]
what = "constant_output"
names = ["stat_frozen[0]", "stat_frozen[1]", "stat_frozen[2]"]
reason = "the frozen counter counts whole beats of eight candidates, so bits 2 to 0 are always zero"

# Synthesis merges the eight banks' P4 copies of the broadcast write word into one register, and
# offer_from_r's constant bit into a tie. The lane pointers of the allocator's generate blocks keep
# their names, yet the check lists them on both sides without pairing them. What these registers
# feed rests on the check's random runs.
[[retimed]]
registers = ["g_bank*.u_bank.p4_wdata*", "u_alloc.g_pick*.pointer*", "u_alloc.offer_from_r*"]
reason = "merged by synthesis (write word, constant bit) or not paired by name (lane pointers)"
