# ----------------------------------------------------------------------------
# config.mk  Layout settings of the lane, by flow stage
# ----------------------------------------------------------------------------

export DESIGN_NAME      = thebe_ird
export DESIGN_NICKNAME  = thebe_ird
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

MACRO_NAMES             = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# The platform sets this list after reading the design's settings, so it is
# overridden here. DFFHQx4 has no scan twin, and SDFH stays free for repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/thebe_ird.v
export SDC_FILE            = $(WORK_HOME)/synth/thebe_ird.sdc
export SYNCHRONIZER_LIST   = $(WORK_HOME)/synth/synchronizers.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export START_UTILIZATION   = 0.54
export CORE_ASPECT         = 2.0
export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export FOOTPRINT_TCL       = flow/pins.tcl
export PIN_ORDER_FILE      = flow/pin_order.txt
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl

export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO    = 3 3
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 3
export MACRO_CHANNEL       = 12
export POST_MACRO_PLACE_TCL = flow/channels.tcl

export PDN_TCL             = flow/pdn.tcl

# Synthesis buffers are rebuilt by the timing-driven placer, so they go at
# once rather than being sized in a floorplan step that sees no dont-use list.
export REMOVE_ABC_BUFFERS  = 1

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The reconstruction's transpose buffer and the rate table's read selects
# need more tracks than their cell area suggests. Cells are spread to
# 55% at most, and the placer makes room around cells where its routing
# estimate passes 90% of the tracks, since the clock tree and the repairs add
# their wires after it has looked. At 56% the first global route of the
# 800 ps lane ended with eight gcell edges over by one track each, at
# scattered places.
export PLACE_DENSITY       = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS         = 8
export PRE_RESIZE_TCL      = flow/scan_enable.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = flow/cells.tcl
export PRE_DETAIL_PLACE_TCL = flow/stall_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/placed_views.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = flow/rc.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair runs in the hook, once the constraints have been read again against
# the built tree. The flow clears SDC_FILE by then, so the path goes under a
# name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL         = flow/clock_pre.tcl
export POST_CTS_TCL        = flow/clock_post.tcl
export LANE_SDC_FILE       = $(SDC_FILE)

# The tree's skew bound and the repair after detailed routing are options
# of the layout tool, set in tools/.

# Hold margins in ps: every endpoint, and the macro inputs (uncertainty of
# 8 ps and 20 ps more).
export HOLD_SLACK_MARGIN   = 10
export MACRO_HOLD_UNCERTAINTY = 28

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl
