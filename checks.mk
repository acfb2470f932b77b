# Checks of the project's own and the continuous-integration sequence

.PHONY: ci ci-flow check-routed check-shift-capture model-test unit-test check-cells check-cfg-phase check-cdc check-underrun check-write-side check-four-state-bench check-xprop check-xprop-netlist check-flat-timing \
  signoff-lock signoff-function signoff-early signoff release signoff-run-port signoff-run-top sram-power-view check-drop-sum ir-split

SIGNOFF := signoff

# the SRAM view that sign-off's power analysis reads, without the kit's internal power
SRAM_POWER_VIEW := $(BUILD)/views/fakeregfile_64x64_nopower.lib

$(SRAM_POWER_VIEW): scripts/sram_power_view.py
	python3 scripts/sram_power_view.py $@ --kit-view $(SRAM_LIB)

sram-power-view: $(SRAM_POWER_VIEW)

# reference model: block lock from all 257 offsets, ECC and transcoding self-test
model-test:
	$(MODEL_SIM) -f tests/lock_sweep/files.f --top lock_sweep_tb
	$(MODEL_SIM) -f tests/model/files.f --top model_tb

# sign-off's own checks that need only the sources
signoff-lock:
	$(SIGNOFF) lock

# with coverage and mutants, since the bench passes; four cores each, because the
# flow runs beside them
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

signoff-function: $(SRAM_POWER_VIEW)
	$(SIGNOFF) run signoff/dmp_port.toml -j 4 --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_dmp_port
	$(SIGNOFF) run signoff/dmp_top.toml -j 4 --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_dmp_top

# constraints and taps on each placed level
signoff-early: place $(SRAM_POWER_VIEW)
	@status=0; \
	$(SIGNOFF) run signoff/dmp_port.toml -j $(NUM_CORES) --early $(PORT)/placed.def --out $(BUILD)/signoff/early_dmp_port || status=1; \
	$(SIGNOFF) run signoff/dmp_top.toml -j $(NUM_CORES) --early $(TOP)/placed.def --out $(BUILD)/signoff/early_dmp_top || status=1; \
	exit $$status

# cell mix, hold buffers and utilization of each level's last layout
layout_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/placed.def)

check-cells:
	@status=0; \
	python3 scripts/check_cells.py dmp_port $(call layout_def,dmp_port) --floorplan $(PORT)/floorplan.def || status=1; \
	python3 scripts/check_cells.py dmp_top $(call layout_def,dmp_top) --lef $(PORT)/views/dmp_port.lef || status=1; \
	exit $$status

# flat timing and clock latency and skew, both modes at SS, TT and FF
# proof of the shift mode's false path from the payload inputs (see the shift SDCs)
# on both levels' final netlists, and the same walk seen failing on bad inputs: the
# partition with one payload flop's scan enable taken off scan_en, and the top
# without the cover of the partitions' own walk
SHIFT_CAPTURE = env PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES= ADDITIONAL_LIBS= SCAN_ENABLE=scan_en
SHIFT_CAPTURE_PORT = $(SHIFT_CAPTURE) ADDITIONAL_LEFS= RESULTS_DIR=$(PORT) CAPTURE_FROM="pld_data* pld_bytes*"
SHIFT_CAPTURE_TOP = $(SHIFT_CAPTURE) ADDITIONAL_LEFS="$(SRAM_LEF) $(PORT)/views/dmp_port.lef" \
  RESULTS_DIR=$(TOP) CAPTURE_FROM="pld*"
check-shift-capture:
	$(SHIFT_CAPTURE_PORT) $(TIMER) scripts/shift_capture.tcl
	$(SHIFT_CAPTURE_TOP) CAPTURE_BLOCK_PINS="pld_*" $(TIMER) scripts/shift_capture.tcl
	@for case in port top; do \
	  if [ $$case = port ]; then out=$$($(SHIFT_CAPTURE_PORT) CAPTURE_MUTANT=1 $(TIMER) scripts/shift_capture.tcl 2>&1); \
	  else out=$$($(SHIFT_CAPTURE_TOP) $(TIMER) scripts/shift_capture.tcl 2>&1); fi; status=$$?; \
	  echo "$$out" | grep "shift capture:" | head -4; \
	  if [ $$status -eq 0 ] || ! echo "$$out" | grep -q "shift capture: FAIL"; then \
	    echo "check-shift-capture: the bad input ($$case) was not caught"; exit 1; fi; \
	done
	@echo "check-shift-capture: both levels pass, and both bad inputs fail"

