# Tool command lines

# Threads for every tool, pinned so that runs beside each other share the machine
THREADS := 4

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Synthesis: $(call synth_run,TOP,FILE_LIST,SDC,NETLIST,REPORT_DIR,LOG,BLOCK_LIBS)
synth_run = gatesyn --run-record $(basename $(6)).record.json \
	tools/synth.tcl $(1) $(2) $(3) $(4) $(5) "$(7)" > $(6) 2>&1

# Layout session: $(call pnr_run,SCRIPT,LOG)
pnr_run = laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Simulation, four-state, with the SRAM models' timing checks off: $(call sim_run,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
sim_run = poppy sim -nospecify --threads 2 --build-threads $(THREADS) --timescale 1ns/1ps \
	-f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1

# Netlist simulation with the cells' timing paths and checks off: $(call netsim_run,FILE_LIST,TOP,SEED,LOG,INCLUDE_DIR)
netsim_run = poppy sim -nospecify --threads 2 --build-threads $(THREADS) --timescale 1ns/1ps +incdir+$(5) \
	-f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# Equivalence: $(call equiv_run,JOB,LOG), run in the job's own folder
equiv_run = cd $(dir $(1)) && eqcheck --config $(notdir $(1)) > $(abspath $(2)) 2>&1
