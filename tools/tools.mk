# ----------------------------------------------------------------------------
# tools.mk  Commands and options of the synthesis and layout tools
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_RUN        = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

ROUTER_EXE      := /usr/local/bin/laypnr
ROUTER_THREADS  := 6

# The tree builder's skew bound and the routed repair are laypnr's own, so
# they reach the flow from here. The bound keeps the stream registers near
# the mean clock arrival, from which the port budgets count.
export CTS_ARGS              := -repair_clock_nets -max_skew 40
export POST_DETAIL_ROUTE_TCL := tools/route_repair.tcl

# Hold buffers that the extracted wires made unnecessary come out after
# detailed routing when their paths keep this hold margin in ps without them
# (flow/hold_recovery.tcl); the routed repair then mends what falls short.
export HOLD_RECOVERY_MARGIN  := 10

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL        := poppy
SIM_RUN          = $(SIM_TOOL) sim
EQUIV_TOOL      := eqcheck
EQUIV_RUN        = $(EQUIV_TOOL) --config
EQUIV_CHECK     := tools/equiv.sh
