# ----------------------------------------------------------------------------
# checks.mk  Simulator and router commands of the project checks
# ----------------------------------------------------------------------------

XCHECK_RUN      := tools/xcheck.sh
NETLIST_WRITE    = $(ROUTER_EXE) -exit -no_init -threads 4
CLOCK_REPORT_RUN = $(ROUTER_EXE) -exit -no_init -threads 4
