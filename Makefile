# Pollux-DMP implementation flow

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
STAGE := python3 scripts/flow_stage.py

# libraries of the given thresholds at one corner: SS for synthesis and layout,
# TT and FF for the timing views only
cell_libs = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
# LVT and RVT for logic, SLVT for clock buffers
SYNTH_VT ?= LVT RVT
SYNTH_LIBS := $(call cell_libs,$(SYNTH_VT),SS)
LAYOUT_VT := LVT RVT SLVT
LAYOUT_LIBS := $(call cell_libs,$(LAYOUT_VT),SS)
VIEW_CORNERS := SS TT FF
SRAM_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# DFFHQx4 has no scan twin, scan flops come only from the scan swap, the RTL
# holds no latches or falling-edge flops, and the weakest cells are left out to
# ease routing
SYNTH_DONT_USE := DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

SDC_DIR := /opt/signoff
sdc_file = constraints/$(1)/func.sdc
# RTL_dmp_port or RTL_dmp_top on the command line replaces a level's file list
rtl_files = $(or $(RTL_$(1)),$(shell python3 scripts/flow_rtl.py $(1)))

# shared steps that every layout stage reads
FLOW_LIB := flow/lib/platform.tcl flow/lib/constraints.tcl
FLOORPLAN_LIB := $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/pins.tcl flow/lib/rate_buffer.tcl
SCAN_LIB := $(FLOW_LIB) flow/lib/scan.tcl flow/lib/scan_swap.tcl
PLACE_LIB := $(FLOW_LIB) flow/lib/place.tcl flow/lib/scan_ties.tcl flow/lib/report.tcl

PORT := $(BUILD)/dmp_port
TOP := $(BUILD)/dmp_top
PORT_VIEWS := $(PORT)/views/dmp_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT)/views/dmp_port_$(corner).lib)
TOP_VIEWS := $(TOP)/views/dmp_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/dmp_top_$(corner).lib)

.PHONY: flow place picture check-floorplan clean versions \
  synth-port floorplan-port scan-port place-port picture-port \
  cts-port route-port final-port gds-port views-port final-picture-port scan-test-port \
  synth-top floorplan-top scan-top place-top picture-top \
  cts-top route-top eco-top final-top views-top gds-top power-top final-picture-top

flow: place picture

place: place-port place-top

picture: picture-port picture-top

# stage LEVEL NAME INPUTS OUTPUTS COMMAND
stage = $(STAGE) --name $(1)/$(2) --stamp $(BUILD)/$(1)/$(2).sha256 --log $(BUILD)/$(1)/logs/$(2).log \
  --inputs $(3) --outputs $(4) -- $(5)

# environment of the layout stages of one level
layout_env = env DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/$(1) \
  REPORTS_DIR=$(BUILD)/$(1)/reports SYNTH_NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(call sdc_file,$(1)) \
  LIB_FILES="$(LAYOUT_LIBS)" ADDITIONAL_LIBS="$(2)" ADDITIONAL_LEFS="$(3)"

# environment of the timing view of one level at one corner
view_env = env DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/$(1) \
  SDC_FILE=$(call sdc_file,$(1)) VIEW_CORNER=$(2) LIB_FILES="$(call cell_libs,$(LAYOUT_VT),$(2))" \
  ADDITIONAL_LIBS="$(3)" ADDITIONAL_LEFS="$(4)"

synth_env = env DESIGN_NAME=$(1) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(call rtl_files,$(1))" \
  SDC_FILE=$(call sdc_file,$(1)) SDC_DIR=$(SDC_DIR) LIB_FILES="$(SYNTH_LIBS)" ADDITIONAL_LIBS="$(2)" \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(3)" SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
  REPORTS_DIR=$(BUILD)/$(1)/reports

picture_env = env PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(2)" PICTURE_DEF=$(BUILD)/$(1)/placed.def \
  PICTURE_FILE=$(BUILD)/$(1)/placed.png PICTURE_WIDTH=$(3)