# The top's stand-alone SDC names the same reference registers for the port
# budgets as the top's sign-off, which sees the partitions through their views.
check-flat-timing: sdc-top
	python3 scripts/check_flat_timing.py --run "$(TIMER)" --build $(BUILD) --sdc-dir $(TOP)/sdc

# the top's drop fed at its bumps and along whole layers, with the instance power of
# its last whole sign-off run (scripts/ir_split.tcl; results in build/ir_split)
IR_SOLVER ?= openroad -no_init -no_splash -threads 2 -exit
IR_FEEDS := bumps bumped_M9 M9 M8 M7
ir-split:
	@for feed in $(IR_FEEDS); do \
	  env IR_FEED=$$feed $(IR_SOLVER) scripts/ir_split.tcl > $(BUILD)/ir_split_$$feed.log 2>&1 || exit 1; \
	  grep -H 'Percentage drop' $(BUILD)/ir_split_$$feed.log; \
	done

# static drop of both levels' whole sign-off runs in mV, each against its share of
# the 18.9 mV at 0.63 V and added per rail
check-drop-sum:
	python3 scripts/check_drop_sum.py --top $(BUILD)/signoff/dmp_top/report.json \
	  --partition $(BUILD)/signoff/dmp_port/report.json

# whole sign-off runs, recorded in runs/signoff.csv; the top's reads the partition's
# (SIGNOFF_FLAGS=--release applies the release bars, which compare the figures
# with the record instead of writing it)
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?= --record
signoff-run-port: $(SRAM_POWER_VIEW)
	$(SIGNOFF) run signoff/dmp_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-run-top: $(SRAM_POWER_VIEW)
	$(SIGNOFF) run signoff/dmp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# both levels from the sources to GDS, both sign-off runs, then every own check that
# CI runs and the drop sum, with one line per level and per check at the end
signoff:
	python3 scripts/signoff_all.py --log-dir $(BUILD)/signoff_all

# the same with the release bars in both sign-off runs, where a KNOWN check fails too
release:
	python3 scripts/signoff_all.py --log-dir $(BUILD)/release --release

# four-state reset check of the control outputs, with every clock running and with
# tx_clk_3 stopped (XPROP_ARGS=+skip_reset shows it failing)
XPROP_RTL = $(call rtl_files,dmp_top) tests/unit/kit_cell_models.sv tb/macros/fakeregfile_64x64.sv \
  tests/xprop/xprop_tb.sv

# rate-buffer crossings with synchronizer bits that resolve a cycle late, and the
# faults that the crossing checks catch
check-cdc:
	tests/cdc/check.sh

# Local Fault and underrun events only where the read side had no word to read,
# with the starts that showed a port's restart missing words
check-underrun:
	UNDERRUN_THREADS=4 tests/underrun/run.sh

# unit bench of the write side at ten seeds, with an error block behind every overflow drop
# and one ev_overflow for each overflow episode
WRITE_SIDE_FILES = rtl/dmp_pkg.sv rtl/dmp_block_kind.sv rtl/dmp_icg.sv rtl/dmp_wr_pack.sv rtl/dmp_ecc_enc.sv \
  rtl/dmp_ecc_check.sv tests/unit/kit_cell_models.sv tests/unit/port_bench_pkg.sv tests/unit/pack_tb.sv
WRITE_SIDE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

check-write-side:
	WRITE_SIDE_SIM="$(WRITE_SIDE_SIM)" python3 scripts/write_side.py --log-dir $(BUILD)/write_side \
	  --seeds "$(WRITE_SIDE_SEEDS)" $(WRITE_SIDE_FILES)

# every run of the top-level testbench with registers starting at X
FOUR_STATE_BENCH_FILES = $(call rtl_files,dmp_top) tests/unit/kit_cell_models.sv tb/macros/fakeregfile_64x64.sv \
  tb/dmp_model_pkg.sv tb/dmp_tb.sv

check-four-state-bench:
	FOUR_STATE_BENCH_SIM="$(FOUR_STATE_BENCH_SIM)" python3 scripts/four_state_bench.py \
	  --log-dir $(BUILD)/four_state_bench $(FOUR_STATE_BENCH_FILES)

