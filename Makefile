LEVELS ?= dim
THREADS ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

STAGES := synth floorplan pdn place

.SUFFIXES:
.DELETE_ON_ERROR:
.PHONY: FORCE $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) check))

# DESIGN FILES
# The file list comes from the level's design JSON. Macro models under views/ are left out, since
# synthesis reads the macros as Liberty cells.
design = mlse_$(1)
design_json = designs/$(call design,$(1)).json
fallback_files = rtl/mlse_pkg.sv $(filter-out rtl/mlse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(filter-out views/%,$(if $(wildcard $(call design_json,$(1))),$(call json_files,$(call design_json,$(1))),$(fallback_files)))

tool_env = DESIGN=$(call design,$(1)) BUILD=build/$(1) PLATFORM=$(PLATFORM) \
  RTL_FILES="$(call rtl_files,$(1))" TMPDIR=/tmp TERM=xterm QT_QPA_PLATFORM=offscreen
openroad_run = $(OPENROAD) -exit -no_init -threads $(THREADS)

# STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when the hash changes, so a stage
# runs again when the content of an input changes, not its date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage logs to build/LEVEL/logs/STAGE.log and its wall time to STAGE.time.
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	if ! $(call tool_env,$(1)) $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 30 build/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > build/$(1)/logs/$(2).time
endef

openroad_common = flow/openroad/load.tcl flow/config/$(call design,$(1)).tcl

# SYNTHESIS
$(LEVELS:%=build/%/stamps/synth.sum): build/%/stamps/synth.sum: FORCE
	$(call stamp,flow/yosys/synth.tcl flow/config/$(call design,$*).tcl $(call rtl_files,$*))

$(LEVELS:%=build/%/synth.v): build/%/synth.v: build/%/stamps/synth.sum
	$(call run,$*,synth,$(YOSYS) -c flow/yosys/synth.tcl)

# FLOORPLAN
$(LEVELS:%=build/%/stamps/floorplan.sum): build/%/stamps/floorplan.sum: build/%/synth.v FORCE
	$(call stamp,flow/openroad/floorplan.tcl $(call openroad_common,$*) build/$*/synth.v)

$(LEVELS:%=build/%/floorplan.odb): build/%/floorplan.odb: build/%/stamps/floorplan.sum
	$(call run,$*,floorplan,$(openroad_run) flow/openroad/floorplan.tcl)

# POWER GRID
$(LEVELS:%=build/%/stamps/pdn.sum): build/%/stamps/pdn.sum: build/%/floorplan.odb FORCE
	$(call stamp,flow/openroad/pdn.tcl $(call openroad_common,$*) build/$*/floorplan.odb)

$(LEVELS:%=build/%/pdn.odb): build/%/pdn.odb: build/%/stamps/pdn.sum
	$(call run,$*,pdn,$(openroad_run) flow/openroad/pdn.tcl)

# PLACEMENT
$(LEVELS:%=build/%/stamps/place.sum): build/%/stamps/place.sum: build/%/pdn.odb FORCE
	$(call stamp,flow/openroad/place.tcl $(call openroad_common,$*) constraints/$(call design,$*).sdc build/$*/pdn.odb)

$(LEVELS:%=build/%/place.odb): build/%/place.odb: build/%/stamps/place.sum
	$(call run,$*,place,$(openroad_run) flow/openroad/place.tcl)

# FLOORPLAN REPORT
$(LEVELS:%=build/%/stamps/report_fp.sum): build/%/stamps/report_fp.sum: build/%/place.odb FORCE
	$(call stamp,flow/openroad/report_fp.tcl $(call openroad_common,$*) constraints/$(call design,$*).sdc build/$*/floorplan.odb build/$*/place.odb)

$(LEVELS:%=build/%/reports/floorplan_check.rpt): build/%/reports/floorplan_check.rpt: build/%/stamps/report_fp.sum
	$(call run,$*,report_fp,$(openroad_run) flow/openroad/report_fp.tcl)

# LEVEL TARGETS
$(LEVELS:%=%-synth): %-synth: build/%/synth.v
$(LEVELS:%=%-floorplan): %-floorplan: build/%/floorplan.odb
$(LEVELS:%=%-pdn): %-pdn: build/%/pdn.odb
$(LEVELS:%=%-place): %-place: build/%/place.odb build/%/reports/floorplan_check.rpt

$(LEVELS:%=%-check): %-check: build/%/reports/floorplan_check.rpt
	$(PYTHON) flow/check_floorplan.py --report $<

# PARTITION ABSTRACT
# The top places the partition by its LEF and times it by one Liberty view a corner, each written in
# a session of its own.
dim_abstract = build/dim/abstract

build/dim/stamps/abstract.sum: build/dim/reports/final_summary.rpt FORCE
	$(call stamp,flow/openroad/abstract.tcl $(call openroad_common,dim) constraints/mlse_dim.sdc build/dim/final.odb build/dim/final_ss.spef)

$(dim_abstract)/mlse_dim.lef: build/dim/stamps/abstract.sum
	$(call run,dim,abstract_ss,CORNER=ss $(openroad_run) flow/openroad/abstract.tcl)
	$(call run,dim,abstract_tt,CORNER=tt $(openroad_run) flow/openroad/abstract.tcl)
	$(call run,dim,abstract_ff,CORNER=ff $(openroad_run) flow/openroad/abstract.tcl)

.PHONY: dim-abstract
dim-abstract: $(dim_abstract)/mlse_dim.lef

# Views from the placed partition, for the top's early checks in CI only.
build/dim/stamps/abstract_place.sum: build/dim/place.odb FORCE
	$(call stamp,flow/openroad/abstract.tcl $(call openroad_common,dim) constraints/mlse_dim.sdc build/dim/place.odb)

build/dim/abstract_place/mlse_dim.lef: build/dim/stamps/abstract_place.sum
	$(call run,dim,abstract_place_ss,VIEW_SOURCE=place CORNER=ss $(openroad_run) flow/openroad/abstract.tcl)
	$(call run,dim,abstract_place_tt,VIEW_SOURCE=place CORNER=tt $(openroad_run) flow/openroad/abstract.tcl)
	$(call run,dim,abstract_place_ff,VIEW_SOURCE=place CORNER=ff $(openroad_run) flow/openroad/abstract.tcl)

.PHONY: dim-abstract-place
dim-abstract-place: build/dim/abstract_place/mlse_dim.lef

# CLOCK TREE, ROUTING AND FINISH
# These stages run on more threads than the rest. The final reports run once a corner, each in a
# session of its own.
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
openroad_route = $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS)

# The top's detailed route and its ECO run alone on the machine, on 14 of its 15 cores. On the machine of
# rebuild_1 the partition's route took 2.1 times and its ECO 2.5 times as long as before, on the same
# threads, which put the top's detailed route and ECO at eight threads at about seven hours (3.2 for
# top_eco_5's). At 14 threads the top's detailed route took 5,700 s and matched top_route_8's at eight
# pass for pass, with the same two markers (runs/top_eco_6.rst).
TOP_DROUTE_THREADS ?= 14
openroad_top_droute = $(OPENROAD) -exit -no_init -threads $(TOP_DROUTE_THREADS)

# The partition's clock tree, routing and ECO run on 12 threads, which leaves three cores for other work
# beside them; they repeat exactly only at a fixed count.
DIM_ROUTE_THREADS ?= 12
openroad_dim_route = $(OPENROAD) -exit -no_init -threads $(DIM_ROUTE_THREADS)

# Hold on the scan enable's paths, timed only in shift, is repaired in a session of its own.
build/dim/stamps/cts.sum: build/dim/place.odb FORCE
	$(call stamp,flow/openroad/cts.tcl flow/openroad/cts_shift.tcl $(call openroad_common,dim) constraints/mlse_dim.sdc constraints/mlse_dim_shift.sdc build/dim/place.odb)

build/dim/cts.odb: build/dim/stamps/cts.sum
	$(call run,dim,cts,$(openroad_dim_route) flow/openroad/cts.tcl)
	$(call run,dim,cts_shift,$(openroad_dim_route) flow/openroad/cts_shift.tcl)

build/dim/stamps/route.sum: build/dim/cts.odb FORCE
	$(call stamp,flow/openroad/route.tcl $(call openroad_common,dim) constraints/mlse_dim.sdc build/dim/cts.odb)

build/dim/route.odb: build/dim/stamps/route.sum
	$(call run,dim,route,$(openroad_dim_route) flow/openroad/route.tcl)

# The ECO repairs the last misses of the extracted routes. Extraction runs in a session of its own,
# since it drops the router's patches, and so does the search for port registers to move to another leaf,
# with SS alone loaded.
build/dim/stamps/eco.sum: build/dim/route.odb FORCE
	$(call stamp,flow/openroad/eco.tcl flow/openroad/eco_repeat.sh flow/openroad/port_skew.tcl signoff/mlse_dim.toml $(call openroad_common,dim) constraints/mlse_dim.sdc build/dim/route.odb)

build/dim/eco.odb: build/dim/stamps/eco.sum
	$(call run,dim,eco_extract,ECO_STEP=extract $(openroad_dim_route) flow/openroad/eco.tcl)
	$(call run,dim,eco_skew,ECO_STEP=skew $(openroad_dim_route) flow/openroad/eco.tcl)
	$(call run,dim,eco,ECO_STEP=repair flow/openroad/eco_repeat.sh $(openroad_dim_route) flow/openroad/eco.tcl)

build/dim/stamps/finish.sum: build/dim/eco.odb FORCE
	$(call stamp,flow/openroad/finish.tcl flow/klayout/def2gds.py $(call openroad_common,dim) build/dim/eco.odb)

build/dim/final.odb: build/dim/stamps/finish.sum
	$(call run,dim,finish,KLAYOUT=$(KLAYOUT) $(openroad_route) flow/openroad/finish.tcl)

build/dim/stamps/report_final.sum: build/dim/final.odb FORCE
	$(call stamp,flow/openroad/report_final.tcl $(call openroad_common,dim) constraints/mlse_dim.sdc build/dim/final.odb)

build/dim/reports/final_summary.rpt: build/dim/stamps/report_final.sum
	$(call run,dim,report_final_ss,CORNER=ss $(openroad_route) flow/openroad/report_final.tcl)
	$(call run,dim,report_final_ff,CORNER=ff $(openroad_route) flow/openroad/report_final.tcl)
	cat build/dim/reports/final_ss.rpt build/dim/reports/final_ff.rpt > $@

.PHONY: dim-cts dim-route dim-eco dim-finish
dim-cts: build/dim/cts.odb
dim-route: build/dim/route.odb
dim-eco: build/dim/eco.odb
dim-finish: build/dim/final.odb build/dim/reports/final_summary.rpt
	@cat build/dim/reports/final_summary.rpt

# TOP LEVEL
# The top has stage scripts of its own and reads the partition as a hardened block and the PLL as a
# black box.
top_block_views = $(dim_abstract)/mlse_dim.lef \
  $(foreach corner,ss tt ff,$(dim_abstract)/mlse_dim_$(corner).lib) \
  views/mlse_pll.lef $(foreach corner,ss tt ff,views/mlse_pll_$(corner).lib)
top_openroad = flow/openroad/load.tcl flow/openroad/load_top.tcl flow/config/mlse_top.tcl

build/top/stamps/synth.sum: FORCE
	$(call stamp,flow/yosys/synth.tcl flow/config/mlse_top.tcl $(call rtl_files,top) views/mlse_pll_ss.lib)

build/top/synth.v: build/top/stamps/synth.sum
	$(call run,top,synth,$(YOSYS) -c flow/yosys/synth.tcl)

build/top/stamps/floorplan.sum: build/top/synth.v $(dim_abstract)/mlse_dim.lef FORCE
	$(call stamp,flow/openroad/floorplan_top.tcl $(top_openroad) $(top_block_views) build/top/synth.v)

build/top/floorplan.odb: build/top/stamps/floorplan.sum
	$(call run,top,floorplan,$(openroad_run) flow/openroad/floorplan_top.tcl)

build/top/stamps/pdn.sum: build/top/floorplan.odb FORCE
	$(call stamp,flow/openroad/pdn_top.tcl $(top_openroad) build/top/floorplan.odb)

build/top/pdn.odb: build/top/stamps/pdn.sum
	$(call run,top,pdn,$(openroad_run) flow/openroad/pdn_top.tcl)

build/top/stamps/place.sum: build/top/pdn.odb FORCE
	$(call stamp,flow/openroad/place_top.tcl $(top_openroad) $(top_block_views) constraints/mlse_top.sdc build/top/pdn.odb)

build/top/place.odb: build/top/stamps/place.sum
	$(call run,top,place,$(openroad_run) flow/openroad/place_top.tcl)

