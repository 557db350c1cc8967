# Tool commands

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = $(CURDIR)/tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, which the flow runs as its OpenROAD
PNR_TOOL = /usr/local/bin/laypnr
PNR_CMD = $(PNR_TOOL) -no_init -exit
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_TOOL)

# Simulation and equivalence
SIM_TOOL = poppy
SIM_HOOK = $(CURDIR)/tools/simulate.sh
EQUIV_TOOL = eqcheck
EQUIV_HOOK = $(CURDIR)/tools/eqcheck_job.sh
EQUIV_CMD = FLOW_HOME=$(FLOW_HOME) EQCHECK_THREADS=$(EQUIV_THREADS) EQCHECK_BUDGET_S=$(EQUIV_BUDGET_S) $(EQUIV_HOOK)
# The same against the RTL of another design description ($(1)), and optionally through a netlist of it ($(2))
EQUIV_DESIGN_CMD = EQCHECK_DESIGN=$(1) $(if $(2),EQCHECK_GOLDEN_NETLIST=$(2) )$(EQUIV_CMD)

# Version lines for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