# partition
synth-port:
	@mkdir -p $(PORT)/reports
	@$(call stage,dmp_port,synth, \
	  $(call rtl_files,dmp_port) tools/synth.tcl $(call sdc_file,dmp_port), \
	  $(PORT)/synth.v, \
	  $(call synth_env,dmp_port,,) $(SYNTH))

floorplan-port: synth-port
	@$(call stage,dmp_port,floorplan, \
	  $(PORT)/synth.v $(call sdc_file,dmp_port) $(FLOORPLAN_LIB) flow/dmp_port/setup.tcl flow/dmp_port/floorplan.tcl, \
	  $(PORT)/floorplan.odb $(PORT)/floorplan.def, \
	  $(call layout_env,dmp_port,,) $(PNR) flow/lib/floorplan.tcl)

scan-port: floorplan-port
	@$(call stage,dmp_port,scan, \
	  $(PORT)/floorplan.odb $(call sdc_file,dmp_port) $(SCAN_LIB) flow/dmp_port/setup.tcl, \
	  $(PORT)/scan.odb, \
	  $(call layout_env,dmp_port,,) $(PNR) flow/lib/scan.tcl)

place-port: scan-port
	@$(call stage,dmp_port,place, \
	  $(PORT)/scan.odb $(call sdc_file,dmp_port) $(PLACE_LIB) flow/lib/scan_stitch.tcl flow/dmp_port/setup.tcl \
	  flow/dmp_port/place.tcl, \
	  $(PORT)/placed.odb $(PORT)/placed.def $(PORT)/views/placed/dmp_port.lef, \
	  $(call layout_env,dmp_port,,) $(PNR) flow/lib/place.tcl)
	@$(foreach corner,$(VIEW_CORNERS),$(call stage,dmp_port,views_$(corner), \
	  $(PORT)/placed.odb $(call sdc_file,dmp_port) $(FLOW_LIB) flow/lib/views.tcl, \
	  $(PORT)/views/placed/dmp_port_$(corner).lib, \
	  $(call view_env,dmp_port,$(corner),,) $(PNR) flow/lib/views.tcl) &&) true

picture-port: place-port
	@$(call stage,dmp_port,picture, \
	  $(PORT)/placed.def flow/lib/picture.tcl, \
	  $(PORT)/placed.png, \
	  $(call picture_env,dmp_port,,1600) $(VIEWER) flow/lib/picture.tcl)

# partition after placement: clock tree, routing, fill and extraction, GDS and views
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLOSING_LIB := $(FLOW_LIB) flow/lib/scenes.tcl flow/lib/stage_report.tcl
PORT_CLOSING := $(call sdc_file,dmp_port) constraints/dmp_port/shift.sdc $(CLOSING_LIB) \
  flow/dmp_port/setup.tcl flow/dmp_port/eco.tcl

# environment of the stages after the clock tree, which time the fast corner too
closing_env = $(call layout_env,$(1),$(2),$(3)) FAST_LIB_FILES="$(call cell_libs,$(LAYOUT_VT),FF)"

cts-port: place-port
	@$(call stage,dmp_port,cts, \
	  $(PORT)/placed.odb $(PORT_CLOSING) flow/lib/cts.tcl flow/dmp_port/clock.tcl, \
	  $(PORT)/cts.odb, \
	  $(call closing_env,dmp_port,,) $(PNR) flow/lib/cts.tcl)

route-port: cts-port
	@$(call stage,dmp_port,route, \
	  $(PORT)/cts.odb $(PORT_CLOSING) flow/lib/route.tcl flow/dmp_port/route.tcl, \
	  $(PORT)/routed.odb, \
	  $(call closing_env,dmp_port,,) $(PNR) flow/lib/route.tcl)

