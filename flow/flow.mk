# Barwon-BDM physical flow

include flow/settings.mk
include flow/settings_cts.mk
include flow/settings_test_hold.mk
include flow/settings_route.mk
include flow/settings_repair.mk
-include flow/settings_eco.mk
include flow/settings_clock_patch.mk

# Tools and kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

FLOW_BUILD ?= build/barwon_bdm
FLOW_THREADS ?= 8
FLOW_STAMPS = $(FLOW_BUILD)/stamps
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

export PLATFORM_DIR
export FLOW_SCRIPTS = flow/scripts
export SDC_FILE = constraints/func.sdc
export SRAM_LIB = $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export REPORTS_DIR = $(FLOW_BUILD)/reports

# Key each stage on the content of its inputs and the key of the stage before
# The checkout is laid anew for every run, so file dates say nothing.
content_key = $(shell (echo $(1); cat $(2) /dev/null) | sha1sum | cut -c1-16)
synth_key := $(call content_key,,$(RTL_FILES) flow/config.mk)
floorplan_key := $(call content_key,$(synth_key),$(SDC_FILE) flow/settings.mk flow/scripts/load.tcl flow/scripts/floorplan.tcl)
scan_key := $(call content_key,$(floorplan_key),flow/scripts/scan.tcl)
pdn_key := $(call content_key,$(scan_key),flow/scripts/pdn.tcl)
tap_key := $(call content_key,$(pdn_key),flow/scripts/tap.tcl)
global_place_key := $(call content_key,$(tap_key),flow/scripts/global_place.tcl)
stitch_key := $(call content_key,$(global_place_key),flow/scripts/stitch.tcl)
place_key := $(call content_key,$(stitch_key),flow/scripts/place.tcl)
report_key := $(call content_key,$(place_key),flow/scripts/report.tcl flow/scripts/image.py)
cts_key := $(call content_key,$(place_key),flow/settings_cts.mk flow/scripts/clock_nets.tcl flow/scripts/cts.tcl)
shift_hold_key := $(call content_key,$(cts_key),constraints/shift.sdc flow/settings_test_hold.mk flow/scripts/clock_nets.tcl flow/scripts/test_hold.tcl)
capture_hold_key := $(call content_key,$(shift_hold_key),constraints/capture.sdc flow/settings_test_hold.mk flow/scripts/test_hold.tcl)
global_route_key := $(call content_key,$(capture_hold_key),flow/settings_route.mk flow/scripts/routing_layers.tcl flow/scripts/global_route.tcl)
grt_repair_key := $(call content_key,$(global_route_key),flow/settings_repair.mk flow/scripts/grt_repair.tcl)
detail_route_key := $(call content_key,$(grt_repair_key),flow/settings_route.mk flow/scripts/detail_route.tcl)
eco_shift_hold_key := $(call content_key,$(detail_route_key),constraints/shift.sdc flow/settings_eco.mk flow/scripts/clock_nets.tcl flow/scripts/extract.tcl flow/scripts/eco_test_hold.tcl)
eco_capture_hold_key := $(call content_key,$(eco_shift_hold_key),constraints/capture.sdc flow/settings_eco.mk flow/scripts/extract.tcl flow/scripts/eco_test_hold.tcl)
eco_key := $(call content_key,$(eco_capture_hold_key),flow/settings_eco.mk flow/scripts/routing_layers.tcl flow/scripts/clock_nets.tcl flow/scripts/extract.tcl flow/scripts/eco.tcl)
eco_chain_key := $(call content_key,$(eco_key),flow/settings_eco.mk flow/scripts/routing_layers.tcl flow/scripts/extract.tcl flow/scripts/eco_chain.tcl)
eco_clock_key := $(call content_key,$(eco_chain_key),flow/settings_eco.mk flow/settings_clock_patch.mk flow/scripts/routing_layers.tcl flow/scripts/extract.tcl flow/scripts/eco_clock.tcl)
# FLOW_ECO=no takes the finish stage straight from detailed routing, for a run that leaves the ECO stages out
FLOW_ECO ?= yes
finish_input = $(if $(filter no,$(FLOW_ECO)),detail_route.$(detail_route_key),eco_clock.$(eco_clock_key))
finish_db = $(if $(filter no,$(FLOW_ECO)),routed.odb,eco_clock.odb)
finish_key := $(call content_key,$(FLOW_ECO) $(finish_input),flow/scripts/finish.tcl)
gds_key := $(call content_key,$(finish_key),flow/flow.mk)

