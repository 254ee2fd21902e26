# ----------------------------------------------------------------------------
# Makefile  Lane build from RTL to GDS
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN      := thebe_ird
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
BUILD       := build/flow
STAMPS      := $(BUILD)/stamps
SYNTH_DIR   := $(BUILD)/synth
RESULTS     := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS     := $(BUILD)/reports/asap7/$(DESIGN)/base
EARLY_DIR   := $(BUILD)/early
SIGNOFF     ?= signoff/$(DESIGN).toml

RTL         := rtl/thebe_pkg.sv $(filter-out rtl/thebe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOORPLAN_FILES := flow/config.mk flow/pin_order.txt flow/outline.tcl flow/pins.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/channels.tcl flow/pdn.tcl
PLACE_FILES     := flow/config.mk flow/scan_stitch.tcl flow/scan_enable.tcl flow/cells.tcl \
                   flow/stall_place.tcl flow/placed_views.tcl flow/rc.tcl

ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) \
               OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(ROUTER_THREADS)

.PHONY: all rebuild synth floorplan place early check_floorplan clean FORCE

all: early

# ----------------------------------------------------------------------------
# Hash stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when the
# hash changes, so a stage reruns when the content of an input changes.
STAMP_INPUTS_synth     = $(RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk
STAMP_INPUTS_floorplan = $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).sdc \
                         $(SYNTH_DIR)/synchronizers.txt $(FLOORPLAN_FILES)
STAMP_INPUTS_place     = $(STAMPS)/floorplan.hash $(PLACE_FILES)
STAMP_INPUTS_early     = $(STAMPS)/place.hash constraints/func.sdc constraints/shift.sdc \
                         $(wildcard $(SIGNOFF))

$(STAMPS)/floorplan.hash: $(STAMP_INPUTS_floorplan)
$(STAMPS)/place.hash: $(STAMP_INPUTS_place)
$(STAMPS)/early.hash: $(STAMP_INPUTS_early)

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).sdc $(SYNTH_DIR)/synchronizers.txt &: $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(DESIGN) $(SYNTH_DIR) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# Flops and area of each unit, from a synthesis whose cells are grouped by
# module, with flops costed as their SDFH twins and the die by the outline
# rule
UNIT_AREA_DIR   := $(BUILD)/unit_area
UNIT_AREA_LEFS  := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,\
                   $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: unit_area ir_sources liberty_arcs

unit_area: $(UNIT_AREA_DIR)/units.txt
	cat $<

$(UNIT_AREA_DIR)/units.txt: $(STAMPS)/synth.hash scripts/unit_area.py
	rm -rf $(UNIT_AREA_DIR)
	mkdir -p $(UNIT_AREA_DIR)
	SYNTH_BY_MODULE=1 $(SYNTH_RUN) $(DESIGN) $(UNIT_AREA_DIR) constraints/func.sdc $(RTL) \
	  > $(UNIT_AREA_DIR)/synth.log 2>&1 || (tail -20 $(UNIT_AREA_DIR)/synth.log; exit 1)
	python3 scripts/unit_area.py $(UNIT_AREA_DIR)/cells_by_module.txt $(UNIT_AREA_LEFS) > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, scan flops, macros, taps and power grid
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) do-yosys do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Placement: global, scan stitching, repair and detailed placement
# ----------------------------------------------------------------------------

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(STAMPS)/place.hash $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place do-3_6_place_repair_timing

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

CTS_FILES   := flow/config.mk flow/rc.tcl flow/clock_pre.tcl flow/clock_post.tcl

STAMP_INPUTS_cts   = $(STAMPS)/place.hash $(CTS_FILES) tools/tools.mk
STAMP_INPUTS_grt   = $(STAMPS)/cts.hash flow/global_route_pre.tcl flow/global_route_post.tcl
STAMP_INPUTS_route = $(STAMPS)/grt.hash tools/route_repair.tcl flow/hold_recovery.tcl
STAMP_INPUTS_final = $(STAMPS)/route.hash

$(STAMPS)/cts.hash: $(STAMP_INPUTS_cts)
$(STAMPS)/grt.hash: $(STAMP_INPUTS_grt)
$(STAMPS)/route.hash: $(STAMP_INPUTS_route)
$(STAMPS)/final.hash: $(STAMP_INPUTS_final)

.PHONY: cts global_route route final picture

cts: $(RESULTS)/4_cts.odb

# The flow's clock tree step reads 3_place.odb, which it copies from before
# the timing repair, so the repaired database takes its place.
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash $(RESULTS)/3_place.def
	$(ORFS) clean_cts clean_route clean_finish
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts

global_route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash $(RESULTS)/4_cts.odb
	$(ORFS) clean_route clean_finish
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.hash $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_EXE := openroad

picture: runs/img/place.png runs/img/final.png

# The picture is drawn without a display, and reduced to a few colours to
# keep the file small.
runs/img/place.png: $(RESULTS)/3_place.def flow/picture.tcl
	mkdir -p $(@D) $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) OPENROAD_EXE=$(PICTURE_EXE) NUM_CORES=1 \
	  run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(BUILD)/picture/place.png
	convert $(BUILD)/picture/place.png -colors 32 $@

runs/img/final.png: $(RESULTS)/6_final.def flow/picture.tcl
	mkdir -p $(@D) $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) OPENROAD_EXE=$(PICTURE_EXE) NUM_CORES=1 \
	  run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(BUILD)/picture/final.png
	convert $(BUILD)/picture/final.png -colors 32 $@

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout, and the floorplan check
# ----------------------------------------------------------------------------

early: $(EARLY_DIR)/done

$(EARLY_DIR)/done: $(STAMPS)/early.hash $(RESULTS)/3_place.def
	rm -rf $(EARLY_DIR)
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def --out $(EARLY_DIR)
	touch $@

check_floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --synchronizers $(SYNTH_DIR)/synchronizers.txt

# ----------------------------------------------------------------------------
# Whole rebuild from the committed files
# ----------------------------------------------------------------------------

rebuild:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory early check_floorplan

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Verification: test cases, testbench, placed checks and equivalence
# ----------------------------------------------------------------------------

