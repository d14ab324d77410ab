# ----------------------------------------------------------------------
# tools.mk   Tool commands used by the Makefile
# ----------------------------------------------------------------------

# Synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl

# Place and route (takes OpenROAD's command line and Tcl)
PNR          ?= laypnr
PNR_THREADS  ?= 8
PNR_FLAGS    ?= -no_init -no_splash -exit -threads $(PNR_THREADS)

# Simulation
SIM          ?= poppy

# Equivalence
EQUIV        ?= eqcheck

# Equivalence of a netlist to the RTL: 'RTL_FILES' TOP NETLIST STAGES OUT
# 'CLOCKS' ['HELD_INPUTS'] ['REMOVED_OUTPUTS']
EQUIV_NETLIST ?= sh $(CURDIR)/tools/equiv.sh

# Netlist simulation in four states: FILE_LIST TOP LOG THREADS
SIM_NETLIST  ?= sh $(CURDIR)/tools/sim_netlist.sh