# Run one stage after synthesis: script, input database, output database, 1 once the clock tree is built, and constraints other than the functional ones
# The log takes the stage's name, since one script may serve two stages.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(REPORTS_DIR) $(FLOW_STAMPS)
	@echo "Running $(1) on $(2)"
	SDC_FILE=$(or $(5),$(SDC_FILE)) CLOCK_TREE_BUILT=$(or $(4),0) INPUT_DB=$(2) OUTPUT_DB=$(3) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/$(1).tcl \
	    > $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log; exit 1)
	@rm -f $(basename $@).*
	@touch $@
endef

.PHONY: synth floorplan scan pdn tap global_place stitch place flow-reports check-floorplan check-floorplan-test
.PHONY: cts shift_hold capture_hold global_route grt_repair detail_route eco_shift_hold eco_capture_hold eco eco_chain eco_clock finish gds

synth: $(FLOW_STAMPS)/synth.$(synth_key)
floorplan: $(FLOW_STAMPS)/floorplan.$(floorplan_key)
scan: $(FLOW_STAMPS)/scan.$(scan_key)
pdn: $(FLOW_STAMPS)/pdn.$(pdn_key)
tap: $(FLOW_STAMPS)/tap.$(tap_key)
global_place: $(FLOW_STAMPS)/global_place.$(global_place_key)
stitch: $(FLOW_STAMPS)/stitch.$(stitch_key)
place: $(FLOW_STAMPS)/report.$(report_key)
flow-reports: $(FLOW_STAMPS)/report.$(report_key)
cts: $(FLOW_STAMPS)/cts.$(cts_key)
shift_hold: $(FLOW_STAMPS)/shift_hold.$(shift_hold_key)
capture_hold: $(FLOW_STAMPS)/capture_hold.$(capture_hold_key)
global_route: $(FLOW_STAMPS)/global_route.$(global_route_key)
grt_repair: $(FLOW_STAMPS)/grt_repair.$(grt_repair_key)
detail_route: $(FLOW_STAMPS)/detail_route.$(detail_route_key)
eco_shift_hold: $(FLOW_STAMPS)/eco_shift_hold.$(eco_shift_hold_key)
eco_capture_hold: $(FLOW_STAMPS)/eco_capture_hold.$(eco_capture_hold_key)
eco: $(FLOW_STAMPS)/eco.$(eco_key)
eco_chain: $(FLOW_STAMPS)/eco_chain.$(eco_chain_key)
eco_clock: $(FLOW_STAMPS)/eco_clock.$(eco_clock_key)
finish: $(FLOW_STAMPS)/finish.$(finish_key)
gds: $(FLOW_STAMPS)/gds.$(gds_key)