PYTHON          ?= python3
VERILATOR       ?= verilator
BENCH_DIR       := build/bench
BENCH_TOP       := thebe_ird_tb
BENCH_THREADS   := 4
BENCH_SOURCES   := rtl/thebe_pkg.sv $(filter-out rtl/thebe_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard models/*.sv)) tb/thebe_ird_tb.sv
CHECK_DIR       := build/check
EQUIV_DIR       := build/equiv
CI_DIR          := build/ci
PLACED_DEF      := $(RESULTS)/3_place.def

.PHONY: model bench check_placed equiv ci ci_step ci_function ci_checks ci_unit ci_early

model:
	$(PYTHON) model/make_cases.py --out tests/cases

# Testbench
$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_SOURCES)
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)
	cp $(BENCH_DIR)/obj/$(BENCH_TOP) $@

# Every run of design.json at the core clock's period, each with its own log.
# Lines that begin with "- " are the simulator's own, printed after $finish.
bench: $(BENCH_DIR)/$(BENCH_TOP)
	$(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' \
	  > $(BENCH_DIR)/runs.txt
	$(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' \
	  > $(BENCH_DIR)/period.txt
	@test -s $(BENCH_DIR)/runs.txt
	@period=$$(cat $(BENCH_DIR)/period.txt); failed=0; \
	while read -r run; do \
	  log=$(BENCH_DIR)/$$(echo "$$run" | tr -d + | tr ' ' ,).log; \
	  if ./$(BENCH_DIR)/$(BENCH_TOP) $$run +period_ns=$$period +verilator+quiet < /dev/null > $$log 2>&1 \
	     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Column-first order outside the accepted orders
# ----------------------------------------------------------------------------

ORDER_DIR         := build/order
ORDER_FIRST_WRONG := 10
ORDER_RUN          = $(abspath $(BENCH_DIR)/$(BENCH_TOP)) +test=raster +seed=12 +verilator+quiet \
                     +period_ns=$(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ORDER_VERDICT      = grep -v '^- ' $(1) | tail -n 1

.PHONY: order_case

# The column-first case must match up to result 9 and fail from result 10,
# block (201, 24), which reads a left-column entry that row 32 overwrote. Every
# error must be a result mismatch. The same blocks in raster order must pass.
order_case: $(BENCH_DIR)/$(BENCH_TOP)
	rm -rf $(ORDER_DIR)
	mkdir -p $(ORDER_DIR)/tests/cases
	$(PYTHON) model/make_cases.py --out $(ORDER_DIR)/tests/cases --raster-companion
	cd $(ORDER_DIR) && $(ORDER_RUN) +case=column_first_raster < /dev/null > raster.log 2>&1
	test "$$($(call ORDER_VERDICT,$(ORDER_DIR)/raster.log))" = "BENCH PASS"
	$(ORDER_RUN) +case=column_first < /dev/null > $(ORDER_DIR)/column_first.log 2>&1
	test "$$($(call ORDER_VERDICT,$(ORDER_DIR)/column_first.log))" = "BENCH FAIL"
	grep -m 1 '^ERROR' $(ORDER_DIR)/column_first.log | grep ': result $(ORDER_FIRST_WRONG) beat '
	@errors=$$(sed -n 's/^\([0-9]*\) errors$$/\1/p' $(ORDER_DIR)/column_first.log); \
	beats=$$(sed -n 's/.*, \([0-9]*\) mismatching beats$$/\1/p' $(ORDER_DIR)/column_first.log); \
	echo "$$errors errors, $${beats:-no} mismatching beats"; \
	test -n "$$beats" && test "$$errors" = "$$beats"

# Placed layout in each mode: constraints that match nothing, unconstrained
# endpoints, macro placement and supply connections
MACROS          := fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
KIT             := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS      := $(KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
CHECK_LIBS      := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                     $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                   $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
CHECK_SDC_func  := $(SYNTH_DIR)/$(DESIGN).sdc
CHECK_SDC_shift := constraints/shift.sdc

check_placed: $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	@failed=0; \
	for mode in func shift; do \
	  test $$mode = func && sdc=$(CHECK_SDC_func) || sdc=$(CHECK_SDC_shift); \
	  CHECK_LEFS="$(strip $(CHECK_LEFS))" CHECK_LIBS="$(strip $(CHECK_LIBS))" CHECK_DEF=$(PLACED_DEF) \
	    CHECK_SDC=$$sdc $(ROUTER_EXE) -exit -threads 1 scripts/check_placed.tcl > $(CHECK_DIR)/$$mode.log 2>&1 \
	    || failed=1; \
	  grep -E "^(FAULT|placed check|ERROR|Error)" $(CHECK_DIR)/$$mode.log; \
	done; \
	test $$failed -eq 0

# Placed netlist against the RTL
equiv: $(PLACED_DEF)
	$(EQUIV_CHECK) $(DESIGN) $(PLACED_DEF) $(SYNTH_DIR)/hints $(EQUIV_DIR) $(RTL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The functional sign-off runs beside the flow, and the checks of the placed
# layout beside each other. These take the layout as it stands (make -o), so
# that no check starts the flow again or rewrites its stamps in parallel.
CI_LAYOUT_STEPS := check_placed equiv ci_early check_floorplan
CI_CORES        := 6

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/steps
	@$(MAKE) --no-print-directory ci_step STEP=ci_function & \
	$(MAKE) --no-print-directory ci_step STEP=ci_checks & \
	$(MAKE) --no-print-directory ci_step STEP=ci_unit & \
	if $(MAKE) --no-print-directory ci_step STEP=place; then \
	  for step in $(CI_LAYOUT_STEPS); do \
	    $(MAKE) --no-print-directory ci_step STEP=$$step KEEP=$(PLACED_DEF) & \
	  done; \
	else \
	  for step in $(CI_LAYOUT_STEPS); do \
	    echo "FAIL  $$step  not run, the flow failed" | tee $(CI_DIR)/steps/$$step; \
	  done; \
	fi; \
	wait
	@passed=$$(cat $(CI_DIR)/steps/* | grep -c '^PASS'); failed=$$(cat $(CI_DIR)/steps/* | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0 -a $$passed -eq $(words ci_function ci_checks ci_unit place $(CI_LAYOUT_STEPS))

# One step with its own log, and KEEP taken as it stands
ci_step:
	@mkdir -p $(CI_DIR)/steps
	@echo "start $(STEP)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(addprefix -o ,$(KEEP)) $(STEP) > $(CI_DIR)/$(STEP).log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	  tail -20 $(CI_DIR)/$(STEP).log | sed "s/^/$(STEP): /"; \
	fi; \
	echo "$$result  $(STEP)  $$(($$(date +%s) - start)) s" | tee $(CI_DIR)/steps/$(STEP); \
	test $$result = PASS

ci_function:
	signoff run $(SIGNOFF) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

ci_checks:
	$(MAKE) --no-print-directory reset_paths xcheck order_case

ci_unit:
	$(MAKE) --no-print-directory unit unit_bad

ci_early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(CI_CORES) --early $(PLACED_DEF) --out $(CI_DIR)/early

# ----------------------------------------------------------------------------
# Project checks: reset from X, scan shift and SLVT share
# ----------------------------------------------------------------------------

include tools/checks.mk

PYTHON          ?= python3
VERILATOR       ?= verilator
YOSYS           ?= yosys
CHECKS_DIR      := build/checks
CELL_VERILOG    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIBERTY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MODELS    := models/fakeram_256x64.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv
KIT_SOURCES     := $(sort $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*_RVT_*.v)) $(CELL_VERILOG)/empty.v
KIT_MODELS      := $(KIT_SOURCES) $(foreach vt,L SL,\
                   $(patsubst $(CELL_VERILOG)/%.v,$(CHECKS_DIR)/cells/%_$(vt).v,$(KIT_SOURCES)))
LIBERTY_MODELS  := $(CHECKS_DIR)/cells/liberty.v

XCHECK_TB       := tb/thebe_ird_xcheck_tb.sv
XCHECK_NETLIST  ?= $(SYNTH_DIR)/$(DESIGN).v

SCAN_DIR        := $(CHECKS_DIR)/scan
SCAN_DATABASE   ?= $(RESULTS)/3_6_place_repair_timing.odb
SCAN_REPORT     ?= $(REPORTS)/scan_chains.txt
SCAN_TOP        := thebe_ird_scan_tb
SCAN_SOURCES     = tb/$(SCAN_TOP).sv $(SCAN_DIR)/$(DESIGN).v $(LIBERTY_MODELS) \
                   models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS)

SLVT_LAYOUT     ?= $(RESULTS)/3_place.def
SLVT_MAX_SHARE  := 0.35

.PHONY: xcheck xcheck_netlist scan_sim slvt reset_paths checks_bad

# Kit cell models carry RVT names alone, so LVT and SLVT copies are made
$(CHECKS_DIR)/cells/%_L.v: $(CELL_VERILOG)/%.v
	mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)R\b/\1L/g' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(CELL_VERILOG)/%.v
	mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)R\b/\1SL/g' $< > $@

# Two-state models from Liberty, for Verilator, which takes no primitives
$(LIBERTY_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	LIBRARY_DIR=$(CELL_LIBERTY) CELL_MODELS=$@ $(YOSYS) -q -c scripts/cell_models.tcl \
	  > $(@D)/liberty.log 2>&1 || (tail -5 $(@D)/liberty.log; rm -f $@; exit 1)

# Four-state reset check
xcheck:
	$(XCHECK_RUN) $(CHECKS_DIR)/xcheck/rtl.log $(XCHECK_TB) $(RTL) $(sort $(wildcard models/*.sv))

xcheck_netlist: $(XCHECK_NETLIST) $(KIT_MODELS)
	$(XCHECK_RUN) --netlist $(CHECKS_DIR)/xcheck/netlist.log $(XCHECK_TB) $(XCHECK_NETLIST) \
	  $(KIT_MODELS) $(MACRO_MODELS)

# Reset assertion through two plain flops before any logic
RESET_READ = $(YOSYS) -q -p "read_slang $(1) $(sort $(wildcard models/*.sv)) --top $(DESIGN); \
             hierarchy -top $(DESIGN); proc; flatten; opt_clean -purge; write_json $(2)"

RESET_RTL       ?= $(RTL)

# The stream handshake registers and PREADY take their reset one edge early,
# after one plain flop, so that no transfer ends on the edge where the reset
# takes hold.
RESET_ONE_STAGE := u_out.res_valid u_in.blk_ready u_apb.apb_pready
RESET_CHECK      = $(PYTHON) scripts/check_reset_paths.py $(addprefix --one-stage ,$(RESET_ONE_STAGE))

reset_paths:
	mkdir -p $(CHECKS_DIR)/reset
	$(call RESET_READ,$(RESET_RTL),$(CHECKS_DIR)/reset/rtl.json)
	$(RESET_CHECK) $(CHECKS_DIR)/reset/rtl.json

# Scan shift through every chain of the stitched netlist. The netlist is
# written again whenever the database or its name changes, since the placed
# and the final database both serve.
$(SCAN_DIR)/database.txt: FORCE
	mkdir -p $(@D)
	echo "$(SCAN_DATABASE)" | cmp -s - $@ || echo "$(SCAN_DATABASE)" > $@

$(SCAN_DIR)/$(DESIGN).v: $(SCAN_DATABASE) $(SCAN_DIR)/database.txt scripts/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$(SCAN_DATABASE) NETLIST=$@ $(NETLIST_WRITE) scripts/write_netlist.tcl \
	  > $(@D)/write.log 2>&1 || (tail -5 $(@D)/write.log; rm -f $@; exit 1)

$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/$(DESIGN).v $(SCAN_REPORT) scripts/scan_chains.py
	rm -f $@
	$(PYTHON) scripts/scan_chains.py $< --report $(SCAN_REPORT) --plusargs $@

$(SCAN_DIR)/sim/$(SCAN_TOP): $(SCAN_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --top-module $(SCAN_TOP) -Mdir $(@D) -o $(SCAN_TOP) -CFLAGS -O1 \
	  $(SCAN_SOURCES) > $(SCAN_DIR)/build.log 2>&1 || (tail -20 $(SCAN_DIR)/build.log; exit 1)

scan_sim: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/sim/$(SCAN_TOP)
	@$(SCAN_DIR)/sim/$(SCAN_TOP) +verilator+rand+reset+2 $$(cat $<) > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; grep -E "^(chain|SCAN)" $(SCAN_DIR)/run.log; \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/run.log

# Feed points of the static IR analysis under the assumed supply bumps, from
# the final DEF, for the [power] sources of the sign-off configuration
ir_sources: $(RESULTS)/6_final.def
	$(PYTHON) scripts/bump_sources.py $< \
	  --die $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $<) > build/ir_sources.toml
	@echo "wrote build/ir_sources.toml"

# SLVT share of the placed cells
slvt: $(SLVT_LAYOUT)
	$(PYTHON) scripts/vt_share.py $(SLVT_LAYOUT) --max-share $(SLVT_MAX_SHARE)

# Clock arrival and skew of the final layout at each corner, one corner a
# session, on the sign-off extraction
CLOCK_DIR       ?= $(CHECKS_DIR)/clock
CLOCK_DATABASE  ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_SS   ?= build/signoff/$(DESIGN)/parasitics/SS.spef
CLOCK_SPEF_FF   ?= build/signoff/$(DESIGN)/parasitics/FF.spef
CLOCK_CORNERS   := SS FF

# Stream and hold registers stay this close to the registers' mean arrival,
# in ps, by the lane specification's timing plan
CLOCK_PORT_LIMIT := 30

# The kit holds two SIMPLE_RVT_FF libraries, so the files are named by date
# as the flow reads them.
CLOCK_LIBS       = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE, \
                     $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
                     $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                   $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# One corner: $(1) corner, $(2) output folder, $(3) optional edit script
CLOCK_RUN_CORNER = CLOCK_CORNER=$(1) CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(CLOCK_SPEF_$(1)) \
                   CLOCK_LIBS="$(strip $(call CLOCK_LIBS,$(1)))" CLOCK_SDC=constraints/func.sdc \
                   CLOCK_REPORT=$(2)/$(1).txt CLOCK_EDIT=$(3) CLOCK_PORT_LIMIT=$(CLOCK_PORT_LIMIT) \
                   $(CLOCK_REPORT_RUN) scripts/clock_report.tcl > $(2)/$(1).log 2>&1

.PHONY: clock_report clock_report_bad check_final

clock_report: $(RESULTS)/6_final.gds
	mkdir -p $(CLOCK_DIR)
	@failed=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call CLOCK_RUN_CORNER,$(corner),$(CLOCK_DIR)) || failed=1; \
	  grep -E "^(FAULT|corner|CLOCK REPORT)" $(CLOCK_DIR)/$(corner).log; \
	  grep -q "^CLOCK REPORT PASS" $(CLOCK_DIR)/$(corner).log || failed=1;) \
	test $$failed -eq 0

# A stream register taken off its clock after extraction must fail the report
clock_report_bad: $(RESULTS)/6_final.gds
	rm -rf $(CLOCK_DIR)/bad
	mkdir -p $(CLOCK_DIR)/bad
	! $(call CLOCK_RUN_CORNER,SS,$(CLOCK_DIR)/bad,tests/cases/clock_unclocked.tcl)
	grep "^CLOCK REPORT FAIL: .*reached by no clock" $(CLOCK_DIR)/bad/SS.log
	mkdir -p $(CLOCK_DIR)/bad/late
	! $(call CLOCK_RUN_CORNER,SS,$(CLOCK_DIR)/bad/late,tests/cases/clock_port_late.tcl)
	grep "^CLOCK REPORT FAIL: .*from the clk register mean, over" $(CLOCK_DIR)/bad/late/SS.log

# Pin order, utilization, macros, keep-outs and chains of the final layout
check_final: $(RESULTS)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/6_final.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --synchronizers $(SYNTH_DIR)/synchronizers.txt

# Each check once on a bad input, where it must fail with its own verdict
checks_bad: $(SCAN_DIR)/$(DESIGN).v
	rm -rf $(CHECKS_DIR)/bad
	mkdir -p $(CHECKS_DIR)/bad
	cp -r rtl $(CHECKS_DIR)/bad/
	patch -s -d $(CHECKS_DIR)/bad -p1 < tests/cases/xcheck_no_reset.patch
	! $(XCHECK_RUN) $(CHECKS_DIR)/bad/xcheck.log $(XCHECK_TB) $(addprefix $(CHECKS_DIR)/bad/,$(RTL)) \
	  $(sort $(wildcard models/*.sv))
	grep -q "XCHECK FAIL" $(CHECKS_DIR)/bad/xcheck.log
	mkdir -p $(CHECKS_DIR)/bad/reset
	cp -r rtl $(CHECKS_DIR)/bad/reset/
	patch -s -d $(CHECKS_DIR)/bad/reset -p1 < tests/cases/reset_one_stage.patch
	$(call RESET_READ,$(addprefix $(CHECKS_DIR)/bad/reset/,$(RTL)),$(CHECKS_DIR)/bad/reset/rtl.json)
	! $(RESET_CHECK) $(CHECKS_DIR)/bad/reset/rtl.json > $(CHECKS_DIR)/bad/reset.log
	grep "RESET PATHS FAIL" $(CHECKS_DIR)/bad/reset.log
	mkdir -p $(CHECKS_DIR)/bad/reset_wide
	cp -r rtl $(CHECKS_DIR)/bad/reset_wide/
	patch -s -d $(CHECKS_DIR)/bad/reset_wide -p1 < tests/cases/port_reset_wide.patch
	$(call RESET_READ,$(addprefix $(CHECKS_DIR)/bad/reset_wide/,$(RTL)),$(CHECKS_DIR)/bad/reset_wide/rtl.json)
	! $(RESET_CHECK) $(CHECKS_DIR)/bad/reset_wide/rtl.json > $(CHECKS_DIR)/bad/reset_wide.log
	grep "plain stage 1 u_ctrl.u_reset_sync.assert_stage read by" $(CHECKS_DIR)/bad/reset_wide.log
	$(PYTHON) tests/cases/scan_swap.py $< $(CHECKS_DIR)/bad/scan_swapped.v
	! $(PYTHON) scripts/scan_chains.py $(CHECKS_DIR)/bad/scan_swapped.v --report $(SCAN_REPORT) \
	  > $(CHECKS_DIR)/bad/scan.log
	grep -E "^error|SCAN TRACE FAIL" $(CHECKS_DIR)/bad/scan.log
	! $(PYTHON) scripts/vt_share.py tests/cases/slvt_over.def --max-share $(SLVT_MAX_SHARE) \
	  > $(CHECKS_DIR)/bad/slvt.log
	grep "SLVT SHARE FAIL" $(CHECKS_DIR)/bad/slvt.log
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --synchronizers $(SYNTH_DIR)/synchronizers.txt > $(CHECKS_DIR)/bad/floorplan.log
	grep "FLOORPLAN CHECK FAIL" $(CHECKS_DIR)/bad/floorplan.log

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

UNIT_RUN        := tools/unit.sh
UNIT_DIR        ?= $(CHECKS_DIR)/unit
UNIT_RTL        ?= $(RTL)
UNIT_SOURCES     = $(UNIT_RTL) $(sort $(wildcard models/*.sv))
UNIT_BENCHES    := apb cfl clock_gate ctrl dec edge fwd out pred ram rec
UNIT_ALPHAS     := $(shell sed -n 's/^ *localparam int ALPHAS *= *\([0-9]*\);.*/\1/p' rtl/thebe_pkg.sv)
UNIT_PLAIN      := apb clock_gate ctrl dec edge out ram

.PHONY: unit unit_bad unit_fwd_clip $(addprefix unit_,$(UNIT_BENCHES))

# Every bench runs even after one has failed
unit:
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(MAKE) --no-print-directory unit_$$bench > $(UNIT_DIR)/$$bench.out 2>&1; then \
	    echo "PASS  $$bench"; \
	  else \
	    echo "FAIL  $$bench"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit benches: $$(($(words $(UNIT_BENCHES)) - failed)) of $(words $(UNIT_BENCHES)) passed"; \
	test $$failed -eq 0

$(addprefix unit_,$(UNIT_PLAIN)): unit_%:
	$(UNIT_RUN) $(UNIT_DIR)/$*/sim.log tb/unit/thebe_$*_tb.sv $(UNIT_SOURCES)

# The CfL bench is built at the lane's K
unit_cfl:
	mkdir -p $(UNIT_DIR)/cfl
	$(PYTHON) tb/unit/thebe_cfl_vectors.py --alphas $(UNIT_ALPHAS) --out $(UNIT_DIR)/cfl/vectors.hex
	$(UNIT_RUN) $(UNIT_DIR)/cfl/sim.log tb/unit/thebe_cfl_tb.sv -GALPHA_COUNT=$(UNIT_ALPHAS) \
	  +vectors=vectors.hex $(UNIT_SOURCES)

unit_fwd:
	$(PYTHON) tb/unit/thebe_fwd_vectors.py --out $(UNIT_DIR)/fwd
	$(UNIT_RUN) $(UNIT_DIR)/fwd/sim.log tb/unit/thebe_fwd_tb.sv +vectors=thebe_fwd_vectors.hex \
	  +lane_vectors=thebe_fwd_lane_vectors.hex $(UNIT_SOURCES)

# The forward lanes' clip values one off leave every window of the fwd bench
# unchanged, because the column pass stays below the error clip. Each patch
# must fail the bench's lone-lane cases, and a patch that survives fails the
# target.
FWD_CLIP_DIR     := $(UNIT_DIR)/bad/fwd_clip
FWD_CLIP_PATCHES := tests/cases/fwd_lane_negative_clip.patch tests/cases/fwd_lane_positive_clip.patch

unit_fwd_clip:
	test -n "$(strip $(FWD_CLIP_PATCHES))"
	rm -rf $(FWD_CLIP_DIR)
	@for patch in $(FWD_CLIP_PATCHES); do \
	  copy=$(FWD_CLIP_DIR)/$$(basename $$patch .patch); \
	  mkdir -p $$copy/fwd && cp -r rtl $$copy/ && patch -s -d $$copy -p1 < $$patch || exit 1; \
	  $(PYTHON) tb/unit/thebe_fwd_vectors.py --out $$copy/fwd > $$copy/fwd/vectors.log || exit 1; \
	  if $(UNIT_RUN) $$copy/fwd/sim.log tb/unit/thebe_fwd_tb.sv +vectors=thebe_fwd_vectors.hex \
	       +lane_vectors=thebe_fwd_lane_vectors.hex $(addprefix $$copy/,$(RTL)) $(sort $(wildcard models/*.sv)) \
	       > /dev/null; then \
	    echo "$$patch: MUTANT SURVIVES, the fwd bench passes"; \
	    exit 1; \
	  fi; \
	  if ! grep -qE "lane [0-9]+ cases, [0-9]+ checks, [1-9][0-9]* failed" $$copy/fwd/sim.log; then \
	    echo "$$patch: the fwd bench failed, but not on its lane cases (see $$copy/fwd/sim.log)"; \
	    exit 1; \
	  fi; \
	  echo "$$patch: caught, $$(sed -n 's/^thebe_fwd_tb: lane //p' $$copy/fwd/sim.log)"; \
	done

unit_pred:
	$(PYTHON) tb/unit/thebe_pred_vectors.py --out $(UNIT_DIR)/pred
	$(UNIT_RUN) $(UNIT_DIR)/pred/sim.log tb/unit/thebe_pred_tb.sv $(UNIT_SOURCES)

unit_rec:
	mkdir -p $(UNIT_DIR)/rec
	$(PYTHON) tb/unit/thebe_rec_vectors.py --output $(UNIT_DIR)/rec
	$(UNIT_RUN) $(UNIT_DIR)/rec/sim.log tb/unit/thebe_rec_tb.sv $(UNIT_SOURCES)

# A wrong expected value in the CfL vectors, and a fault that the edge bench
# injects into its own model, must both fail. The control and APB benches
# must fail on their reset timing checks with one plain flop fewer (the timing
# before the second was added) and one more after each reset synchronizer,
# and the APB bench on its late-write rule when the slave never aborts a
# table write in a core reset. The APB bench must also fail on STATUS bit 0
# after an APB reset when the busy synchronizer takes that reset, and on a held
# read that ends inside the APB reset when PREADY takes the full reset instead
# of the port reset. The reconstruction bench must fail when the
# dequantizer's positive clip value is one low, the macro and edge benches
# when the line buffers' clock gates take the inverted clock, and the control
# bench when the stream handshake outputs are reset on the core reset's edge.
# The fwd bench must fail on both clip values of the lanes one off, and
# unit_fwd_clip must fail on a clip rewritten without a change of function.
UNIT_EARLY_DIR  := $(UNIT_DIR)/bad/early
UNIT_LATE_DIR   := $(UNIT_DIR)/bad/late
UNIT_NO_ABORT_DIR := $(UNIT_DIR)/bad/no_abort
UNIT_BUSY_DIR   := $(UNIT_DIR)/bad/busy
UNIT_READY_DIR  := $(UNIT_DIR)/bad/ready
UNIT_CLIP_DIR   := $(UNIT_DIR)/bad/clip
UNIT_GATE_DIR   := $(UNIT_DIR)/bad/gate
UNIT_PORT_DIR   := $(UNIT_DIR)/bad/port

unit_bad:
	rm -rf $(UNIT_DIR)/bad
	mkdir -p $(UNIT_DIR)/bad/cfl
	$(PYTHON) tb/unit/thebe_cfl_vectors.py --alphas $(UNIT_ALPHAS) --corrupt 7 --out $(UNIT_DIR)/bad/cfl/vectors.hex
	! $(UNIT_RUN) $(UNIT_DIR)/bad/cfl/sim.log tb/unit/thebe_cfl_tb.sv -GALPHA_COUNT=$(UNIT_ALPHAS) \
	  +vectors=vectors.hex $(UNIT_SOURCES)
	! $(UNIT_RUN) $(UNIT_DIR)/bad/edge/sim.log tb/unit/thebe_edge_tb.sv +inject=3 $(UNIT_SOURCES)
	grep -q "^FAIL thebe_edge_tb" $(UNIT_DIR)/bad/edge/sim.log
	mkdir -p $(UNIT_EARLY_DIR) $(UNIT_LATE_DIR)
	cp -r rtl $(UNIT_EARLY_DIR)/
	cp -r rtl $(UNIT_LATE_DIR)/
	patch -s -d $(UNIT_EARLY_DIR) -p1 < tests/cases/reset_one_stage.patch
	patch -s -d $(UNIT_LATE_DIR) -p1 < tests/cases/reset_three_stages.patch
	! $(UNIT_RUN) $(UNIT_EARLY_DIR)/ctrl/sim.log tb/unit/thebe_ctrl_tb.sv \
	  $(addprefix $(UNIT_EARLY_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "core reset released before the fourth edge" $(UNIT_EARLY_DIR)/ctrl/sim.log
	grep -q "core reset applied after the first edge" $(UNIT_EARLY_DIR)/ctrl/sim.log
	grep -q "rst 0, expected 1" $(UNIT_EARLY_DIR)/ctrl/sim.log
	! $(UNIT_RUN) $(UNIT_EARLY_DIR)/apb/sim.log tb/unit/thebe_apb_tb.sv \
	  $(addprefix $(UNIT_EARLY_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "APB outputs active in APB reset" $(UNIT_EARLY_DIR)/apb/sim.log
	grep -q "ID after APB reset answered after 2 wait states" $(UNIT_EARLY_DIR)/apb/sim.log
	grep -q "STATUS bit 1 is 0, expected 1" $(UNIT_EARLY_DIR)/apb/sim.log
	! $(UNIT_RUN) $(UNIT_LATE_DIR)/ctrl/sim.log tb/unit/thebe_ctrl_tb.sv \
	  $(addprefix $(UNIT_LATE_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "core reset not released on the fourth edge" $(UNIT_LATE_DIR)/ctrl/sim.log
	grep -q "core reset not applied after the second edge" $(UNIT_LATE_DIR)/ctrl/sim.log
	grep -q "rst 1, expected 0" $(UNIT_LATE_DIR)/ctrl/sim.log
	! $(UNIT_RUN) $(UNIT_LATE_DIR)/apb/sim.log tb/unit/thebe_apb_tb.sv \
	  $(addprefix $(UNIT_LATE_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "ID after APB reset answered after 4 wait states" $(UNIT_LATE_DIR)/apb/sim.log
	grep -q "STATUS bit 1 is 1, expected 0" $(UNIT_LATE_DIR)/apb/sim.log
	mkdir -p $(UNIT_NO_ABORT_DIR)
	cp -r rtl $(UNIT_NO_ABORT_DIR)/
	patch -s -d $(UNIT_NO_ABORT_DIR) -p1 < tests/cases/apb_no_abort.patch
	! $(UNIT_RUN) $(UNIT_NO_ABORT_DIR)/apb/sim.log tb/unit/thebe_apb_tb.sv \
	  $(addprefix $(UNIT_NO_ABORT_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "took a write whose setup phase ended after rst_n fell" $(UNIT_NO_ABORT_DIR)/apb/sim.log
	mkdir -p $(UNIT_BUSY_DIR) $(UNIT_READY_DIR)
	cp -r rtl $(UNIT_BUSY_DIR)/
	cp -r rtl $(UNIT_READY_DIR)/
	patch -s -d $(UNIT_BUSY_DIR) -p1 < tests/cases/apb_busy_sync_reset.patch
	patch -s -d $(UNIT_READY_DIR) -p1 < tests/cases/apb_pready_late_reset.patch
	! $(UNIT_RUN) $(UNIT_BUSY_DIR)/apb/sim.log tb/unit/thebe_apb_tb.sv \
	  $(addprefix $(UNIT_BUSY_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "STATUS read 1 after APB reset with the core busy, setup on edge 5: error 0 data 00000000" \
	  $(UNIT_BUSY_DIR)/apb/sim.log
	grep -q "STATUS read 1 after APB reset with the core busy, setup on edge 6: error 0 data 00000000" \
	  $(UNIT_BUSY_DIR)/apb/sim.log
	! $(UNIT_RUN) $(UNIT_READY_DIR)/apb/sim.log tb/unit/thebe_apb_tb.sv \
	  $(addprefix $(UNIT_READY_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "held read ended on edge 3 after presetn fell, inside the APB reset" $(UNIT_READY_DIR)/apb/sim.log
	mkdir -p $(UNIT_CLIP_DIR)/rec
	cp -r rtl $(UNIT_CLIP_DIR)/
	patch -s -d $(UNIT_CLIP_DIR) -p1 < tests/cases/dequant_positive_clip.patch
	$(PYTHON) tb/unit/thebe_rec_vectors.py --output $(UNIT_CLIP_DIR)/rec
	! $(UNIT_RUN) $(UNIT_CLIP_DIR)/rec/sim.log tb/unit/thebe_rec_tb.sv \
	  $(addprefix $(UNIT_CLIP_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -qE "^ERROR .*: job [0-9]+ (luma|chroma) (bottom|right|sums|recon|edges)" $(UNIT_CLIP_DIR)/rec/sim.log
	mkdir -p $(UNIT_GATE_DIR)
	cp -r rtl $(UNIT_GATE_DIR)/
	patch -s -d $(UNIT_GATE_DIR) -p1 < tests/cases/line_gate_inverted.patch
	! $(UNIT_RUN) $(UNIT_GATE_DIR)/ram/sim.log tb/unit/thebe_ram_tb.sv \
	  $(addprefix $(UNIT_GATE_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "line clk rose without a rising edge of clk" $(UNIT_GATE_DIR)/ram/sim.log
	! $(UNIT_RUN) $(UNIT_GATE_DIR)/edge/sim.log tb/unit/thebe_edge_tb.sv \
	  $(addprefix $(UNIT_GATE_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -qE "u_line_(y0|y1|cb|cr) clock rose without a rising edge of clk" $(UNIT_GATE_DIR)/edge/sim.log
	mkdir -p $(UNIT_PORT_DIR)
	cp -r rtl $(UNIT_PORT_DIR)/
	patch -s -d $(UNIT_PORT_DIR) -p1 < tests/cases/port_reset_late.patch
	! $(UNIT_RUN) $(UNIT_PORT_DIR)/ctrl/sim.log tb/unit/thebe_ctrl_tb.sv \
	  $(addprefix $(UNIT_PORT_DIR)/,$(RTL)) $(sort $(wildcard models/*.sv))
	grep -q "port reset not applied after the first edge" $(UNIT_PORT_DIR)/ctrl/sim.log
	$(MAKE) --no-print-directory unit_fwd_clip
	! $(MAKE) --no-print-directory unit_fwd_clip FWD_CLIP_DIR=$(UNIT_DIR)/bad/fwd_clip_same \
	  FWD_CLIP_PATCHES=tests/cases/fwd_lane_clip_at_limit.patch > $(UNIT_DIR)/bad/fwd_clip_same.log
	grep -q "MUTANT SURVIVES" $(UNIT_DIR)/bad/fwd_clip_same.log

# ----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlists, parasitics, constraints
# ----------------------------------------------------------------------------

VIEWS_DIR       := build/views
VIEWS_THREADS   := 4
VIEWS_RUN        = $(ROUTER_EXE) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_CORNERS   := SS FF
VIEWS_MODES     := func shift
VIEWS_DATABASE  := $(RESULTS)/6_final.odb
VIEWS_COMMITTED := $(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib)

VIEWS_ABSTRACT  := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _pg.v _SS.spef _FF.spef)
VIEWS_LIBERTY   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDC       := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_ALL       := $(VIEWS_ABSTRACT) $(VIEWS_LIBERTY) $(VIEWS_SDC) \
                   $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN)_pin_order.txt

STAMP_INPUTS_views_abstract    = $(STAMPS)/final.hash flow/views_abstract.tcl tools/tools.mk
STAMP_INPUTS_views_liberty     = $(STAMPS)/views_abstract.hash flow/views_liberty.tcl constraints/func.sdc
STAMP_INPUTS_views_constraints = $(STAMPS)/views_abstract.hash flow/views_constraints.tcl \
                                 constraints/func.sdc constraints/shift.sdc

$(STAMPS)/views_abstract.hash: $(STAMP_INPUTS_views_abstract)
$(STAMPS)/views_liberty.hash: $(STAMP_INPUTS_views_liberty)
$(STAMPS)/views_constraints.hash: $(STAMP_INPUTS_views_constraints)

.PHONY: views update_views

views: $(VIEWS_ALL)
	@ls -l $(VIEWS_ALL)

$(VIEWS_ABSTRACT) &: $(STAMPS)/views_abstract.hash $(RESULTS)/6_final.gds
	@echo "views: abstract, netlists and parasitics"
	@mkdir -p $(VIEWS_DIR)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_RC_RULES=$(KIT)/rcx_patterns.rules \
	  $(VIEWS_RUN) flow/views_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)

# One corner a session, from the functional constraints without the driver
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views_liberty.hash $(VIEWS_DIR)/$(DESIGN)_%.spef
	@echo "views: Liberty at $*"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_CORNER=$* \
	  VIEWS_LIBS="$(strip $(call CLOCK_LIBS,$*))" VIEWS_SDC=constraints/func.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	  $(VIEWS_RUN) flow/views_liberty.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/views_constraints.hash $(VIEWS_ABSTRACT)
	@echo "views: constraints of $*"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_MODE=$* VIEWS_SDC=constraints/$*.sdc \
	  VIEWS_LIBS_SS="$(strip $(call CLOCK_LIBS,SS))" VIEWS_LIBS_FF="$(strip $(call CLOCK_LIBS,FF))" \
	  VIEWS_SPEF_SS=$(VIEWS_DIR)/$(DESIGN)_SS.spef VIEWS_SPEF_FF=$(VIEWS_DIR)/$(DESIGN)_FF.spef \
	  $(VIEWS_RUN) flow/views_constraints.tcl > $(VIEWS_DIR)/constraints_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/constraints_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_pin_order.txt: flow/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

# The LEF and Liberty views are committed, and sign-off holds them equal to
# the built ones.
update_views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	mkdir -p views
	cp $^ views/

# ----------------------------------------------------------------------------
# Checks of the views: pin order and sides, Liberty against the layout
# ----------------------------------------------------------------------------

CHECK_VIEWS_DIR := build/check_views
VIEWS_TECH_LEF  := $(KIT)/lef/asap7_tech_1x_201209.lef
VIEWS_DRIVER     = $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
FINAL_DEF       := $(RESULTS)/6_final.def

.PHONY: check_views check_pins check_liberty check_views_bad check_pins_bad check_liberty_bad

check_views: check_pins check_liberty

check_views_bad: check_pins_bad check_liberty_bad

# Pins of the abstract and of the final layout, and the pin-order file, in
# the controller's order
check_pins: $(VIEWS_DIR)/$(DESIGN).lef $(RESULTS)/6_final.gds
	$(PYTHON) scripts/check_pins.py --lef $< --def $(FINAL_DEF) --pins flow/pin_order.txt

# Stream pins swapped and hold moved east in the abstract, stream bytes out
# of order in the pin-order file, and the floorplan check's bad DEF
check_pins_bad: $(VIEWS_DIR)/$(DESIGN).lef $(RESULTS)/6_final.gds
	rm -rf $(CHECK_VIEWS_DIR)/bad/pins
	mkdir -p $(CHECK_VIEWS_DIR)/bad/pins
	$(PYTHON) tests/cases/pins_swapped.py $< flow/pin_order.txt \
	  $(CHECK_VIEWS_DIR)/bad/pins/swapped.lef $(CHECK_VIEWS_DIR)/bad/pins/pin_order.txt
	! $(PYTHON) scripts/check_pins.py --lef $(CHECK_VIEWS_DIR)/bad/pins/swapped.lef --def $(FINAL_DEF) \
	  > $(CHECK_VIEWS_DIR)/bad/pins/lef.log
	grep -E "^MISS|PIN CHECK FAIL" $(CHECK_VIEWS_DIR)/bad/pins/lef.log
	! $(PYTHON) scripts/check_pins.py --lef $< --def $(FINAL_DEF) --pins $(CHECK_VIEWS_DIR)/bad/pins/pin_order.txt \
	  > $(CHECK_VIEWS_DIR)/bad/pins/order.log
	grep -E "^MISS|PIN CHECK FAIL" $(CHECK_VIEWS_DIR)/bad/pins/order.log
	! $(PYTHON) scripts/check_pins.py --lef $< --def tests/cases/floorplan_bad.def \
	  > $(CHECK_VIEWS_DIR)/bad/pins/def.log
	grep -E "^MISS|PIN CHECK FAIL" $(CHECK_VIEWS_DIR)/bad/pins/def.log

# The block's own port slack at one corner, on the final layout with the
# functional constraints
$(CHECK_VIEWS_DIR)/port_slack_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.spef scripts/port_slack.tcl constraints/func.sdc
	@echo "check_liberty: port slack of the final layout at $*"
	@mkdir -p $(@D)
	@SLACK_CORNER=$* SLACK_DATABASE=$(VIEWS_DATABASE) SLACK_LIBS="$(strip $(call CLOCK_LIBS,$*))" \
	  SLACK_SPEF=$< SLACK_SDC=constraints/func.sdc SLACK_TABLE=$@.new \
	  $(VIEWS_RUN) scripts/port_slack.tcl > $(CHECK_VIEWS_DIR)/port_slack_$*.log 2>&1 \
	  || (tail -20 $(CHECK_VIEWS_DIR)/port_slack_$*.log; exit 1)
	@mv $@.new $@

# One corner: $(1) corner, $(2) Liberty view, $(3) output folder
LIBERTY_RUN_CORNER = LIBERTY_CORNER=$(1) LIBERTY_VIEW=$(2) LIBERTY_DRIVER=$(call VIEWS_DRIVER,$(1)) \
                     LIBERTY_TECH_LEF=$(VIEWS_TECH_LEF) LIBERTY_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
                     LIBERTY_BLOCK=$(CHECK_VIEWS_DIR)/port_slack_$(1).txt LIBERTY_WORK=$(3) \
                     LIBERTY_REPORT=$(3)/liberty_$(1).txt \
                     $(VIEWS_RUN) scripts/check_liberty.tcl > $(3)/liberty_$(1).log 2>&1

# Arc values of the committed Liberty views at each corner, for the
# integration notes' datasheet
liberty_arcs:
	@$(foreach corner,$(VIEWS_CORNERS),echo "$(corner)" && \
	  $(PYTHON) scripts/liberty_arcs.py views/$(DESIGN)_$(corner).lib &&) true

check_liberty: $(VIEWS_LIBERTY) $(VIEWS_DIR)/$(DESIGN).lef \
               $(foreach corner,$(VIEWS_CORNERS),$(CHECK_VIEWS_DIR)/port_slack_$(corner).txt)
	@failed=0; \
	$(foreach corner,$(VIEWS_CORNERS),rm -f $(CHECK_VIEWS_DIR)/liberty_$(corner).txt; \
	  $(call LIBERTY_RUN_CORNER,$(corner),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib,$(CHECK_VIEWS_DIR)) || failed=1; \
	  cat $(CHECK_VIEWS_DIR)/liberty_$(corner).txt 2>/dev/null || tail -5 $(CHECK_VIEWS_DIR)/liberty_$(corner).log; \
	  grep -q "^LIBERTY CHECK PASS" $(CHECK_VIEWS_DIR)/liberty_$(corner).log || failed=1; echo;) \
	test $$failed -eq 0

# A fast view with the slow clock-to-output, as a session with both corners
# loaded writes it, must fail at the stream outputs
check_liberty_bad: $(VIEWS_LIBERTY) $(VIEWS_DIR)/$(DESIGN).lef $(CHECK_VIEWS_DIR)/port_slack_FF.txt
	rm -rf $(CHECK_VIEWS_DIR)/bad/liberty
	mkdir -p $(CHECK_VIEWS_DIR)/bad/liberty
	$(PYTHON) tests/cases/liberty_slow_outputs.py $(VIEWS_DIR)/$(DESIGN)_FF.lib $(VIEWS_DIR)/$(DESIGN)_SS.lib \
	  $(CHECK_VIEWS_DIR)/bad/liberty/$(DESIGN)_FF.lib
	@! $(call LIBERTY_RUN_CORNER,FF,$(CHECK_VIEWS_DIR)/bad/liberty/$(DESIGN)_FF.lib,$(CHECK_VIEWS_DIR)/bad/liberty)
	grep -E "^FAULT|LIBERTY CHECK FAIL" $(CHECK_VIEWS_DIR)/bad/liberty/liberty_FF.log
	grep -q "^FAULT stream_outputs hold" $(CHECK_VIEWS_DIR)/bad/liberty/liberty_FF.log

# ----------------------------------------------------------------------------
# Whole sign-off of the final layout, and the project's own checks on it
# ----------------------------------------------------------------------------

SIGNOFF_DIR     := build/signoff/$(DESIGN)
SIGNOFF_CORES   := 6
SIGNOFF_CHECKS  := scan_final xcheck_final reset_paths check_final clock_report slvt_final check_pins \
                   check_liberty checks_bad clock_report_bad check_views_bad

.PHONY: signoff signoff_run scan_final xcheck_final slvt_final

scan_final:
	$(MAKE) --no-print-directory scan_sim SCAN_DATABASE=$(RESULTS)/6_final.odb

xcheck_final:
	$(MAKE) --no-print-directory xcheck_netlist XCHECK_NETLIST=$(RESULTS)/6_final.v

slvt_final:
	$(MAKE) --no-print-directory slvt SLVT_LAYOUT=$(RESULTS)/6_final.def

# The layout and its views are built first, alone, so that the command and
# the checks take them as they stand. Every step runs even after one has
# failed, and the last line gives the verdict.
signoff: views
	@rm -rf build/signoff/steps
	@mkdir -p build/signoff/steps
	@$(MAKE) --no-print-directory ci_step CI_DIR=build/signoff STEP=signoff_run KEEP=$(RESULTS)/6_final.gds || true
	@for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory ci_step CI_DIR=build/signoff STEP=$$step KEEP=$(RESULTS)/6_final.gds || true; \
	done
	@$(call SIGNOFF_SUMMARY,$(DESIGN),build/signoff,signoff_run,$(SIGNOFF_CHECKS)) \
	  > build/signoff/summary.txt; \
	cat build/signoff/summary.txt; \
	grep -q "SIGNOFF PASS; own checks: \([0-9]*\) of \1 passed" build/signoff/summary.txt

# One line a configuration: $(1) name, $(2) step folder, $(3) sign-off step,
# $(4) own checks
SIGNOFF_SUMMARY = verdict=$$(grep -h -o -E "^SIGNOFF [A-Z]+" $(2)/$(3).log 2>/dev/null | tail -n 1); \
                  passed=$$(for step in $(4); do cat $(2)/steps/$$step; done | grep -c '^PASS'); \
                  echo "$(1): $${verdict:-SIGNOFF NOT RUN}; own checks: $$passed of $(words $(4)) passed"

signoff_run:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_DIR)

.PHONY: FORCE
FORCE:
