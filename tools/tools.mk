# Tool names and command lines; the Makefile and flow/ use only these variables

# threads for each run; make -j2 at most, so two runs share the machine
NUM_CORES ?= 8

# synthesis: tools/synth.tcl reads the variables that make exports
SYNTH_TOOL := gatesyn
SYNTH       = $(SYNTH_TOOL) tools/synth.tcl

# placement and routing (OpenROAD's Tcl)
PNR_TOOL := laypnr
PNR       = $(PNR_TOOL) -threads $(NUM_CORES) -no_splash -exit

# pictures: the placer draws none, so OpenROAD reads the DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# GDS from the routed DEF and the kit's cell layouts
STREAM = klayout -zz -r

# simulation and equivalence, for the later stages
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# gate-level simulation without delays: {top} and {files} are filled in by the caller
SCAN_SIMULATION = $(SIMULATOR) sim -nospecify --threads 4 --build-threads 4 --top {top} -f {files}

TOOL_VERSION_COMMANDS = \
  "$(SYNTH_TOOL) --version" \
  "$(PNR_TOOL) --version" \
  "$(SIMULATOR) --version" \
  "$(EQUIVALENCE) --version" \
  "openroad -version"

# own checks: the reference model's tests, flat timing and the four-state runs
MODEL_SIM         = $(SIMULATOR) sim --threads 2 --build-threads 2 --seed 1
TIMER             = $(PNR_TOOL) -threads 2 -no_splash -exit
XPROP_SIM         = $(SIMULATOR) sim --threads 2 --build-threads 2 --top xprop_tb --seed 1
XPROP_NETLIST_SIM = $(XPROP_SIM) -nospecify

# the top-level testbench in four states: the run's plusargs and the files follow
FOUR_STATE_BENCH_SIM = $(SIMULATOR) sim --threads 2 --build-threads 2 --top dmp_tb --timescale 1ns/1ps --seed 1

# the write side's unit bench: the seed and the files follow
WRITE_SIDE_SIM    = $(SIMULATOR) sim --threads 1 --build-threads 2 --top pack_tb --timescale 1ps/1ps --seed

# the cfg_clk divider and phase bench: the seed and the files follow
CFG_PHASE_SIM     = $(SIMULATOR) sim --threads 1 --build-threads 1 --top cfg_phase_tb --seed

# equivalence: the netlist of a layout database, synthesis again for its inner
# stages, a reference from the RTL without the scan outputs, and the check;
# {names} are filled in by scripts/equivalence.py
EQUIVALENCE_THREADS := 4
EQUIVALENCE_REMOVED := scan_out
EQUIVALENCE_NETLIST = echo 'write_verilog {netlist}' | $(PNR_TOOL) -threads {threads} -no_splash -exit \
  -db {database} /dev/stdin
EQUIVALENCE_STAGES = env SYNTH_STAGES_DIR={stages} $(MAKE) --no-print-directory synth-$(1) \
  BUILD={work}/synthesis NUM_CORES={threads}
EQUIVALENCE_REFERENCE = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) --findings {findings} -o {reference} $(call rtl_files,$(1))
EQUIVALENCE_CHECK = $(EQUIVALENCE) --config job.yaml

# the equivalence job template of a level
EQUIVALENCE_JOB = tools/eqcheck/$(1).yaml
