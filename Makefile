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

# CI entry: stops at the first step that fails
TEST_STEPS := bench place check-place early check-floorplan

test:
	@mkdir -p build
	@rm -f build/times.txt
	@passed=0; \
	for step in $(TEST_STEPS); do \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    cat build/times.txt; \
	    echo "test: $$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	done; \
	cat build/times.txt; \
	echo "test: $$passed passed, 0 failed"

clean:
	rm -rf build/synth build/floorplan build/scan build/place build/signoff/bench build/signoff/early build/times.txt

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

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(MACRO_MODELS) scripts/scan_sim.sv
	@mkdir -p build/scan_sim
	@iverilog -g2012 -o build/scan_sim/scan_sim.vvp -s scan_sim scripts/scan_sim.sv $(SCAN_NETLIST) \
	  $(MACRO_MODELS) $(CELL_MODELS) > build/scan_sim/compile.log 2>&1 || { tail -n 20 build/scan_sim/compile.log; exit 1; }
	vvp -n build/scan_sim/scan_sim.vvp +chains=$(SCAN_CHAINS) | tee build/scan_sim/scan_sim.log | grep "^scan_sim:"

# four-state reset of the RTL, or of a copy named by RESET_SIM_RTL
RESET_SIM_RTL ?= rtl

reset-sim: $(CELL_MODELS) $(MACRO_MODELS) scripts/reset_sim.sv
	@mkdir -p build/reset_sim
	@iverilog -g2012 -o build/reset_sim/reset_sim.vvp -s reset_sim scripts/reset_sim.sv \
	  $(RESET_SIM_RTL)/l2_prefetch_pkg.sv $(filter-out %/l2_prefetch_pkg.sv,$(sort $(wildcard $(RESET_SIM_RTL)/*.sv))) \
	  $(MACRO_MODELS) $(CELL_MODELS) > build/reset_sim/compile.log 2>&1 || { tail -n 20 build/reset_sim/compile.log; exit 1; }
	vvp -n build/reset_sim/reset_sim.vvp | tee build/reset_sim/reset_sim.log | grep "^reset_sim:"

# clock tree, cell mix and utilization, each on the database named by its variable
CLOCK_ODB ?= build/cts/cts.odb
MIX_ODB ?= build/final/l2_prefetch.odb
UTILIZATION_ODB ?= $(FLOORPLAN)

clock-report: scripts/clock_report.tcl
	$(call run_stage,clock-report,build/checks/clock_report.log,CLOCK_ODB=$(CLOCK_ODB) openroad -exit -threads $(THREADS) scripts/clock_report.tcl)
	@grep -E "^(PASS|FAIL|clock report|macro |u_)" build/checks/clock_report.log

cell-mix: scripts/cell_mix.tcl
	$(call run_stage,cell-mix,build/checks/cell_mix.log,MIX_ODB=$(MIX_ODB) openroad -exit -threads 1 scripts/cell_mix.tcl)
	@grep -E "^(PASS|FAIL)" build/checks/cell_mix.log

utilization: scripts/utilization.tcl
	$(call run_stage,utilization,build/checks/utilization.log,UTILIZATION_ODB=$(UTILIZATION_ODB) openroad -exit -threads 1 scripts/utilization.tcl)
	@grep -E "^(PASS|FAIL)" build/checks/utilization.log

# clock tree, routing, fill and hand-off views
PNR_THREADS ?= 8
ROUTE_THREADS ?= 12
CTS := build/cts/cts.odb
ROUTE := build/route/route.odb
FINAL := build/final/l2_prefetch.odb
FINAL_GDS := build/final/l2_prefetch.gds
VIEW_CORNERS := ss ff
VIEWS := build/views/l2_prefetch.lef $(foreach corner,$(VIEW_CORNERS),build/views/l2_prefetch_$(corner).lib)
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

$(FINAL_GDS): $(ROUTE) flow/finish.tcl $(COMMON_FLOW)
	$(call run_stage,final,build/final/finish.log,openroad -exit -threads $(PNR_THREADS) flow/finish.tcl)

$(FINAL): $(FINAL_GDS)
	@test -f $@

# The SPEF, SDC and LEF come from the slow session.
build/views/l2_prefetch_%.lib: $(FINAL_GDS) flow/views.tcl $(CONSTRAINTS)
	$(call run_stage,views-$*,build/views/views_$*.log,VIEW_CORNER=$* openroad -exit -threads $(PNR_THREADS) flow/views.tcl)

build/views/l2_prefetch.lef: build/views/l2_prefetch_ss.lib
	@test -f $@

# Whole sign-off: the level is rebuilt as far as its inputs changed, from an empty build/ to
# GDS and views, then the command and the own scripts run on the final database. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
FINAL_NETLIST := build/final/l2_prefetch.v
FINAL_SPEF := build/views/l2_prefetch_ss.spef build/views/l2_prefetch_ff.spef

.PHONY: signoff routed-picture

signoff: $(VIEWS) $(CHAINS) $(CELL_MODELS)
	@mkdir -p build/signoff
	@failed=""; \
	echo "signoff: started"; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/full -j $(SIGNOFF_THREADS) > build/signoff/full.log 2>&1 || failed="$$failed signoff"; \
	tail -n 3 build/signoff/full.log; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL) CLOCK_SPEF="$(FINAL_SPEF)" || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory cell-mix MIX_ODB=$(FINAL) || failed="$$failed cell-mix"; \
	$(MAKE) --no-print-directory utilization UTILIZATION_ODB=$(FLOORPLAN) || failed="$$failed utilization"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(CHAINS) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-sim || failed="$$failed reset-sim"; \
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