# cfg_clk divider and cfg_phase across rst_n offsets, with the faults that each
# check catches
check-cfg-phase:
	CFG_PHASE_SIM="$(CFG_PHASE_SIM)" tests/cfg_phase/run.sh

.PHONY: check-cfg-phase-budget check-sram-port-budgets

# cfg_phase's delay, the chip's route and a core_clk register's setup within one core_clk period
check-cfg-phase-budget:
	python3 scripts/check_cfg_phase_budget.py --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# the partition's SRAM-port delays against those of the designed SRAM clock lead
check-sram-port-budgets:
	python3 scripts/check_sram_port_budgets.py --liberty $(SRAM_LIB)

check-xprop:
	$(XPROP_SIM) $(XPROP_RTL) $(XPROP_ARGS)
	$(XPROP_SIM) $(XPROP_RTL) +stop_tx_clk=3 $(XPROP_ARGS)

# The same on the netlists. The kit models only its RVT cells and the threshold
# flavours share their function, so a run-time copy of each netlist names RVT cells.
XPROP_NETLIST ?= synth
KIT_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
XPROP_GATES = rtl/dmp_pkg.sv $(BUILD)/xprop/dmp_top.v $(BUILD)/xprop/dmp_port.v $(KIT_CELL_MODELS) \
  tb/macros/fakeregfile_64x64.sv tests/xprop/xprop_tb.sv

check-xprop-netlist:
	@mkdir -p $(BUILD)/xprop
	@for level in dmp_top dmp_port; do \
	  sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(BUILD)/$$level/$(XPROP_NETLIST).v > $(BUILD)/xprop/$$level.v || exit 1; \
	done
	$(XPROP_NETLIST_SIM) $(XPROP_GATES) $(XPROP_ARGS)
	$(XPROP_NETLIST_SIM) $(XPROP_GATES) +stop_tx_clk=3 $(XPROP_ARGS)

# the flow of both levels to GDS, with the top's supply bumps and pictures
ci-flow: gds-port views-port final-picture-port picture-top gds-top views-top power-top final-picture-top

# each routed level: no negative slack, and no router violation on the routed
# database nor on the final one after the ECO and the fill
ROUTED_LEVELS := dmp_port dmp_top

check-routed:
	python3 scripts/check_routed.py $(ROUTED_LEVELS) --build $(BUILD)

# the whole sequence, each step logged under build/ci, with a closing count
ci:
	python3 scripts/ci.py --log-dir $(BUILD)/ci

# equivalence of the netlist of the furthest stage that each level finished;
# EQUIVALENCE_ARGS=--change-gate checks a copy with one gate changed, which must fail.
# A stage removes its stamp when it starts, so a stage that failed is passed over.
NETLIST_STAGES := finish:final.v route:routed.odb cts:cts.odb place:placed.odb synth:synth.v
stage_output = $(if $(wildcard $(BUILD)/$(1)/$(firstword $(subst :, ,$(2))).sha256), \
  $(wildcard $(BUILD)/$(1)/$(lastword $(subst :, ,$(2)))))
last_netlist = $(or $(firstword $(foreach stage,$(NETLIST_STAGES),$(call stage_output,$(1),$(stage)))), \
  $(BUILD)/$(1)/synth.v)
EQUIVALENCE_ARGS ?=

# equivalence_run LEVEL SHORT LIBRARIES BLACKBOXES
equivalence_run = python3 scripts/equivalence.py $(1) $(call last_netlist,$(1)) --work $(BUILD)/equivalence/$(1) \
  --job $(call EQUIVALENCE_JOB,$(1)) --libraries "$(3)" --threads $(EQUIVALENCE_THREADS) \
  $(addprefix --remove-output ,$(EQUIVALENCE_REMOVED)) \
  --write-netlist-command "$(EQUIVALENCE_NETLIST)" \
  --stages-command '$(call EQUIVALENCE_STAGES,$(2))' \
  --reference-command '$(call EQUIVALENCE_REFERENCE,$(1),$(3),$(4))' \
  --check-command '$(EQUIVALENCE_CHECK)' $(EQUIVALENCE_ARGS)

.PHONY: equivalence equivalence-port equivalence-top

equivalence: equivalence-port equivalence-top

equivalence-port:
	$(call equivalence_run,dmp_port,port,$(LAYOUT_LIBS),)

equivalence-top:
	$(call equivalence_run,dmp_top,top,$(LAYOUT_LIBS) $(SRAM_LIB),dmp_port)
