# ----------------------------------------------------------------------------
# Makefile  Lane build from RTL to placed layout
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN      := thebe_ird
FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build/flow
STAMPS      := $(BUILD)/stamps
SYNTH_DIR   := $(BUILD)/synth
RESULTS     := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS     := $(BUILD)/reports/asap7/$(DESIGN)/base
EARLY_DIR   := $(BUILD)/early
SIGNOFF     ?= signoff/$(DESIGN).toml

RTL         := rtl/thebe_pkg.sv $(filter-out rtl/thebe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOORPLAN_FILES := flow/config.mk flow/pin_order.txt flow/outline.tcl flow/pins.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_FILES     := flow/config.mk flow/scan_stitch.tcl flow/scan_enable.tcl flow/cells.tcl \
                   flow/placed_views.tcl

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
