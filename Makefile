SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

THREADS ?= 4
SYNTH_THREADS ?= 8
SIGNOFF := signoff/l2_prefetch.toml

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON_FLOW := flow/common.tcl

NETLIST := build/synth/l2_prefetch.v
FLOW_SDC := build/synth/l2_prefetch.sdc
FLOORPLAN := build/floorplan/floorplan.odb
SCAN := build/scan/scan.odb
PLACE := build/place/place.odb

.PHONY: synth floorplan scan place check-place early check-floorplan bench test clean

synth: $(NETLIST) $(FLOW_SDC)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
place: $(PLACE)

# Each stage logs to its own folder, prints the tail of the log when it fails, and adds its time
# to build/times.txt.
define run_stage
	@mkdir -p $(dir $(2))
	@echo "$(1): started"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then \
	  tail -n 30 $(2); \
	  echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, log $(2)" | tee -a build/times.txt; \
	  exit 1; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a build/times.txt
endef

# synthesis
ORFS_WORK := $(CURDIR)/build/synth/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/l2_prefetch/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/l2_prefetch/base

# ORFS tracks the sources but not its configuration, so every synthesis starts from an empty folder.
$(NETLIST): $(RTL) flow/config.mk
	rm -rf $(ORFS_WORK)
	$(call run_stage,synth,build/synth/synth.log,$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(SYNTH_THREADS) synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@awk '/design hierarchy/ { found = 1 } found && / cells$$/ { print "synth: " $$1 " cells"; exit }' $(ORFS_REPORTS)/synth_stat.txt
	@grep -A1 "Chip area for top module" $(ORFS_REPORTS)/synth_stat.txt

# The flow reads func flattened, as it stood at synthesis, but with scan_en free. Held by case
# analysis, the scan enable net would be neither buffered nor repaired, and every SE pin would
# hang on the port. Sign-off's func mode holds it low.
$(FLOW_SDC): $(CONSTRAINTS)
	@mkdir -p $(dir $@)
	awk '$$2 == "constraints/scan_enable_func.sdc" { next } \
	  $$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } \
	  { print }' constraints/func.sdc > $@

# floorplan, scan and placement
$(FLOORPLAN): $(NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(COMMON_FLOW)
	$(call run_stage,floorplan,build/floorplan/floorplan.log,openroad -exit -threads $(THREADS) flow/floorplan.tcl)

$(SCAN): $(FLOORPLAN) flow/scan_swap.tcl $(COMMON_FLOW)
	$(call run_stage,scan,build/scan/scan.log,openroad -exit -threads $(THREADS) flow/scan_swap.tcl)
	@grep "^scan:" build/scan/scan.log

$(PLACE): $(SCAN) $(FLOW_SDC) flow/place.tcl $(COMMON_FLOW)
	$(call run_stage,place,build/place/place.log,openroad -exit -threads $(THREADS) flow/place.tcl)

# checks on the placed design
check-place: $(PLACE) $(FLOW_SDC) flow/check_place.tcl
	$(call run_stage,check-place,build/place/check_place.log,openroad -exit -threads $(THREADS) flow/check_place.tcl)
	@grep "^check_place:" build/place/check_place.log

check-floorplan: $(PLACE) scripts/check_floorplan.tcl
	$(call run_stage,check-floorplan,build/place/check_floorplan.log,openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL|floorplan check)" build/place/check_floorplan.log

# sign-off runs
BENCH_CHECKS := lock,design,bench,mutants,coverage

bench:
	$(call run_stage,bench,build/signoff/bench.log,signoff run $(SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff/bench -j $(THREADS))
	@tail -n 4 build/signoff/bench.log

early: $(PLACE)
	$(call run_stage,early,build/signoff/early.log,signoff run $(SIGNOFF) --early $(PLACE) --out build/signoff/early -j $(THREADS))
	@tail -n 8 build/signoff/early.log

# CI entry: the testbench steps and the flow steps run side by side, each group in order and
# stopping at its first failure; the target fails if either group failed
TEST_BENCH_STEPS := bench llc-bench fix-bench
TEST_FLOW_STEPS := place check-place early check-floorplan

test:
	@mkdir -p build
	@rm -f build/times.txt build/test_bench.log build/test_flow.log
	@run_group() { \
	  log=$$1; shift; \
	  for step in "$$@"; do \
	    if ! $(MAKE) --no-print-directory $$step >> $$log 2>&1; then \
	      echo "test: $$step failed" >> $$log; \
	      return 1; \
	    fi; \
	    echo "test: $$step passed" >> $$log; \
	  done; \
	}; \
	run_group build/test_bench.log $(TEST_BENCH_STEPS) & \
	bench=$$!; \
	run_group build/test_flow.log $(TEST_FLOW_STEPS) & \
	flow=$$!; \
	failed=0; \
	wait $$bench || failed=1; \
	wait $$flow || failed=1; \
	cat build/test_bench.log build/test_flow.log build/times.txt; \
	passed=$$(cat build/test_bench.log build/test_flow.log | grep -c "^test: .* passed$$"); \
	failures=$$(cat build/test_bench.log build/test_flow.log | grep -c "^test: .* failed$$"); \
	echo "test: $$passed passed, $$failures failed"; \
	exit $$failed

clean:
	rm -rf build/synth build/floorplan build/scan build/place build/signoff/bench build/signoff/early build/times.txt \
	  build/llc_only/src build/llc_only/design.json build/signoff/llc_bench build/reset_fix/src build/reset_fix/design.json \
	  build/signoff/fix_bench build/test_bench.log build/test_flow.log

# scan stitching
STITCH := build/stitch/stitch.odb
STITCH_NETLIST := build/stitch/l2_prefetch.v
CHAINS := build/stitch/chains.txt

.PHONY: stitch scan-sim reset-sim clock-report cell-mix utilization

stitch: $(STITCH)

$(STITCH): $(PLACE) flow/scan_stitch.tcl $(COMMON_FLOW)
	$(call run_stage,stitch,build/stitch/stitch.log,openroad -exit -threads $(THREADS) flow/scan_stitch.tcl)
	@grep "^stitch:" build/stitch/stitch.log

$(STITCH_NETLIST) $(CHAINS): $(STITCH)
	@test -f $@

# Cell models for simulation: the kit ships RVT models only, so the L and SL cells are copies
# under their own names. Every flop and latch output gets 20 ps, so that a register behind a
# clock gate or a clock buffer samples before the register feeding it changes.
CELL_MODELS := build/cell_models/asap7.v
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := macros/fakeregfile_32x46.v macros/fakeregfile_128x64.v

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(dir $@)
	cat $(KIT_MODELS) | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' > $@.rvt
	{ cat $@.rvt; for vt in L SL; do sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.rvt; done; } > $@
	rm $@.rvt

# scan shift through every chain, on the stitched netlist unless another is given
SCAN_NETLIST ?= $(STITCH_NETLIST)
SCAN_CHAINS ?= $(CHAINS)

SCAN_SIM_DIR ?= build/scan_sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(MACRO_MODELS) scripts/scan_sim.sv
	@mkdir -p $(SCAN_SIM_DIR)
	@iverilog -g2012 -o $(SCAN_SIM_DIR)/scan_sim.vvp -s scan_sim scripts/scan_sim.sv $(SCAN_NETLIST) \
	  $(MACRO_MODELS) $(CELL_MODELS) > $(SCAN_SIM_DIR)/compile.log 2>&1 || { tail -n 20 $(SCAN_SIM_DIR)/compile.log; exit 1; }
	vvp -n $(SCAN_SIM_DIR)/scan_sim.vvp +chains=$(SCAN_CHAINS) | tee $(SCAN_SIM_DIR)/scan_sim.log | grep "^scan_sim:"

# four-state reset of the RTL, or of a copy named by RESET_SIM_RTL
RESET_SIM_RTL ?= rtl
RESET_SIM_DIR ?= build/reset_sim

reset-sim: $(CELL_MODELS) $(MACRO_MODELS) scripts/reset_sim.sv
	@mkdir -p $(RESET_SIM_DIR)
	@iverilog -g2012 -o $(RESET_SIM_DIR)/reset_sim.vvp -s reset_sim scripts/reset_sim.sv \
	  $(RESET_SIM_RTL)/l2_prefetch_pkg.sv $(filter-out %/l2_prefetch_pkg.sv,$(sort $(wildcard $(RESET_SIM_RTL)/*.sv))) \
	  $(MACRO_MODELS) $(CELL_MODELS) > $(RESET_SIM_DIR)/compile.log 2>&1 || { tail -n 20 $(RESET_SIM_DIR)/compile.log; exit 1; }
	vvp -n $(RESET_SIM_DIR)/reset_sim.vvp | tee $(RESET_SIM_DIR)/reset_sim.log | grep "^reset_sim:"

# clock tree, cell mix and utilization, each on the database named by its variable
CHECK_LOGS ?= build/checks
CLOCK_ODB ?= build/cts/cts.odb
CLOCK_SPEF ?=
MIX_ODB ?= build/final/l2_prefetch.odb
UTILIZATION_ODB ?= $(FLOORPLAN)

clock-report: scripts/clock_report.tcl
	$(call run_stage,clock-report,$(CHECK_LOGS)/clock_report.log,CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF="$(CLOCK_SPEF)" openroad -exit -threads $(THREADS) scripts/clock_report.tcl)
	@grep -E "^(PASS|FAIL|clock report|macro |u_)" $(CHECK_LOGS)/clock_report.log

cell-mix: scripts/cell_mix.tcl
	$(call run_stage,cell-mix,$(CHECK_LOGS)/cell_mix.log,MIX_ODB=$(MIX_ODB) openroad -exit -threads 1 scripts/cell_mix.tcl)
	@grep -E "^(PASS|FAIL)" $(CHECK_LOGS)/cell_mix.log

utilization: scripts/utilization.tcl
	$(call run_stage,utilization,build/checks/utilization.log,UTILIZATION_ODB=$(UTILIZATION_ODB) openroad -exit -threads 1 scripts/utilization.tcl)
	@grep -E "^(PASS|FAIL)" build/checks/utilization.log

# worst paths by class at SS and FF, one session a mode and corner, on the final database
PATHS_ODB ?= build/final/l2_prefetch.odb
PATHS_SPEF ?= build/views/l2_prefetch_ss.spef build/views/l2_prefetch_ff.spef
PATHS_DIR ?= build/paths

.PHONY: path-classes

path-classes: scripts/path_classes.tcl
	@mkdir -p $(PATHS_DIR)
	@failed=0; \
	for mode in func shift; do for corner in ss ff; do \
	  PATHS_ODB=$(PATHS_ODB) PATHS_SPEF="$(PATHS_SPEF)" PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_LIBERTY_DIR=$(PATHS_DIR)/liberty_$${mode}_$$corner \
	    openroad -exit -threads 1 scripts/path_classes.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for log in $(PATHS_DIR)/{func,shift}_{ss,ff}.log; do grep -E "^(FAIL|class|macro_pin|path classes)" $$log || failed=1; done; \
	exit $$failed

# clock tree, routing, fill and hand-off views
PNR_THREADS ?= 8
ROUTE_THREADS ?= 12
CTS := build/cts/cts.odb
ROUTE := build/route/route.odb
FINAL := build/final/l2_prefetch.odb
FINAL_GDS := build/final/l2_prefetch.gds
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEWS := build/views/l2_prefetch.lef $(foreach corner,$(VIEW_CORNERS),build/views/l2_prefetch_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),build/views/l2_prefetch_$(mode).sdc)
PNR_COMMON := $(COMMON_FLOW) flow/reports.tcl

.PHONY: cts route final views

cts: $(CTS)
route: $(ROUTE)
final: $(FINAL_GDS)
views: $(VIEWS)

$(CTS): $(STITCH) $(FLOW_SDC) flow/cts.tcl $(PNR_COMMON)
	$(call run_stage,cts,build/cts/cts.log,STITCH_ODB=$(STITCH) openroad -exit -threads $(PNR_THREADS) flow/cts.tcl)
	@grep -E "^(cts|clock)[ :]" build/cts/cts.log

$(ROUTE): $(CTS) flow/route.tcl $(PNR_COMMON)
	$(call run_stage,route,build/route/route.log,openroad -exit -threads $(ROUTE_THREADS) flow/route.tcl)
	@grep -E "^(global_route|route)[ :]" build/route/route.log

# post-route ECO: repairs what routing left, with 5 ps of extra hold margin at the register
# files' inputs, and writes its own database, a copy of the routed one when nothing changes
ECO := build/eco/eco.odb
ECO_TIMING := build/eco/timing.txt

.PHONY: eco eco-timing
eco: $(ECO)
eco-timing: $(ECO_TIMING)

$(ECO): $(ROUTE) flow/eco.tcl flow/fill.tcl flow/hold_wires.tcl flow/wire_shapes.py $(PNR_COMMON)
	$(call run_stage,eco-before,build/eco/eco_before.log,ECO_STEP=before openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,eco,build/eco/eco.log,openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,eco-after,build/eco/eco_after.log,ECO_STEP=after openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	@grep -E "^eco( swap)?: " build/eco/eco.log
	@grep -E "^(state |before |after )" build/eco/eco_after.log

# sign-off constraints of each mode, before and after the ECO, in sessions side by side
$(ECO_TIMING): $(ECO) flow/eco_timing.tcl $(CONSTRAINTS)
	@rm -f $@; \
	for state in before after; do \
	  odb=$(ECO); [ $$state = before ] && odb=$(ROUTE); \
	  for mode in func shift; do \
	    TIMING_ODB=$$odb TIMING_SPEF=build/eco/$$state.spef TIMING_MODE=$$mode TIMING_STATE=$$state \
	      openroad -exit -threads 2 flow/eco_timing.tcl > build/eco/timing_$${state}_$$mode.log 2>&1 & \
	  done; \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for state in before after; do for mode in func shift; do \
	  grep -h "^eco timing:" build/eco/timing_$${state}_$$mode.log | sed 's/^eco timing: //' >> $@.part || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ] || [ $$(wc -l < $@.part) -ne 8 ]; then echo "eco-timing: FAILED"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; cat $@

$(FINAL_GDS): $(ECO) flow/finish.tcl $(COMMON_FLOW)
	$(call run_stage,final,build/final/finish.log,ROUTE_ODB=$(ECO) openroad -exit -threads $(PNR_THREADS) flow/finish.tcl)

$(FINAL): $(FINAL_GDS)
	@test -f $@

# one session a corner for the SPEF, two for the timing model (paths of the flat block, then
# the drivers' delays at the model's pins), and one a mode for the constraints, which read the
# slow corner's SPEF
build/views/l2_prefetch_%.lib: $(FINAL_GDS) flow/views.tcl flow/timing_model.tcl flow/timing_model_pins.tcl flow/model_wrapper.tcl $(COMMON_FLOW) $(CONSTRAINTS)
	$(call run_stage,views-$*,build/views/views_$*.log,VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)
	$(call run_stage,model-$*,build/views/model_$*.log,VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/timing_model.tcl)
	$(call run_stage,model-pins-$*,build/views/model_pins_$*.log,VIEW_CORNER=$* sta -no_splash -exit -threads $(THREADS) flow/timing_model_pins.tcl)
	@grep -h "^timing model" build/views/model_$*.log build/views/model_pins_$*.log

build/views/l2_prefetch_%.sdc: build/views/l2_prefetch_ss.lib flow/views.tcl $(CONSTRAINTS)
	$(call run_stage,views-$*,build/views/views_$*.log,VIEW_MODE=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)

# abstract with the reserved M7 bands open
build/views/l2_prefetch.lef: $(FINAL_GDS) flow/abstract.tcl $(COMMON_FLOW)
	$(call run_stage,abstract,build/views/abstract.log,openroad -exit -threads 1 flow/abstract.tcl)
	@grep "^abstract:" build/views/abstract.log

# checks of the hand-off views: the abstract, the timing models and the constraints against
# the flat block
MODEL_VIEWS ?= build/views
MODEL_CHECK_DIR ?= build/checks/model
MODEL_RUN = VIEWS_DIR=$(MODEL_VIEWS) MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)

.PHONY: check-abstract check-model check-sdc check-views

check-views: check-abstract check-model check-sdc

check-abstract: scripts/check_abstract.py
	$(call run_stage,check-abstract,$(CHECK_LOGS)/check_abstract.log,python3 scripts/check_abstract.py)
	@grep -E "^(PASS|FAIL|abstract check)" $(CHECK_LOGS)/check_abstract.log

check-model: scripts/check_model.tcl flow/model_wrapper.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(MODEL_CHECK_DIR)/model_$$corner.log; \
	  { $(MODEL_RUN) MODEL_STEP=flat MODEL_CORNER=$$corner openroad -exit -threads $(THREADS) scripts/check_model.tcl && \
	    $(MODEL_RUN) MODEL_STEP=model MODEL_CORNER=$$corner sta -no_splash -exit -threads $(THREADS) scripts/check_model.tcl; } \
	    > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -E "^(model check|group|[a-z_]+ +(setup|hold) |PASS|FAIL)" $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-model: failed at$$failed"; exit 1; fi

check-sdc: scripts/check_model.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=""; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(MODEL_CHECK_DIR)/sdc_$${mode}_$$corner.log; \
	    { $(MODEL_RUN) MODEL_STEP=flat MODEL_MODE=$$mode MODEL_CORNER=$$corner openroad -exit -threads $(THREADS) scripts/check_model.tcl && \
	      $(MODEL_RUN) MODEL_STEP=sdc MODEL_MODE=$$mode MODEL_CORNER=$$corner sta -no_splash -exit -threads $(THREADS) scripts/check_model.tcl; } \
	      > $$log 2>&1 || failed="$$failed $$mode-$$corner"; \
	    grep -E "^(PASS|FAIL)" $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-sdc: failed at$$failed"; exit 1; fi

# hand-off views committed under views/, copied from the last build; sign-off compares them
# with the rebuilt ones
.PHONY: hand-off

hand-off: $(VIEWS)
	mkdir -p views
	cp $(VIEWS) views/

# release 1.1: CONTROL bit 2 (LLC only), made as an ECO on the routed database of release 1.0
# The patch changes the RTL, model, testbench and documents of a copy under build/, so that
# rtl/, tb/ and model/ stay at release 1.0 and the stages above rebuild that release as it was.
LLC := build/llc_only
LLC_SIGNOFF := signoff/l2_prefetch_llc_only.toml
LLC_PATCH := eco/llc_only.patch
LLC_SOURCE := $(LLC)/src/patched
LLC_RTL := $(patsubst rtl/%,$(LLC)/src/rtl/%,rtl/l2_prefetch_pkg.sv $(filter-out rtl/l2_prefetch_pkg.sv,$(sort $(RTL))))
LLC_NETLIST := $(LLC)/synth/l2_prefetch.v
LLC_EDIT := $(LLC)/edit/edit.odb
LLC_CHAINS := $(LLC)/edit/chains.txt
LLC_ECO := $(LLC)/eco/eco.odb
LLC_ECO_TIMING := $(LLC)/eco/timing.txt
LLC_FINAL := $(LLC)/final/l2_prefetch.odb
LLC_FINAL_GDS := $(LLC)/final/l2_prefetch.gds
LLC_FINAL_NETLIST := $(LLC)/final/l2_prefetch.v
LLC_VIEWS := $(LLC)/views/l2_prefetch.lef $(foreach corner,$(VIEW_CORNERS),$(LLC)/views/l2_prefetch_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(LLC)/views/l2_prefetch_$(mode).sdc)
LLC_SPEF := $(LLC)/views/l2_prefetch_ss.spef $(LLC)/views/l2_prefetch_ff.spef

.PHONY: llc-source llc-synth llc-edit llc-eco llc-eco-timing llc-final llc-views llc-bench llc-hand-off

llc-source: $(LLC_SOURCE)
llc-synth: $(LLC_NETLIST)
llc-edit: $(LLC_EDIT)
llc-eco: $(LLC_ECO)
llc-eco-timing: $(LLC_ECO_TIMING)
llc-final: $(LLC_FINAL_GDS)
llc-views: $(LLC_VIEWS)

$(LLC_SOURCE): $(LLC_PATCH) $(RTL) $(wildcard model/*.sv tb/*.sv doc/*.rst) design.json
	rm -rf $(LLC)/src
	mkdir -p $(LLC)/src
	cp -r rtl model tb doc $(LLC)/src/
	patch -p1 --batch --quiet -d $(LLC)/src < $(LLC_PATCH)
	sed -E 's#"(rtl|model|tb|doc)/#"$(LLC)/src/\1/#' design.json > $(LLC)/design.json
	touch $@

# the patched RTL with the flow's synthesis settings, for equivalence with the ECO's netlist
LLC_ORFS := $(CURDIR)/$(LLC)/synth/orfs

$(LLC_NETLIST): $(LLC_SOURCE) flow/config.mk
	rm -rf $(LLC_ORFS)
	$(call run_stage,llc-synth,$(LLC)/synth/synth.log,$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(LLC_ORFS) NUM_CORES=$(SYNTH_THREADS) VERILOG_FILES="$(LLC_RTL)" synth)
	cp $(LLC_ORFS)/results/asap7/l2_prefetch/base/1_2_yosys.v $@

# the patched copy's testbench; its coverage and mutants run in the whole sign-off
LLC_BENCH_CHECKS := lock,design,bench

llc-bench: $(LLC_SOURCE)
	$(call run_stage,llc-bench,build/signoff/llc_bench.log,signoff run $(LLC_SIGNOFF) --only $(LLC_BENCH_CHECKS) --out build/signoff/llc_bench -j $(THREADS))
	@tail -n 4 build/signoff/llc_bench.log

# the edit on the released database, then the repair rules of the post-route ECO stage
$(LLC_EDIT): $(FINAL_GDS) $(CHAINS) flow/eco_llc_only.tcl flow/eco_edit.tcl flow/fill.tcl flow/hold_wires.tcl flow/wire_shapes.py flow/eco_reroute.tcl $(PNR_COMMON)
	$(call run_stage,llc-edit,$(LLC)/edit/edit.log,openroad -exit -threads $(ROUTE_THREADS) flow/eco_llc_only.tcl)
	@grep -E "^llc_only" $(LLC)/edit/edit.log

$(LLC_CHAINS): $(LLC_EDIT)
	@test -f $@

$(LLC_ECO): $(LLC_EDIT) flow/eco.tcl flow/fill.tcl flow/hold_wires.tcl flow/wire_shapes.py $(PNR_COMMON)
	$(call run_stage,llc-eco-before,$(LLC)/eco/eco_before.log,ECO_STEP=before ROUTE_ODB=$(LLC_EDIT) ECO_ODB=$@ openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,llc-eco,$(LLC)/eco/eco.log,ROUTE_ODB=$(LLC_EDIT) ECO_ODB=$@ openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,llc-eco-after,$(LLC)/eco/eco_after.log,ECO_STEP=after ROUTE_ODB=$(LLC_EDIT) ECO_ODB=$@ openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	@grep -E "^eco( swap)?: " $(LLC)/eco/eco.log
	@grep -E "^(state |before |after )" $(LLC)/eco/eco_after.log

# both modes at SS and FF on release 1.0, after the edit and after the repair
$(LLC_ECO_TIMING): $(LLC_ECO) $(ECO_TIMING) flow/eco_timing.tcl $(CONSTRAINTS)
	@rm -f $@; \
	for state in edit after; do \
	  odb=$(LLC_ECO); spef=$(LLC)/eco/after.spef; \
	  [ $$state = edit ] && odb=$(LLC_EDIT) && spef=$(LLC)/eco/before.spef; \
	  for mode in func shift; do \
	    TIMING_ODB=$$odb TIMING_SPEF=$$spef TIMING_MODE=$$mode TIMING_STATE=$$state \
	      openroad -exit -threads 2 flow/eco_timing.tcl > $(LLC)/eco/timing_$${state}_$$mode.log 2>&1 & \
	  done; \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep "^after " $(ECO_TIMING) | sed 's/^after /r1.0  /' > $@.part; \
	for state in edit after; do for mode in func shift; do \
	  grep -h "^eco timing:" $(LLC)/eco/timing_$${state}_$$mode.log | sed 's/^eco timing: //' >> $@.part || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ] || [ $$(wc -l < $@.part) -ne 12 ]; then echo "llc-eco-timing: FAILED"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; cat $@

$(LLC_FINAL_GDS): $(LLC_ECO) flow/finish.tcl $(COMMON_FLOW)
	$(call run_stage,llc-final,$(LLC)/final/finish.log,ROUTE_ODB=$(LLC_ECO) FINAL_ODB=$(LLC_FINAL) openroad -exit -threads $(PNR_THREADS) flow/finish.tcl)

$(LLC_FINAL) $(LLC_FINAL_NETLIST): $(LLC_FINAL_GDS)
	@test -f $@

$(LLC)/views/l2_prefetch_%.lib: $(LLC_FINAL_GDS) flow/views.tcl flow/timing_model.tcl flow/timing_model_pins.tcl flow/model_wrapper.tcl $(COMMON_FLOW) $(CONSTRAINTS)
	$(call run_stage,llc-views-$*,$(LLC)/views/views_$*.log,FINAL_ODB=$(LLC_FINAL) VIEWS_DIR=$(LLC)/views VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)
	$(call run_stage,llc-model-$*,$(LLC)/views/model_$*.log,FINAL_ODB=$(LLC_FINAL) VIEWS_DIR=$(LLC)/views VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/timing_model.tcl)
	$(call run_stage,llc-model-pins-$*,$(LLC)/views/model_pins_$*.log,VIEWS_DIR=$(LLC)/views VIEW_CORNER=$* sta -no_splash -exit -threads $(THREADS) flow/timing_model_pins.tcl)
	@grep -h "^timing model" $(LLC)/views/model_$*.log $(LLC)/views/model_pins_$*.log

$(LLC)/views/l2_prefetch_%.sdc: $(LLC)/views/l2_prefetch_ss.lib flow/views.tcl $(CONSTRAINTS)
	$(call run_stage,llc-views-$*,$(LLC)/views/views_$*.log,FINAL_ODB=$(LLC_FINAL) VIEWS_DIR=$(LLC)/views VIEW_MODE=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)

$(LLC)/views/l2_prefetch.lef: $(LLC_FINAL_GDS) flow/abstract.tcl $(COMMON_FLOW)
	$(call run_stage,llc-abstract,$(LLC)/views/abstract.log,FINAL_ODB=$(LLC_FINAL) ABSTRACT_LEF=$@ openroad -exit -threads 1 flow/abstract.tcl)
	@grep "^abstract:" $(LLC)/views/abstract.log

# release 1.1's views, committed beside release 1.0's
llc-hand-off: $(LLC_VIEWS)
	mkdir -p views/llc_only
	cp $(LLC_VIEWS) views/llc_only/

# release 1.2: the APB ready gated by the APB reset, and the counter acknowledge held through a
# core reset, made as an ECO on the routed database of release 1.1. The patch applies to a copy
# that already carries release 1.1's patch.
FIX := build/reset_fix
FIX_SIGNOFF := signoff/l2_prefetch_reset_fix.toml
FIX_PATCH := eco/reset_fix.patch
FIX_SOURCE := $(FIX)/src/patched
FIX_RTL := $(patsubst rtl/%,$(FIX)/src/rtl/%,rtl/l2_prefetch_pkg.sv $(filter-out rtl/l2_prefetch_pkg.sv,$(sort $(RTL))))
FIX_NETLIST := $(FIX)/synth/l2_prefetch.v
FIX_EDIT := $(FIX)/edit/edit.odb
FIX_CHAINS := $(FIX)/edit/chains.txt
FIX_ECO := $(FIX)/eco/eco.odb
FIX_ECO_TIMING := $(FIX)/eco/timing.txt
FIX_FINAL := $(FIX)/final/l2_prefetch.odb
FIX_FINAL_GDS := $(FIX)/final/l2_prefetch.gds
FIX_FINAL_NETLIST := $(FIX)/final/l2_prefetch.v
FIX_VIEWS := $(FIX)/views/l2_prefetch.lef $(foreach corner,$(VIEW_CORNERS),$(FIX)/views/l2_prefetch_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(FIX)/views/l2_prefetch_$(mode).sdc)
FIX_SPEF := $(FIX)/views/l2_prefetch_ss.spef $(FIX)/views/l2_prefetch_ff.spef

.PHONY: fix-source fix-synth fix-edit fix-eco fix-eco-timing fix-final fix-views fix-bench fix-hand-off

fix-source: $(FIX_SOURCE)
fix-synth: $(FIX_NETLIST)
fix-edit: $(FIX_EDIT)
fix-eco: $(FIX_ECO)
fix-eco-timing: $(FIX_ECO_TIMING)
fix-final: $(FIX_FINAL_GDS)
fix-views: $(FIX_VIEWS)

$(FIX_SOURCE): $(FIX_PATCH) $(LLC_PATCH) $(RTL) $(wildcard model/*.sv tb/*.sv doc/*.rst) design.json
	rm -rf $(FIX)/src
	mkdir -p $(FIX)/src
	cp -r rtl model tb doc $(FIX)/src/
	patch -p1 --batch --quiet -d $(FIX)/src < $(LLC_PATCH)
	patch -p1 --batch --quiet -d $(FIX)/src < $(FIX_PATCH)
	sed -E 's#"(rtl|model|tb|doc)/#"$(FIX)/src/\1/#' design.json > $(FIX)/design.json
	touch $@

FIX_ORFS := $(CURDIR)/$(FIX)/synth/orfs

$(FIX_NETLIST): $(FIX_SOURCE) flow/config.mk
	rm -rf $(FIX_ORFS)
	$(call run_stage,fix-synth,$(FIX)/synth/synth.log,$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FIX_ORFS) NUM_CORES=$(SYNTH_THREADS) VERILOG_FILES="$(FIX_RTL)" synth)
	cp $(FIX_ORFS)/results/asap7/l2_prefetch/base/1_2_yosys.v $@

fix-bench: $(FIX_SOURCE)
	$(call run_stage,fix-bench,build/signoff/fix_bench.log,signoff run $(FIX_SIGNOFF) --only $(LLC_BENCH_CHECKS) --out build/signoff/fix_bench -j $(THREADS))
	@tail -n 4 build/signoff/fix_bench.log

$(FIX_EDIT): $(LLC_FINAL_GDS) $(LLC_CHAINS) flow/eco_reset_fix.tcl flow/eco_edit.tcl flow/fill.tcl flow/hold_wires.tcl flow/wire_shapes.py flow/eco_reroute.tcl $(PNR_COMMON)
	$(call run_stage,fix-edit,$(FIX)/edit/edit.log,openroad -exit -threads $(ROUTE_THREADS) flow/eco_reset_fix.tcl)
	@grep -E "^reset_fix" $(FIX)/edit/edit.log

$(FIX_CHAINS): $(FIX_EDIT)
	@test -f $@

$(FIX_ECO): $(FIX_EDIT) flow/eco.tcl flow/fill.tcl flow/hold_wires.tcl flow/wire_shapes.py $(PNR_COMMON)
	$(call run_stage,fix-eco-before,$(FIX)/eco/eco_before.log,ECO_STEP=before ROUTE_ODB=$(FIX_EDIT) ECO_ODB=$@ openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,fix-eco,$(FIX)/eco/eco.log,ROUTE_ODB=$(FIX_EDIT) ECO_ODB=$@ openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call run_stage,fix-eco-after,$(FIX)/eco/eco_after.log,ECO_STEP=after ROUTE_ODB=$(FIX_EDIT) ECO_ODB=$@ openroad -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	@grep -E "^eco( swap)?: " $(FIX)/eco/eco.log
	@grep -E "^(state |before |after )" $(FIX)/eco/eco_after.log

# both modes at SS and FF on release 1.1, after the edit and after the repair
$(FIX_ECO_TIMING): $(FIX_ECO) $(LLC_ECO_TIMING) flow/eco_timing.tcl $(CONSTRAINTS)
	@rm -f $@; \
	for state in edit after; do \
	  odb=$(FIX_ECO); spef=$(FIX)/eco/after.spef; \
	  [ $$state = edit ] && odb=$(FIX_EDIT) && spef=$(FIX)/eco/before.spef; \
	  for mode in func shift; do \
	    TIMING_ODB=$$odb TIMING_SPEF=$$spef TIMING_MODE=$$mode TIMING_STATE=$$state \
	      openroad -exit -threads 2 flow/eco_timing.tcl > $(FIX)/eco/timing_$${state}_$$mode.log 2>&1 & \
	  done; \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep "^after " $(LLC_ECO_TIMING) | sed 's/^after /r1.1  /' > $@.part; \
	for state in edit after; do for mode in func shift; do \
	  grep -h "^eco timing:" $(FIX)/eco/timing_$${state}_$$mode.log | sed 's/^eco timing: //' >> $@.part || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ] || [ $$(wc -l < $@.part) -ne 12 ]; then echo "fix-eco-timing: FAILED"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; cat $@

$(FIX_FINAL_GDS): $(FIX_ECO) flow/finish.tcl $(COMMON_FLOW)
	$(call run_stage,fix-final,$(FIX)/final/finish.log,ROUTE_ODB=$(FIX_ECO) FINAL_ODB=$(FIX_FINAL) openroad -exit -threads $(PNR_THREADS) flow/finish.tcl)

$(FIX_FINAL) $(FIX_FINAL_NETLIST): $(FIX_FINAL_GDS)
	@test -f $@

$(FIX)/views/l2_prefetch_%.lib: $(FIX_FINAL_GDS) flow/views.tcl flow/timing_model.tcl flow/timing_model_pins.tcl flow/model_wrapper.tcl $(COMMON_FLOW) $(CONSTRAINTS)
	$(call run_stage,fix-views-$*,$(FIX)/views/views_$*.log,FINAL_ODB=$(FIX_FINAL) VIEWS_DIR=$(FIX)/views VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)
	$(call run_stage,fix-model-$*,$(FIX)/views/model_$*.log,FINAL_ODB=$(FIX_FINAL) VIEWS_DIR=$(FIX)/views VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/timing_model.tcl)
	$(call run_stage,fix-model-pins-$*,$(FIX)/views/model_pins_$*.log,VIEWS_DIR=$(FIX)/views VIEW_CORNER=$* sta -no_splash -exit -threads $(THREADS) flow/timing_model_pins.tcl)
	@grep -h "^timing model" $(FIX)/views/model_$*.log $(FIX)/views/model_pins_$*.log

$(FIX)/views/l2_prefetch_%.sdc: $(FIX)/views/l2_prefetch_ss.lib flow/views.tcl $(CONSTRAINTS)
	$(call run_stage,fix-views-$*,$(FIX)/views/views_$*.log,FINAL_ODB=$(FIX_FINAL) VIEWS_DIR=$(FIX)/views VIEW_MODE=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)

$(FIX)/views/l2_prefetch.lef: $(FIX_FINAL_GDS) flow/abstract.tcl $(COMMON_FLOW)
	$(call run_stage,fix-abstract,$(FIX)/views/abstract.log,FINAL_ODB=$(FIX_FINAL) ABSTRACT_LEF=$@ openroad -exit -threads 1 flow/abstract.tcl)
	@grep "^abstract:" $(FIX)/views/abstract.log

# release 1.2's views, committed beside those of the earlier releases
fix-hand-off: $(FIX_VIEWS)
	mkdir -p views/reset_fix
	cp $(FIX_VIEWS) views/reset_fix/

# Whole sign-off of the three releases: every level is rebuilt as far as its inputs changed, from
# an empty build/ to GDS and views, release 1.0 with its ECO stage, release 1.1 as the ECO on it
# and release 1.2 as the ECO on release 1.1. The sign-off runs go side by side, then the own
# scripts run on each final database. Every step runs, and the target fails if any of them failed.
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=
FINAL_NETLIST := build/final/l2_prefetch.v
FINAL_SPEF := build/views/l2_prefetch_ss.spef build/views/l2_prefetch_ff.spef

# own scripts on one release: name, final database, SPEF, netlist, chain list, RTL, views, logs
define own_checks
$(MAKE) --no-print-directory clock-report CHECK_LOGS=$(8) CLOCK_ODB=$(2) CLOCK_SPEF="$(3)" || failed="$$failed $(1):clock-report"; \
$(MAKE) --no-print-directory cell-mix CHECK_LOGS=$(8) MIX_ODB=$(2) || failed="$$failed $(1):cell-mix"; \
$(MAKE) --no-print-directory scan-sim SCAN_SIM_DIR=$(8)/scan_sim SCAN_NETLIST=$(4) SCAN_CHAINS=$(5) || failed="$$failed $(1):scan-sim"; \
$(MAKE) --no-print-directory reset-sim RESET_SIM_DIR=$(8)/reset_sim RESET_SIM_RTL=$(6) || failed="$$failed $(1):reset-sim"; \
$(MAKE) --no-print-directory check-abstract CHECK_LOGS=$(8) ABSTRACT_LEF=$(7)/l2_prefetch.lef FINAL_DEF=$(basename $(2)).def || failed="$$failed $(1):check-abstract"; \
$(MAKE) --no-print-directory check-model MODEL_VIEWS=$(7) MODEL_CHECK_DIR=$(8)/model FINAL_ODB=$(2) || failed="$$failed $(1):check-model"; \
$(MAKE) --no-print-directory check-sdc MODEL_VIEWS=$(7) MODEL_CHECK_DIR=$(8)/model FINAL_ODB=$(2) FINAL_NETLIST=$(4) || failed="$$failed $(1):check-sdc"; \
$(MAKE) --no-print-directory path-classes PATHS_DIR=$(8)/paths PATHS_ODB=$(2) PATHS_SPEF="$(3)" || failed="$$failed $(1):path-classes"
endef

.PHONY: signoff routed-picture

signoff: $(VIEWS) $(ECO_TIMING) $(CHAINS) $(CELL_MODELS) $(LLC_VIEWS) $(LLC_ECO_TIMING) $(LLC_CHAINS) $(LLC_NETLIST) \
  $(FIX_VIEWS) $(FIX_ECO_TIMING) $(FIX_CHAINS) $(FIX_NETLIST)
	@mkdir -p build/signoff
	@failed=""; \
	echo "signoff: started"; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/full -j $(SIGNOFF_THREADS) > build/signoff/full.log 2>&1 & \
	release=$$!; \
	signoff run $(LLC_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/llc_only -j $(SIGNOFF_THREADS) > build/signoff/llc_only.log 2>&1 & \
	llc=$$!; \
	signoff run $(FIX_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/reset_fix -j $(SIGNOFF_THREADS) > build/signoff/reset_fix.log 2>&1 & \
	fix=$$!; \
	wait $$release || failed="$$failed signoff"; \
	wait $$llc || failed="$$failed signoff-llc-only"; \
	wait $$fix || failed="$$failed signoff-reset-fix"; \
	tail -n 3 build/signoff/full.log build/signoff/llc_only.log build/signoff/reset_fix.log; \
	$(call own_checks,r1.0,$(FINAL),$(FINAL_SPEF),$(FINAL_NETLIST),$(CHAINS),rtl,build/views,build/checks); \
	$(MAKE) --no-print-directory utilization UTILIZATION_ODB=$(FLOORPLAN) || failed="$$failed utilization"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(call own_checks,r1.1,$(LLC_FINAL),$(LLC_SPEF),$(LLC_FINAL_NETLIST),$(LLC_CHAINS),$(LLC)/src/rtl,$(LLC)/views,$(LLC)/checks); \
	$(call own_checks,r1.2,$(FIX_FINAL),$(FIX_SPEF),$(FIX_FINAL_NETLIST),$(FIX_CHAINS),$(FIX)/src/rtl,$(FIX)/views,$(FIX)/checks); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# small copies of the placement pictures, committed under runs/
pictures: $(PLACE)
	convert build/place/layout.png -resize 640x -colors 16 -strip runs/placement_layout.png
	convert build/place/density.png -resize 480x -colors 32 -strip runs/placement_density.png
	convert build/place/congestion.png -resize 480x -colors 32 -strip runs/placement_congestion.png

# small copy of the routed layout, committed under runs/ and shown in the README
build/final/layout.png: $(FINAL_GDS) flow/picture.tcl
	$(call run_stage,picture,build/final/picture.log,openroad -exit -threads 2 flow/picture.tcl)

routed-picture: build/final/layout.png
	convert build/final/layout.png -resize 700x -colors 32 -strip runs/routed_layout.png
