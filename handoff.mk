# Hand-off views of both levels, collected from the last layout of each

.PHONY: handoff

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := dmp_port dmp_top

handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  out=$(HANDOFF)/$$level; mkdir -p $$out; \
	  for file in $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/views/$$level.lef \
	    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$$level/views/$$level\_$(corner).lib) \
	    constraints/$$level/func.sdc constraints/$$level/shift.sdc; do \
	    if [ ! -f $$file ]; then echo "handoff: $$file is missing"; exit 1; fi; \
	    cp $$file $$out/; \
	  done; \
	  spef=$$(ls $(BUILD)/$$level/final*.spef 2>/dev/null); \
	  if [ -z "$$spef" ]; then echo "handoff: no parasitics for $$level"; exit 1; fi; \
	  cp $$spef $$out/; \
	  echo "handoff: $$level in $$out"; \
	done