# Copy the SRAM views without the pin slew limit, and with a gate area on each input for antenna repair
# Synthesis runs in a clean ORFS work folder, so that ORFS's own date checks cannot skip it.
$(FLOW_STAMPS)/synth.$(synth_key):
	@mkdir -p $(FLOW_BUILD)/views $(FLOW_BUILD)/logs $(FLOW_STAMPS)
	sed '/max_transition *: *0.04 *;/d' $(SRAM_VIEWS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib > $(SRAM_LIB)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
	    $(SRAM_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef > $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	rm -rf $(FLOW_BUILD)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	    VIEWS_DIR=$(FLOW_BUILD)/views VERILOG_FILES="$(RTL_FILES)" synth > $(FLOW_BUILD)/logs/synth.log 2>&1
	cp $(FLOW_BUILD)/orfs/results/sky130hd/barwon_bdm/base/1_synth.odb $(FLOW_BUILD)/synth.odb
	cp $(FLOW_BUILD)/orfs/results/sky130hd/barwon_bdm/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	@rm -f $(FLOW_STAMPS)/synth.*
	@touch $@

$(FLOW_STAMPS)/floorplan.$(floorplan_key): $(FLOW_STAMPS)/synth.$(synth_key)
	$(call run_stage,floorplan,$(FLOW_BUILD)/synth.odb,$(FLOW_BUILD)/floorplan.odb)

$(FLOW_STAMPS)/scan.$(scan_key): $(FLOW_STAMPS)/floorplan.$(floorplan_key)
	$(call run_stage,scan,$(FLOW_BUILD)/floorplan.odb,$(FLOW_BUILD)/scan.odb)

$(FLOW_STAMPS)/pdn.$(pdn_key): $(FLOW_STAMPS)/scan.$(scan_key)
	$(call run_stage,pdn,$(FLOW_BUILD)/scan.odb,$(FLOW_BUILD)/pdn.odb)

$(FLOW_STAMPS)/tap.$(tap_key): $(FLOW_STAMPS)/pdn.$(pdn_key)
	$(call run_stage,tap,$(FLOW_BUILD)/pdn.odb,$(FLOW_BUILD)/tap.odb)

$(FLOW_STAMPS)/global_place.$(global_place_key): $(FLOW_STAMPS)/tap.$(tap_key)
	$(call run_stage,global_place,$(FLOW_BUILD)/tap.odb,$(FLOW_BUILD)/global_place.odb)

$(FLOW_STAMPS)/stitch.$(stitch_key): $(FLOW_STAMPS)/global_place.$(global_place_key)
	$(call run_stage,stitch,$(FLOW_BUILD)/global_place.odb,$(FLOW_BUILD)/stitch.odb)

$(FLOW_STAMPS)/place.$(place_key): $(FLOW_STAMPS)/stitch.$(stitch_key)
	$(call run_stage,place,$(FLOW_BUILD)/stitch.odb,$(FLOW_BUILD)/placed.odb)

# Clock trees, routing, fill and the final views
$(FLOW_STAMPS)/cts.$(cts_key): $(FLOW_STAMPS)/place.$(place_key)
	$(call run_stage,cts,$(FLOW_BUILD)/placed.odb,$(FLOW_BUILD)/cts.odb)

# Repair hold under the one test clock, first in shift and then in capture
$(FLOW_STAMPS)/shift_hold.$(shift_hold_key): $(FLOW_STAMPS)/cts.$(cts_key)
	$(call run_stage,test_hold,$(FLOW_BUILD)/cts.odb,$(FLOW_BUILD)/shift_hold.odb,1,constraints/shift.sdc)

$(FLOW_STAMPS)/capture_hold.$(capture_hold_key): $(FLOW_STAMPS)/shift_hold.$(shift_hold_key)
	$(call run_stage,test_hold,$(FLOW_BUILD)/shift_hold.odb,$(FLOW_BUILD)/capture_hold.odb,1,constraints/capture.sdc)

$(FLOW_STAMPS)/global_route.$(global_route_key): $(FLOW_STAMPS)/capture_hold.$(capture_hold_key)
	$(call run_stage,global_route,$(FLOW_BUILD)/capture_hold.odb,$(FLOW_BUILD)/global_route.odb,1)

$(FLOW_STAMPS)/grt_repair.$(grt_repair_key): $(FLOW_STAMPS)/global_route.$(global_route_key)
	$(call run_stage,grt_repair,$(FLOW_BUILD)/global_route.odb,$(FLOW_BUILD)/grt_repair.odb,1)

$(FLOW_STAMPS)/detail_route.$(detail_route_key): $(FLOW_STAMPS)/grt_repair.$(grt_repair_key)
	$(call run_stage,detail_route,$(FLOW_BUILD)/grt_repair.odb,$(FLOW_BUILD)/routed.odb,1)

# Repair test-mode hold on the routed database, first in shift and then in capture, and then setup, hold and the electrical limits in func
$(FLOW_STAMPS)/eco_shift_hold.$(eco_shift_hold_key): $(FLOW_STAMPS)/detail_route.$(detail_route_key)
	$(call run_stage,eco_test_hold,$(FLOW_BUILD)/routed.odb,$(FLOW_BUILD)/eco_shift_hold.odb,1,constraints/shift.sdc)

$(FLOW_STAMPS)/eco_capture_hold.$(eco_capture_hold_key): $(FLOW_STAMPS)/eco_shift_hold.$(eco_shift_hold_key)
	$(call run_stage,eco_test_hold,$(FLOW_BUILD)/eco_shift_hold.odb,$(FLOW_BUILD)/eco_capture_hold.odb,1,constraints/capture.sdc)

$(FLOW_STAMPS)/eco.$(eco_key): $(FLOW_STAMPS)/eco_capture_hold.$(eco_capture_hold_key)
	$(call run_stage,eco,$(FLOW_BUILD)/eco_capture_hold.odb,$(FLOW_BUILD)/eco.odb,1)

# Rebuild the buffer chains that still end at failing setup endpoints as trees, on the routed database
$(FLOW_STAMPS)/eco_chain.$(eco_chain_key): $(FLOW_STAMPS)/eco.$(eco_key)
	$(call run_stage,eco_chain,$(FLOW_BUILD)/eco.odb,$(FLOW_BUILD)/eco_chain.odb,1)

# Remove the clock trees' far dummy loads, move far registers to nearer tiles and far tree buffers towards their loads, and repair antennas at their pins
$(FLOW_STAMPS)/eco_clock.$(eco_clock_key): $(FLOW_STAMPS)/eco_chain.$(eco_chain_key)
	$(call run_stage,eco_clock,$(FLOW_BUILD)/eco_chain.odb,$(FLOW_BUILD)/eco_clock.odb,1)

$(FLOW_STAMPS)/finish.$(finish_key): $(FLOW_STAMPS)/$(finish_input)
	$(call run_stage,finish,$(FLOW_BUILD)/$(finish_db),$(FLOW_BUILD)/final.odb,1)

# Stream out the GDS with the cells' and the SRAMs' layouts merged
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
KLAYOUT_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(FLOW_STAMPS)/gds.$(gds_key): $(FLOW_STAMPS)/finish.$(finish_key)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(FLOW_BUILD)/views/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD) \
	    > $(FLOW_BUILD)/logs/klayout_tech.log 2>&1
	klayout -zz -rd design_name=barwon_bdm -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(KLAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$(FLOW_BUILD)/final.gds -rd tech_file=$(FLOW_BUILD)/views/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1)
	@if grep -q -i "error" $(FLOW_BUILD)/logs/gds.log; then grep -i error $(FLOW_BUILD)/logs/gds.log | head; exit 1; fi
	@rm -f $(FLOW_STAMPS)/gds.*
	@touch $@

# Picture of the routed layout
.PHONY: picture
picture: gds
	GDS_FILE=$(FLOW_BUILD)/final.gds LAYER_PROPERTIES=$(PLATFORM_DIR)/sky130hd.lyp IMAGE_FILE=$(REPORTS_DIR)/final.png \
	    $(PYTHON_EXE) flow/scripts/gds_picture.py

# Hand-off views
include flow/views.mk

# Report timing, area and congestion, and draw the placement from a listing of its shapes
$(FLOW_STAMPS)/report.$(report_key): $(FLOW_STAMPS)/place.$(place_key)
	$(call run_stage,report,$(FLOW_BUILD)/placed.odb,$(REPORTS_DIR)/placed.txt)
	IMAGE_SOURCE=$(REPORTS_DIR)/placed.txt IMAGE_FILE=$(REPORTS_DIR)/placed.png $(PYTHON_EXE) flow/scripts/image.py

# Hold the placed design to the floorplan and scan rules
check-floorplan: place
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(FLOW_BUILD)/placed.odb \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a placed design with one SRAM flipped
check-floorplan-test: place
	@mkdir -p $(FLOW_BUILD)/checks
	PLACED_DB=$(FLOW_BUILD)/placed.odb EDITED_DB=$(FLOW_BUILD)/checks/flipped.odb \
	    openroad -exit -no_init tests/flip_macro.tcl > $(FLOW_BUILD)/checks/flip.log 2>&1
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(FLOW_BUILD)/checks/flipped.odb \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_BUILD)/checks/flipped.txt 2>&1; \
	    status=$$?; grep "^FAIL\|CHECK" $(FLOW_BUILD)/checks/flipped.txt; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL orientation" $(FLOW_BUILD)/checks/flipped.txt; then \
	        echo "check-floorplan-test: 1 passed, 0 failed"; \
	    else \
	        echo "check-floorplan-test: 0 passed, 1 failed (the check did not catch the flipped SRAM)"; exit 1; \
	    fi