# The placement stage writes its views under views/placed, and this stage and
# views-port the routed ones under views, which the top reads.
final-port: route-port
	@$(call stage,dmp_port,finish, \
	  $(PORT)/routed.odb $(PORT_CLOSING) flow/lib/finish.tcl, \
	  $(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef $(PORT)/views/dmp_port.lef, \
	  $(call closing_env,dmp_port,,) $(PNR) flow/lib/finish.tcl)

gds-port: final-port
	@$(call stage,dmp_port,gds, \
	  $(PORT)/final.def flow/lib/stream.py, \
	  $(PORT)/final.gds, \
	  $(STREAM) flow/lib/stream.py -rd def_file=$(PORT)/final.def -rd lefs="$(CELL_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd tech=$(KLAYOUT_TECH) -rd out=$(PORT)/final.gds)

views-port: final-port
	@$(foreach corner,$(VIEW_CORNERS),$(call stage,dmp_port,final_views_$(corner), \
	  $(PORT)/final.odb $(PORT)/final.spef $(call sdc_file,dmp_port) $(FLOW_LIB) flow/lib/final_views.tcl, \
	  $(PORT)/views/dmp_port_$(corner).lib, \
	  $(call view_env,dmp_port,$(corner),,) $(PNR) flow/lib/final_views.tcl) &&) true

final-picture-port: final-port
	@$(call stage,dmp_port,final_picture, \
	  $(PORT)/final.def flow/lib/picture.tcl, \
	  $(PORT)/final.png, \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="" PICTURE_DEF=$(PORT)/final.def \
	  PICTURE_FILE=$(PORT)/final.png PICTURE_WIDTH=1600 $(VIEWER) flow/lib/picture.tcl)

# scan shift through every chain of the routed netlist; SCAN_TEST_ARGS=--break-chain=N
# simulates a copy with one chain broken, which must fail
SCAN_TEST_ARGS ?=
scan-test-port: final-port
	python3 tests/scan/scan_shift.py --netlist $(PORT)/final.v --chains $(PORT)/reports/scan_chains.rpt \
	  --liberty "$(LAYOUT_LIBS)" --work $(PORT)/scan_test --simulator '$(SCAN_SIMULATION)' $(SCAN_TEST_ARGS)

# scan shift at the top, through chain k of every partition and then the top's
# own flops, with scan_clk on the test clock muxes and the SRAMs as models
.PHONY: scan-test-top
scan-test-top: final-top final-port
	python3 tests/scan/scan_shift.py --top dmp_top --netlist $(TOP)/final.v --chains $(TOP)/reports/scan_chains.rpt \
	  --block-netlist $(PORT)/final.v --block-chains $(PORT)/reports/scan_chains.rpt --clocks scan_clk \
	  --macros tb/macros/fakeregfile_64x64.sv --liberty "$(LAYOUT_LIBS)" --work $(TOP)/scan_test \
	  --simulator '$(SCAN_SIMULATION)' $(SCAN_TEST_ARGS)

# top, with the partition as a hardened block and the SRAMs as macros
synth-top:
	@mkdir -p $(TOP)/reports
	@$(call stage,dmp_top,synth, \
	  $(call rtl_files,dmp_top) tools/synth.tcl $(call sdc_file,dmp_top), \
	  $(TOP)/synth.v, \
	  $(call synth_env,dmp_top,$(SRAM_LIB),dmp_port) $(SYNTH))

floorplan-top: synth-top views-port
	@$(call stage,dmp_top,floorplan, \
	  $(TOP)/synth.v $(call sdc_file,dmp_top) $(PORT_VIEWS) $(FLOORPLAN_LIB) flow/dmp_top/setup.tcl flow/dmp_top/floorplan.tcl, \
	  $(TOP)/floorplan.odb $(TOP)/floorplan.def, \
	  $(call layout_env,dmp_top,$(SRAM_LIB) $(PORT)/views/dmp_port_SS.lib,$(SRAM_LEF) $(PORT)/views/dmp_port.lef) \
	  $(PNR) flow/lib/floorplan.tcl)

scan-top: floorplan-top
	@$(call stage,dmp_top,scan, \
	  $(TOP)/floorplan.odb $(call sdc_file,dmp_top) $(PORT_VIEWS) $(SCAN_LIB) flow/dmp_top/setup.tcl, \
	  $(TOP)/scan.odb, \
	  $(call layout_env,dmp_top,$(SRAM_LIB) $(PORT)/views/dmp_port_SS.lib,$(SRAM_LEF) $(PORT)/views/dmp_port.lef) \
	  $(PNR) flow/lib/scan.tcl)

place-top: scan-top
	@$(call stage,dmp_top,place, \
	  $(TOP)/scan.odb $(call sdc_file,dmp_top) $(PORT_VIEWS) $(PLACE_LIB) flow/dmp_top/setup.tcl flow/dmp_top/place.tcl \
	  flow/dmp_top/regions.tcl flow/dmp_top/scan_stitch.tcl, \
	  $(TOP)/placed.odb $(TOP)/placed.def $(TOP)/views/placed/dmp_top.lef, \
	  $(call layout_env,dmp_top,$(SRAM_LIB) $(PORT)/views/dmp_port_SS.lib,$(SRAM_LEF) $(PORT)/views/dmp_port.lef) \
	  $(PNR) flow/lib/place.tcl)
	@$(foreach corner,$(VIEW_CORNERS),$(call stage,dmp_top,views_$(corner), \
	  $(TOP)/placed.odb $(call sdc_file,dmp_top) $(PORT_VIEWS) $(FLOW_LIB) flow/lib/views.tcl, \
	  $(TOP)/views/placed/dmp_top_$(corner).lib, \
	  $(call view_env,dmp_top,$(corner),$(SRAM_LIB) $(PORT)/views/dmp_port_$(corner).lib,$(SRAM_LEF) $(PORT)/views/dmp_port.lef) \
	  $(PNR) flow/lib/views.tcl) &&) true

picture-top: place-top
	@$(call stage,dmp_top,picture, \
	  $(TOP)/placed.def $(PORT)/views/dmp_port.lef flow/lib/picture.tcl, \
	  $(TOP)/placed.png, \
	  $(call picture_env,dmp_top,$(SRAM_LEF) $(PORT)/views/dmp_port.lef,3000) $(VIEWER) flow/lib/picture.tcl)

# top after placement: clock trees, routing, fill and extraction, GDS with the
# partition merged, picture
# The partition's timing view of each corner goes with that corner's cells, so
# that the fast scenes time the partition by its fast view.
TOP_CLOSING := $(call sdc_file,dmp_top) constraints/dmp_top/shift.sdc $(PORT_VIEWS) $(CLOSING_LIB) \
  flow/dmp_top/setup.tcl flow/dmp_top/eco.tcl
top_closing_env = env DESIGN_NAME=dmp_top PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP) \
  REPORTS_DIR=$(TOP)/reports SDC_FILE=$(call sdc_file,dmp_top) \
  LIB_FILES="$(LAYOUT_LIBS) $(PORT)/views/dmp_port_SS.lib" \
  FAST_LIB_FILES="$(call cell_libs,$(LAYOUT_VT),FF) $(PORT)/views/dmp_port_FF.lib" \
  ADDITIONAL_LIBS="$(SRAM_LIB)" ADDITIONAL_LEFS="$(SRAM_LEF) $(PORT)/views/dmp_port.lef"

cts-top: place-top
	@$(call stage,dmp_top,cts, \
	  $(TOP)/placed.odb $(TOP_CLOSING) flow/lib/cts.tcl flow/dmp_top/clock.tcl flow/lib/clock_trunk.tcl \
	  flow/lib/sram_clock.tcl flow/lib/rate_buffer.tcl flow/lib/case_slew.tcl, \
	  $(TOP)/cts.odb, \
	  $(top_closing_env) $(PNR) flow/lib/cts.tcl)

route-top: cts-top
	@$(call stage,dmp_top,route, \
	  $(TOP)/cts.odb $(TOP_CLOSING) flow/lib/route.tcl flow/dmp_top/route.tcl flow/lib/case_slew.tcl, \
	  $(TOP)/routed.odb, \
	  $(top_closing_env) $(PNR) flow/lib/route.tcl)

# the last setup misses on the routed database: threshold swaps, and at the top
# the partitions' clock pins and the payload inputs' delay cells
eco-top: route-top
	@$(call stage,dmp_top,eco, \
	  $(TOP)/routed.odb $(TOP_CLOSING) flow/lib/route_eco.tcl flow/lib/port_eco.tcl, \
	  $(TOP)/eco.odb, \
	  $(top_closing_env) $(PNR) flow/lib/route_eco.tcl)

final-top: eco-top
	@$(call stage,dmp_top,finish, \
	  $(TOP)/eco.odb $(TOP_CLOSING) flow/lib/finish.tcl, \
	  $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/views/dmp_top.lef, \
	  $(top_closing_env) FINISH_DB=$(TOP)/eco.odb $(PNR) flow/lib/finish.tcl)

# timing views of the routed top, one corner a session, for the chip
views-top: final-top
	@$(foreach corner,$(VIEW_CORNERS),$(call stage,dmp_top,final_views_$(corner), \
	  $(TOP)/final.odb $(TOP)/final.spef $(call sdc_file,dmp_top) $(PORT_VIEWS) $(FLOW_LIB) flow/lib/final_views.tcl, \
	  $(TOP)/views/dmp_top_$(corner).lib, \
	  $(call view_env,dmp_top,$(corner),$(SRAM_LIB) $(PORT)/views/dmp_port_$(corner).lib,$(SRAM_LEF) $(PORT)/views/dmp_port.lef) \
	  $(PNR) flow/lib/final_views.tcl) &&) true

# The SRAMs have no layout in the kit and stay empty cells, as black boxes.
gds-top: final-top gds-port
	@$(call stage,dmp_top,gds, \
	  $(TOP)/final.def $(PORT)/final.gds $(PORT)/views/dmp_port.lef flow/lib/gds_merge.py, \
	  $(TOP)/final.gds, \
	  $(STREAM) flow/lib/gds_merge.py -rd def_file=$(TOP)/final.def \
	  -rd lefs="$(CELL_LEFS) $(SRAM_LEF) $(PORT)/views/dmp_port.lef" \
	  -rd gds="$(CELL_GDS)" -rd blocks=$(PORT)/final.gds -rd empty=fakeregfile_64x64 -rd tech=$(KLAYOUT_TECH) \
	  -rd out=$(TOP)/final.gds)

# supply bumps of the top for sign-off, and the flow's own drop analysis on them
power-top: final-top
	@$(call stage,dmp_top,power, \
	  $(TOP)/final.odb $(FLOW_LIB) flow/dmp_top/setup.tcl flow/lib/power_sources.tcl, \
	  $(TOP)/power_sources.toml, \
	  $(call layout_env,dmp_top,$(SRAM_LIB) $(PORT)/views/dmp_port_SS.lib,$(SRAM_LEF) $(PORT)/views/dmp_port.lef) \
	  $(PNR) flow/lib/power_sources.tcl)

final-picture-top: final-top
	@$(call stage,dmp_top,final_picture, \
	  $(TOP)/final.def $(PORT)/views/dmp_port.lef flow/lib/picture.tcl, \
	  $(TOP)/final.png, \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEF) $(PORT)/views/dmp_port.lef" \
	  PICTURE_DEF=$(TOP)/final.def PICTURE_FILE=$(TOP)/final.png PICTURE_WIDTH=3000 $(VIEWER) flow/lib/picture.tcl)

# floorplan and scan targets against the placed levels
check-floorplan:
	python3 scripts/check_floorplan.py --build $(BUILD)

versions:
	@for command in $(TOOL_VERSION_COMMANDS); do echo "$$ $$command"; $$command 2>&1 | head -1; done

clean:
	rm -rf $(BUILD)/dmp_port $(BUILD)/dmp_top

# own checks and the integration sequence
include checks.mk
include handoff.mk
