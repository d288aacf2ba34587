# ------------------------------------------------------------------------------
# sim_netlist.mk    Simulator commands of the netlist simulations
# ------------------------------------------------------------------------------

ifndef run_pnr
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

NETSIM_SIM     ?= poppy
NETSIM_TIMEOUT ?= 300

# Four states, registers start unknown, cells without their timing
NETSIM_FLAGS := -nospecify --threads $(THREADS) --build-threads $(THREADS)

# $(call netsim_run,file list,top,log,bank count,plusargs)
netsim_run = timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM) sim $(NETSIM_FLAGS) -f $(1) --top $(2) \
             --seed $(SEED) -GNUM_BANKS=$(4) $(5) > $(3) 2>&1
