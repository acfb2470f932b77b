# Hand-off views of both levels, from the last layout of each

.PHONY: handoff sdc sdc-port sdc-top check-handoff-sdc view-paths

HANDOFF := $(BUILD)/handoff
SDC_MODES := func shift

# stand-alone SDC of each mode, resolved on the routed level: the registers' arrivals
# in a session for each of SS, TT and FF side by side, then the choice of pins
resolve_env = env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/$(1) \
  SDC_FILE=$(call sdc_file,$(1)) SDC_DIR=$(SDC_DIR) RESOLVE_CORNER=$(2) \
  LIB_FILES="$(call cell_libs,$(LAYOUT_VT),$(if $(filter choose,$(2)),SS,$(2))) $(3)" \
  ADDITIONAL_LIBS="$(4)" ADDITIONAL_LEFS="$(5)"

# $(1) level, $(2) its port view at each corner (CORNER stands for the corner), $(3) SRAM
# view, $(4) LEFs
define resolve_level
@mkdir -p $(BUILD)/$(1)/sdc
@echo "sdc: resolving $(1), logs in $(BUILD)/$(1)/sdc/resolve_*.log"
@rm -f $(BUILD)/$(1)/sdc/arrivals_*.txt
@failed=0; pids=; \
for corner in SS TT FF; do \
  $(call resolve_env,$(1),$${corner},$(subst CORNER,$${corner},$(2)),$(3),$(4)) \
    $(PNR) scripts/resolve_sdc.tcl > $(BUILD)/$(1)/sdc/resolve_$${corner}.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || failed=1; done; \
for corner in SS TT FF; do \
  grep -a '^resolve_sdc:' $(BUILD)/$(1)/sdc/resolve_$${corner}.log \
    || { tail -20 $(BUILD)/$(1)/sdc/resolve_$${corner}.log; failed=1; }; \
done; \
[ $$failed -eq 0 ] || { rm -f $(foreach mode,$(SDC_MODES),$(BUILD)/$(1)/sdc/$(mode).sdc); exit 1; }
@$(call resolve_env,$(1),choose,$(subst CORNER,SS,$(2)),$(3),$(4)) \
  $(PNR) scripts/resolve_sdc.tcl > $(BUILD)/$(1)/sdc/resolve.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/sdc/resolve.log; rm -f $(foreach mode,$(SDC_MODES),$(BUILD)/$(1)/sdc/$(mode).sdc); exit 1; }
@grep -a '^resolve_sdc:' $(BUILD)/$(1)/sdc/resolve.log
endef

PORT_SDC := $(foreach mode,$(SDC_MODES),$(PORT)/sdc/$(mode).sdc)
TOP_SDC := $(foreach mode,$(SDC_MODES),$(TOP)/sdc/$(mode).sdc)
RESOLVE_INPUTS = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
  $(foreach mode,$(SDC_MODES),constraints/$(1)/$(mode).sdc) scripts/resolve_sdc.tcl flow/lib/platform.tcl

sdc: sdc-port sdc-top

sdc-port: $(PORT_SDC)

sdc-top: $(TOP_SDC)

$(PORT_SDC) &: $(call RESOLVE_INPUTS,dmp_port)
	$(call resolve_level,dmp_port,,,)

$(TOP_SDC) &: $(call RESOLVE_INPUTS,dmp_top) $(PORT_VIEWS)
	$(call resolve_level,dmp_top,$(PORT)/views/dmp_port_CORNER.lib,$(SRAM_LIB),$(SRAM_LEF) $(PORT)/views/dmp_port.lef)

# The stand-alone SDCs are read and timed by OpenSTA, as a chip team would, with the
# helper's folder barred. HANDOFF_SDC_ARGS=--wrong-pin checks a copy of the top's
# functional SDC with one wrong pin name, which must fail.
STANDALONE_TIMER = sta -no_init -no_splash -threads 2 -exit
HANDOFF_SDC_ARGS ?=

check-handoff-sdc: sdc
	SDC_DIR=$(SDC_DIR) python3 scripts/check_handoff_sdc.py --run "$(STANDALONE_TIMER)" --build $(BUILD) \
	  $(HANDOFF_SDC_ARGS)

# a few port paths of the routed top through its Liberty view, against flat timing of
# both netlists at SS and FF (build/view_paths)
VIEW_PATHS = env FLOW_HOME=$(FLOW_HOME) FLAT_BUILD=$(BUILD) $(TIMER) scripts/view_paths.tcl

view-paths:
	@mkdir -p $(BUILD)/view_paths
	@for timing in view flat; do for corner in SS FF; do \
	  log=$(BUILD)/view_paths/$${timing}_$${corner}.log; \
	  VIEW_PATHS_TIMING=$$timing VIEW_PATHS_CORNER=$$corner $(VIEW_PATHS) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@VIEW_PATHS_TIMING=compare $(VIEW_PATHS)

# GDS, LEF, Liberty at each corner, netlist, SPEF and the stand-alone SDCs of both
# levels, with a manifest. The layout's views are taken as the flow left them, and a
# missing one, or one that another database wrote, stops the hand-off.
handoff: sdc
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --corners $(VIEW_CORNERS) --modes $(SDC_MODES)
