PYTHON ?= python3
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

checks_macro_lib = $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: check-scan-dim check-scan-top check-xstate check-flat check-vt check-pll-layers check-scripts-selftest

# SCAN SHIFT
# Shift holds scan_en high, and at the top also test_mode, which passes scan_clk through the bypass mux.
check-scan-dim:
	$(PYTHON) flow/checks/scan_flush.py --netlist build/dim/final.v --top mlse_dim \
	  --liberty $(checks_macro_lib) --clock clk --hold scan_en=1 --work build/checks/scan_dim

check-scan-top:
	$(PYTHON) flow/checks/scan_flush.py --netlist build/top/final.v --netlist build/dim/final.v --top mlse_top \
	  --liberty $(checks_macro_lib) --liberty views/mlse_pll_ss.lib --clock scan_clk \
	  --hold scan_en=1 --hold test_mode=1 --order u_dim_xi,u_dim_xq,u_dim_yi,u_dim_yq --work build/checks/scan_top

# FOUR-STATE RUN
check-xstate:
	flow/checks/four_state.sh

# FLAT TIMING
# One sta session for each corner and mode; make -j runs them side by side.
flat_runs = ss-func ss-shift ff-func ff-shift

check-flat: $(flat_runs:%=check-flat-%)
	cat $(flat_runs:%=build/checks/flat/top_%/flat_summary.rpt) > build/checks/flat/top_summary.rpt

.PHONY: $(flat_runs:%=check-flat-%)
$(flat_runs:%=check-flat-%): check-flat-%:
	$(PYTHON) flow/checks/flat_timing.py --level top --corner $(word 1,$(subst -, ,$*)) \
	  --mode $(word 2,$(subst -, ,$*)) --out build/checks/flat/top_$*

# SLVT SHARE
check-vt:
	$(PYTHON) flow/checks/vt_share.py --netlist build/dim/final.v --top mlse_dim --macro fakeregfile_128x64
	$(PYTHON) flow/checks/vt_share.py --netlist build/top/final.v --netlist build/dim/final.v --top mlse_top \
	  --macro fakeregfile_128x64 --macro mlse_pll

# LAYERS OVER THE PLL
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-pll-layers:
	$(KLAYOUT_PYTHON) flow/checks/pll_layers.py --gds build/top/final.gds --def build/top/final.def \
	  --lef views/mlse_pll.lef

# SELF-TEST
# Every bad input must fail its check; the target fails if any check passes one.
check-scripts-selftest:
	$(PYTHON) tests/checks/test_vt_share.py
	$(PYTHON) tests/checks/test_scan_flush.py
	tests/checks/test_four_state.sh
	$(PYTHON) tests/checks/test_flat_timing.py
	$(KLAYOUT_PYTHON) tests/checks/test_pll_layers.py
