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

# Equivalence reference, the RTL as one flat module without the named outputs
# $(call equiv_ref,TOP,LIBS,REMOVED_PORTS,REFERENCE,FILE_LIST,LOG)
equiv_ref = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--findings $(basename $(4)).findings -o $(4) -f $(5) > $(6) 2>&1

# Equivalence: $(call equiv_run,JOB,LOG), run in the job's own folder, which must be a real path.
# Status 0 alone is a proof, 1 is a difference and 2 no answer.
equiv_run = cd $(dir $(1)) && eqcheck --config $(notdir $(1)) 2>&1 | tee $(abspath $(2))
EQUIV_PASS := 0
EQUIV_DIFFERS := 1

# A run without an answer that still names one instance as the suspect has found a fault there
# $(call equiv_suspect,LOG,INSTANCE)
equiv_suspect = grep -q -F "suspect: $(2) (" $(1)

# Job file of the equivalence run, filled in per level
EQUIV_TEMPLATE := tools/equiv_job.yaml