build/top/stamps/report_fp.sum: build/top/place.odb FORCE
	$(call stamp,flow/openroad/report_fp_top.tcl $(top_openroad) build/top/floorplan.odb build/top/place.odb)

build/top/reports/floorplan_check.rpt: build/top/stamps/report_fp.sum
	$(call run,top,report_fp,$(openroad_run) flow/openroad/report_fp_top.tcl)

.PHONY: top-synth top-floorplan top-pdn top-place top-check
top-synth: build/top/synth.v
top-floorplan: build/top/floorplan.odb
top-pdn: build/top/pdn.odb
top-place: build/top/place.odb build/top/reports/floorplan_check.rpt
	$(PYTHON) flow/check_floorplan_top.py --report build/top/reports/floorplan_check.rpt

top-check: build/top/reports/floorplan_check.rpt
	$(PYTHON) flow/check_floorplan_top.py --report $<

# The top's clock tree is balanced against the partitions' insertion delay from their final report.
# Hold on the AXI clock's paths is repaired once a corner, each in a session of its own, since with
# both corners loaded the generated clock's latency mixes them.
build/top/stamps/cts.sum: build/top/place.odb build/dim/reports/final_summary.rpt FORCE
	$(call stamp,flow/openroad/cts_top.tcl flow/openroad/hold_top.tcl flow/openroad/hold_moves.tcl $(top_openroad) $(top_block_views) constraints/mlse_top.sdc build/dim/reports/final_summary.rpt build/top/place.odb)

build/top/cts.odb: build/top/stamps/cts.sum
	$(call run,top,cts,$(openroad_route) flow/openroad/cts_top.tcl)
	$(call run,top,cts_hold_ff,STAGE=cts CORNER=ff $(openroad_route) flow/openroad/hold_top.tcl)
	$(call run,top,cts_hold_ss,STAGE=cts CORNER=ss $(openroad_route) flow/openroad/hold_top.tcl)

build/top/stamps/route.sum: build/top/cts.odb FORCE
	$(call stamp,flow/openroad/route_top.tcl flow/openroad/hold_moves.tcl $(top_openroad) $(top_block_views) constraints/mlse_top.sdc build/top/cts.odb)

build/top/route_global.odb: build/top/stamps/route.sum
	$(call run,top,route,$(openroad_route) flow/openroad/route_top.tcl)

build/top/stamps/droute.sum: build/top/route_global.odb FORCE
	$(call stamp,flow/openroad/droute_top.tcl $(top_openroad) $(top_block_views) build/top/route_global.odb)

build/top/route.odb: build/top/stamps/droute.sum
	$(call run,top,droute,$(openroad_top_droute) flow/openroad/droute_top.tcl)

# The ECO on the routed database runs as sessions with one corner loaded each: extraction, the moves of
# port registers to another leaf and the repair of slew and capacitance at SS, the scan enable's tree built
# again by timing in shift, the detector inputs' slack with each input buffer in three, hold at FF in each
# mode and on the scan enable's paths in shift at SS, setup at SS; and then a new detailed route (flow/openroad/eco_top.tcl). Its
# detailed route routes the whole top again; on top_route_8 it converged as the routing stage's did
# (runs/top_eco_1.rst), so the finish stage reads the ECO's database.
build/top/stamps/eco.sum: build/top/route.odb FORCE
	$(call stamp,flow/openroad/eco_top.tcl flow/openroad/port_skew.tcl signoff/mlse_top.toml $(top_openroad) $(top_block_views) constraints/mlse_top.sdc constraints/mlse_top_shift.sdc build/top/route.odb build/top/reports/droute_drc.rpt)

build/top/eco.odb: build/top/stamps/eco.sum
	$(call run,top,eco_extract,ECO_STEP=extract $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_skew,ECO_STEP=skew $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_design,ECO_STEP=design $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_scan,ECO_STEP=scan $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_det_func_ff,ECO_STEP=det_func_ff $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_det_shift_ff,ECO_STEP=det_shift_ff $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_det_func_ss,ECO_STEP=det_func_ss $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_hold_func,ECO_STEP=hold_func $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_hold_shift,ECO_STEP=hold_shift $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_hold_shift_ss,ECO_STEP=hold_shift_ss $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_setup,ECO_STEP=setup $(openroad_top_droute) flow/openroad/eco_top.tcl)
	$(call run,top,eco_route,ECO_STEP=route $(openroad_top_droute) flow/openroad/eco_top.tcl)

build/top/stamps/finish.sum: build/top/eco.odb build/dim/final.odb FORCE
	$(call stamp,flow/openroad/finish_top.tcl flow/openroad/supply_top.tcl flow/klayout/def2gds.py $(top_openroad) $(top_block_views) build/dim/final.gds build/top/eco.odb)

build/top/final.odb: build/top/stamps/finish.sum
	$(call run,top,finish,KLAYOUT=$(KLAYOUT) $(openroad_route) flow/openroad/finish_top.tcl)

build/top/stamps/report_final.sum: build/top/final.odb FORCE
	$(call stamp,flow/openroad/report_final_top.tcl $(top_openroad) $(top_block_views) constraints/mlse_top.sdc build/dim/reports/final_summary.rpt build/top/final.odb)

build/top/reports/final_summary.rpt: build/top/stamps/report_final.sum
	$(call run,top,report_final_ss,CORNER=ss $(openroad_route) flow/openroad/report_final_top.tcl)
	$(call run,top,report_final_ff,CORNER=ff $(openroad_route) flow/openroad/report_final_top.tcl)
	cat build/top/reports/final_ss.rpt build/top/reports/final_ff.rpt > $@

# The IR-drop check feeds the top at its bumps, which stand on the M9 straps of the power grid.
signoff/mlse_top.power.toml: build/top/pdn.odb flow/bump_sources.py
	DATABASE=build/top/pdn.odb OUTPUT=$@ $(OPENROAD) -python -exit flow/bump_sources.py

.PHONY: top-cts top-groute top-route top-eco top-finish top-bumps
top-bumps: signoff/mlse_top.power.toml
top-cts: build/top/cts.odb
top-groute: build/top/route_global.odb
top-route: build/top/route.odb
top-eco: build/top/eco.odb
top-finish: build/top/final.odb build/top/reports/final_summary.rpt
	@cat build/top/reports/final_summary.rpt

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	flow/ci.sh

# OWN CHECKS
include flow/checks/checks.mk

# SIGN-OFF
# Every level is built to GDS, then signoff runs on each level and the own checks run after it. A
# failing step does not stop the others; the target fails at the end if any of them failed. The partition
# runs first, since the top's levels, power and IR-drop checks read its run. SIGNOFF_ARGS=--record renews
# runs/signoff.csv in that order.
SIGNOFF_ARGS ?=
own_checks = check-scan-dim check-scan-top check-xstate check-flat check-vt check-pll-layers \
  check-scripts-selftest

.PHONY: signoff
signoff: dim-finish dim-abstract top-finish
	@failed=""; \
	for level in mlse_dim mlse_top; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# HAND-OFF
# The top's GDS, netlist, SPEF and SDC, the partition's abstract, views, netlist and SPEF, the PLL's
# views and the flat timing reports.
handoff = build/handoff

.PHONY: handoff
handoff: dim-finish dim-abstract top-finish check-flat
	rm -rf $(handoff)
	mkdir -p $(handoff)/mlse_top $(handoff)/mlse_dim $(handoff)/mlse_pll $(handoff)/flat_timing
	cp build/top/final.gds build/top/final.v build/top/final_ss.spef build/top/final_ff.spef \
	  constraints/mlse_top.sdc constraints/mlse_top_shift.sdc $(handoff)/mlse_top/
	cp build/dim/final.gds build/dim/final.v build/dim/final_ss.spef build/dim/final_ff.spef \
	  build/dim/abstract/mlse_dim.lef build/dim/abstract/mlse_dim_ss.lib build/dim/abstract/mlse_dim_tt.lib \
	  build/dim/abstract/mlse_dim_ff.lib build/dim/abstract/mlse_dim.sdc constraints/mlse_dim.sdc \
	  constraints/mlse_dim_shift.sdc $(handoff)/mlse_dim/
	cp views/mlse_pll.lef views/mlse_pll_ss.lib views/mlse_pll_tt.lib views/mlse_pll_ff.lib \
	  views/mlse_pll.sv $(handoff)/mlse_pll/
	cp build/checks/flat/top_summary.rpt $(handoff)/flat_timing/
	cp -r build/checks/flat/top_* $(handoff)/flat_timing/
