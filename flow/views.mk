# Barwon-BDM hand-off views

# Finished layout to take the views from, the flow's own unless given
# Set VIEWS_SOURCE to another build folder with final.odb, final.gds and views/ to make the views of that layout without running the flow.
VIEWS_SOURCE ?= $(FLOW_BUILD)
VIEWS_DB ?= $(VIEWS_SOURCE)/final.odb
VIEWS_GDS ?= $(VIEWS_SOURCE)/final.gds
VIEWS_SRAM_LIB ?= $(VIEWS_SOURCE)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
VIEWS_SRAM_LEF ?= $(VIEWS_SOURCE)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
views_layout = $(if $(filter $(abspath $(VIEWS_SOURCE)),$(abspath $(FLOW_BUILD))),gds)

HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
VIEWS_LOGS = $(FLOW_BUILD)/logs/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift capture
GRAY_CORNERS = ss_100C_1v60 ff_n40C_1v95
GRAY_REPORT = barwon_bdm_gray_report.txt
VIEW_STEP = $(PYTHON_EXE) flow/scripts/views_step.py
VIEW_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
export HANDOFF_DIR VIEWS_DB VIEWS_SRAM_LIB VIEWS_SRAM_LEF

.PHONY: views views-test

# Make every view, then read each back with the tool that uses it
views: $(views_layout)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(VIEWS_LOGS)
	@date +%s > $(HANDOFF_WORK)/start
	@echo "views: from $(VIEWS_DB) into $(HANDOFF_DIR)"
	@for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SRAM_LIB) $(VIEWS_SRAM_LEF); do \
	    [ -r $$file ] || { echo "views: cannot read $$file"; exit 1; }; \
	done

# Derive the model's constraints from func.sdc without the boundary drivers
# write_timing_model would count the clock port's driving cell into every arc of the model.
	@grep -v '^set_driving_cell ' constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	@if grep -q set_driving_cell $(HANDOFF_WORK)/func_model.sdc; then \
	    echo "views: set_driving_cell is left in $(HANDOFF_WORK)/func_model.sdc"; exit 1; \
	fi

# Copy the layout and the constraints of each mode
	cp $(VIEWS_GDS) $(HANDOFF_DIR)/barwon_bdm.gds
	@for mode in $(VIEW_MODES); do \
	    cp constraints/$$mode.sdc $(HANDOFF_DIR)/barwon_bdm_$$mode.sdc || exit 1; \
	done

# Write the pin order, the abstract and the netlists
	@$(VIEW_STEP) "pin order" $(VIEWS_LOGS)/pin_order.log \
	    env INPUT_DB=$(VIEWS_DB) PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt $(VIEW_OPENROAD) scripts/pin_order.tcl
	@$(VIEW_STEP) "abstract and netlists" $(VIEWS_LOGS)/abstract.log \
	    $(VIEW_OPENROAD) flow/scripts/views_abstract.tcl

# Extract each corner and write its timing model, one session each
	@for corner in $(VIEW_CORNERS); do \
	    $(VIEW_STEP) "parasitics and timing model at $$corner" $(VIEWS_LOGS)/model_$$corner.log \
	        env VIEW_CORNER=$$corner VIEWS_SDC=$(HANDOFF_WORK)/func_model.sdc VIEWS_MODEL=$(HANDOFF_WORK)/barwon_bdm_$$corner.lib \
	        $(VIEW_OPENROAD) flow/scripts/views.tcl || exit 1; \
	    $(VIEW_STEP) "model header at $$corner" $(VIEWS_LOGS)/header_$$corner.log \
	        $(PYTHON_EXE) flow/scripts/views_liberty.py $(HANDOFF_WORK)/barwon_bdm_$$corner.lib $(HANDOFF_DIR)/barwon_bdm_$$corner.lib \
	        $$corner $(notdir $(VIEWS_DB)) barwon_bdm_$$corner.spef || exit 1; \
	done

# Write the Gray-bus report of the layout at the slow and fast corners, on the parasitics just extracted
# A bus over its limit fails the step only after the report holds that corner's lines.
	@echo "Gray-bus report of $(notdir $(VIEWS_DB)), spread limit 1.0 ns, longest-bit limit 6.0 ns" > $(HANDOFF_DIR)/$(GRAY_REPORT)
	@for corner in $(GRAY_CORNERS); do \
	    $(VIEW_STEP) "Gray-bus report at $$corner" $(VIEWS_LOGS)/gray_$$corner.log \
	        env INPUT_DB=$(VIEWS_DB) CORNER=$$corner SPEF_FILE=$(HANDOFF_DIR)/barwon_bdm_$$corner.spef \
	        SRAM_LIB=$(VIEWS_SRAM_LIB) SDC_FILE=constraints/func.sdc \
	        $(VIEW_OPENROAD) scripts/gray_report.tcl; \
	    status=$$?; \
	    grep -E '^(Reading|Bus|  bit|PASS|FAIL|GRAY REPORT)' $(VIEWS_LOGS)/gray_$$corner.log >> $(HANDOFF_DIR)/$(GRAY_REPORT); \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Read back the abstract, the netlists and the layout
	@$(VIEW_STEP) "read back the abstract" $(VIEWS_LOGS)/read_lef.log \
	    env VIEW_FILE=$(HANDOFF_DIR)/barwon_bdm.lef PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt \
	    $(VIEW_OPENROAD) flow/scripts/views_read_lef.tcl
	@$(VIEW_STEP) "read back the netlist" $(VIEWS_LOGS)/read_netlist.log \
	    env VIEW_FILE=$(HANDOFF_DIR)/barwon_bdm.v VIEW_SUPPLY=0 PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt \
	    $(VIEW_OPENROAD) flow/scripts/views_read_netlist.tcl
	@$(VIEW_STEP) "read back the netlist with supply pins" $(VIEWS_LOGS)/read_netlist_power.log \
	    env VIEW_FILE=$(HANDOFF_DIR)/barwon_bdm_power.v VIEW_SUPPLY=1 PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt \
	    $(VIEW_OPENROAD) flow/scripts/views_read_netlist.tcl
	@$(VIEW_STEP) "read back the layout" $(VIEWS_LOGS)/read_gds.log \
	    env VIEW_FILE=$(HANDOFF_DIR)/barwon_bdm.gds PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt \
	    $(PYTHON_EXE) flow/scripts/views_read_gds.py

# Read back the Gray-bus report
	@$(VIEW_STEP) "read back the Gray-bus report" $(VIEWS_LOGS)/read_gray.log \
	    env VIEW_FILE=$(HANDOFF_DIR)/$(GRAY_REPORT) $(PYTHON_EXE) flow/scripts/views_read_gray.py

# Read back each corner's timing model and parasitics
	@for corner in $(VIEW_CORNERS); do \
	    $(VIEW_STEP) "read back the timing model at $$corner" $(VIEWS_LOGS)/read_lib_$$corner.log \
	        env VIEW_FILE=$(HANDOFF_DIR)/barwon_bdm_$$corner.lib VIEW_CORNER=$$corner PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt \
	        sta -no_splash -exit flow/scripts/views_read_liberty.tcl || exit 1; \
	    $(VIEW_STEP) "read back the parasitics at $$corner" $(VIEWS_LOGS)/read_spef_$$corner.log \
	        env VIEW_FILE=$(HANDOFF_DIR)/barwon_bdm_$$corner.spef VIEW_CORNER=$$corner NETLIST_FILE=$(HANDOFF_DIR)/barwon_bdm.v \
	        sta -no_splash -exit flow/scripts/views_read_spef.tcl || exit 1; \
	done

# Check the constraint copies and list the views
	@for mode in $(VIEW_MODES); do \
	    cmp constraints/$$mode.sdc $(HANDOFF_DIR)/barwon_bdm_$$mode.sdc || exit 1; \
	done
	@ls -l $(HANDOFF_DIR)
	@echo "views: all views made and read back in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# Show each read-back failing on bad copies of the views, and the pin order failing on a port without a pin
HANDOFF_TEST = $(FLOW_BUILD)/handoff_test
VIEWS_TEST_CASES = lef_truncated lef_pin lef_obstruction netlist_truncated netlist_port power_truncated power_supply \
    gds_truncated gds_label gds_sram liberty_truncated liberty_clock spef_truncated spef_net gray_missing gray_corner pin_order

# Read back one bad copy and expect the named failure: case, bad copy, read-back command, expected line
# The expected line names the edited item, so a read-back that fails for some other reason does not count.
define bad_case
@echo "Case $(1): $(notdir $(2))"
@if [ ! -s $(2) ]; then \
    echo "Case $(1) FAILED: the bad copy could not be made"; \
    echo failed > $(HANDOFF_TEST)/$(1).result; \
elif env VIEW_FILE=$(2) PIN_ORDER_FILE=$(HANDOFF_DIR)/pin_order.txt $(3) > $(HANDOFF_TEST)/$(1).log 2>&1; then \
    echo "Case $(1) FAILED: the read-back passed the bad copy"; \
    echo failed > $(HANDOFF_TEST)/$(1).result; \
elif grep -Eq '$(4)' $(HANDOFF_TEST)/$(1).log && grep -q "^READ-BACK FAIL" $(HANDOFF_TEST)/$(1).log; then \
    grep -E '$(4)' $(HANDOFF_TEST)/$(1).log | head -3; \
    echo "Case $(1) passed: the read-back failed the bad copy on the edited item"; \
    echo passed > $(HANDOFF_TEST)/$(1).result; \
else \
    grep "^FAIL" $(HANDOFF_TEST)/$(1).log | head -3; \
    tail -3 $(HANDOFF_TEST)/$(1).log; \
    echo "Case $(1) FAILED: the read-back failed, but not on the edited item"; \
    echo failed > $(HANDOFF_TEST)/$(1).result; \
fi
endef

# Keep the first half of a view: view, copy
truncate_view = head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)

VIEW_READ_LEF = $(VIEW_OPENROAD) flow/scripts/views_read_lef.tcl
VIEW_READ_NETLIST = $(VIEW_OPENROAD) flow/scripts/views_read_netlist.tcl
VIEW_READ_GDS = $(PYTHON_EXE) flow/scripts/views_read_gds.py
VIEW_READ_LIBERTY = VIEW_CORNER=tt_025C_1v80 sta -no_splash -exit flow/scripts/views_read_liberty.tcl
VIEW_READ_GRAY = $(PYTHON_EXE) flow/scripts/views_read_gray.py
VIEW_READ_SPEF = VIEW_CORNER=ff_n40C_1v95 NETLIST_FILE=$(HANDOFF_DIR)/barwon_bdm.v sta -no_splash -exit flow/scripts/views_read_spef.tcl

views-test:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)
	@for file in barwon_bdm.lef barwon_bdm.v barwon_bdm_power.v barwon_bdm.gds barwon_bdm_tt_025C_1v80.lib barwon_bdm_ff_n40C_1v95.spef $(GRAY_REPORT) pin_order.txt; do \
	    [ -r $(HANDOFF_DIR)/$$file ] || echo "views-test: no $(HANDOFF_DIR)/$$file, run make views first"; \
	done

# Abstract cut short, without the pin of soft_valid, and without its met5 obstruction
	-@$(call truncate_view,$(HANDOFF_DIR)/barwon_bdm.lef,$(HANDOFF_TEST)/truncated.lef)
	$(call bad_case,lef_truncated,$(HANDOFF_TEST)/truncated.lef,$(VIEW_READ_LEF),^FAIL read)
	-@awk '/^  PIN soft_valid$$/ { skip = 1 } !skip { print } /^  END soft_valid$$/ { skip = 0 }' \
	    $(HANDOFF_DIR)/barwon_bdm.lef > $(HANDOFF_TEST)/no_pin.lef
	$(call bad_case,lef_pin,$(HANDOFF_TEST)/no_pin.lef,$(VIEW_READ_LEF),^FAIL signal pins: .*soft_valid missing)
	-@awk '/^    LAYER met5 ;$$/ { getline; next } { print }' $(HANDOFF_DIR)/barwon_bdm.lef > $(HANDOFF_TEST)/no_obstruction.lef
	$(call bad_case,lef_obstruction,$(HANDOFF_TEST)/no_obstruction.lef,$(VIEW_READ_LEF),^FAIL met5 obstruction)

# Netlists cut short, with soft_valid renamed, and with one cell's supply pin open
	-@$(call truncate_view,$(HANDOFF_DIR)/barwon_bdm.v,$(HANDOFF_TEST)/truncated.v)
	$(call bad_case,netlist_truncated,$(HANDOFF_TEST)/truncated.v,VIEW_SUPPLY=0 $(VIEW_READ_NETLIST),^FAIL read)
	-@sed 's/\bsoft_valid\b/soft_valid_renamed/g' $(HANDOFF_DIR)/barwon_bdm.v > $(HANDOFF_TEST)/renamed.v
	$(call bad_case,netlist_port,$(HANDOFF_TEST)/renamed.v,VIEW_SUPPLY=0 $(VIEW_READ_NETLIST),^FAIL ports: .*soft_valid_renamed unexpected)
	-@$(call truncate_view,$(HANDOFF_DIR)/barwon_bdm_power.v,$(HANDOFF_TEST)/truncated_power.v)
	$(call bad_case,power_truncated,$(HANDOFF_TEST)/truncated_power.v,VIEW_SUPPLY=1 $(VIEW_READ_NETLIST),^FAIL read)
	-@sed '0,/\.VPWR(vccd1)/s//.VPWR()/' $(HANDOFF_DIR)/barwon_bdm_power.v > $(HANDOFF_TEST)/open_supply.v
	$(call bad_case,power_supply,$(HANDOFF_TEST)/open_supply.v,VIEW_SUPPLY=1 $(VIEW_READ_NETLIST),^FAIL supply pins: 1 unconnected)

# Layout cut short, and without the label of soft_valid and the SRAM's own layout
	-@$(call truncate_view,$(HANDOFF_DIR)/barwon_bdm.gds,$(HANDOFF_TEST)/truncated.gds)
	$(call bad_case,gds_truncated,$(HANDOFF_TEST)/truncated.gds,$(VIEW_READ_GDS),^FAIL read)
	-@$(PYTHON_EXE) flow/scripts/views_bad_gds.py $(HANDOFF_DIR)/barwon_bdm.gds $(HANDOFF_TEST)/edited.gds
	$(call bad_case,gds_label,$(HANDOFF_TEST)/edited.gds,$(VIEW_READ_GDS),^FAIL pin labels: .*soft_valid)
	$(call bad_case,gds_sram,$(HANDOFF_TEST)/edited.gds,$(VIEW_READ_GDS),^FAIL cell layouts: .*sky130_sram_2kbyte_1rw1r_32x512_8)

# Timing model cut short, and with core_clk no longer a clock
	-@$(call truncate_view,$(HANDOFF_DIR)/barwon_bdm_tt_025C_1v80.lib,$(HANDOFF_TEST)/truncated.lib)
	$(call bad_case,liberty_truncated,$(HANDOFF_TEST)/truncated.lib,$(VIEW_READ_LIBERTY),^FAIL read)
	-@awk '/pin\("core_clk"\)/ { found = NR } found && NR == found + 2 && /clock : true;/ { next } { print }' \
	    $(HANDOFF_DIR)/barwon_bdm_tt_025C_1v80.lib > $(HANDOFF_TEST)/no_clock.lib
	$(call bad_case,liberty_clock,$(HANDOFF_TEST)/no_clock.lib,$(VIEW_READ_LIBERTY),^FAIL core_clk clock: not a clock pin)

# Parasitics cut short, and without the net of soft_valid
	-@$(call truncate_view,$(HANDOFF_DIR)/barwon_bdm_ff_n40C_1v95.spef,$(HANDOFF_TEST)/truncated.spef)
	$(call bad_case,spef_truncated,$(HANDOFF_TEST)/truncated.spef,$(VIEW_READ_SPEF),^FAIL read)
	-@awk '/^\*[0-9]+ soft_valid$$/ { name = $$1 } name != "" && $$1 == "*D_NET" && $$2 == name { skip = 1 } \
	    !skip { print } skip && /^\*END/ { skip = 0 }' $(HANDOFF_DIR)/barwon_bdm_ff_n40C_1v95.spef > $(HANDOFF_TEST)/no_net.spef
	$(call bad_case,spef_net,$(HANDOFF_TEST)/no_net.spef,$(VIEW_READ_SPEF),^FAIL unannotated loads: .* 1 with loads)

# Gray-bus report missing, and without its fast corner
# The missing report is a path where no file lies, so the case checks the read-back and not the copy.
	@echo "Case gray_missing: no Gray-bus report"
	@if env VIEW_FILE=$(HANDOFF_TEST)/missing_gray_report.txt $(VIEW_READ_GRAY) > $(HANDOFF_TEST)/gray_missing.log 2>&1; then \
	    echo "Case gray_missing FAILED: the read-back passed a missing report"; \
	    echo failed > $(HANDOFF_TEST)/gray_missing.result; \
	elif grep -q "^FAIL read: " $(HANDOFF_TEST)/gray_missing.log && grep -q "^READ-BACK FAIL" $(HANDOFF_TEST)/gray_missing.log; then \
	    grep "^FAIL read: " $(HANDOFF_TEST)/gray_missing.log; \
	    echo "Case gray_missing passed: the read-back failed the missing report"; \
	    echo passed > $(HANDOFF_TEST)/gray_missing.result; \
	else \
	    tail -3 $(HANDOFF_TEST)/gray_missing.log; \
	    echo "Case gray_missing FAILED: the read-back failed, but not on reading the report"; \
	    echo failed > $(HANDOFF_TEST)/gray_missing.result; \
	fi
	-@sed '/ at ff_n40C_1v95$$/,$$d' $(HANDOFF_DIR)/$(GRAY_REPORT) > $(HANDOFF_TEST)/no_fast_corner.txt
	$(call bad_case,gray_corner,$(HANDOFF_TEST)/no_fast_corner.txt,$(VIEW_READ_GRAY),^FAIL ff_n40C_1v95 section: missing)

# Pin order of a database whose soft_valid has no pin
	@echo "Case pin_order: soft_valid without its pin"
	@if ! env INPUT_DB=$(VIEWS_DB) OUTPUT_DB=$(HANDOFF_TEST)/no_pin.odb $(VIEW_OPENROAD) tests/pin_order_fail.tcl > $(HANDOFF_TEST)/no_pin.log 2>&1; then \
	    tail -3 $(HANDOFF_TEST)/no_pin.log; \
	    echo "Case pin_order FAILED: the bad copy could not be made"; \
	    echo failed > $(HANDOFF_TEST)/pin_order.result; \
	elif env INPUT_DB=$(HANDOFF_TEST)/no_pin.odb PIN_ORDER_FILE=$(HANDOFF_TEST)/pin_order.txt $(VIEW_OPENROAD) scripts/pin_order.tcl \
	        > $(HANDOFF_TEST)/pin_order.log 2>&1; then \
	    echo "Case pin_order FAILED: the pin order passed a port without a pin"; \
	    echo failed > $(HANDOFF_TEST)/pin_order.result; \
	elif grep "^FAIL soft_valid: no pin" $(HANDOFF_TEST)/pin_order.log && [ ! -e $(HANDOFF_TEST)/pin_order.txt ]; then \
	    echo "Case pin_order passed: the pin order failed the port without a pin and wrote no file"; \
	    echo passed > $(HANDOFF_TEST)/pin_order.result; \
	else \
	    tail -5 $(HANDOFF_TEST)/pin_order.log; \
	    echo "Case pin_order FAILED: the pin order failed, but not on soft_valid"; \
	    echo failed > $(HANDOFF_TEST)/pin_order.result; \
	fi

# Count the cases and remove the large copies
	@rm -f $(HANDOFF_TEST)/*.odb $(HANDOFF_TEST)/*.gds $(HANDOFF_TEST)/*.v $(HANDOFF_TEST)/*.spef
	@passed=$$(cat $(foreach case,$(VIEWS_TEST_CASES),$(HANDOFF_TEST)/$(case).result) 2>/dev/null | grep -c "^passed"); \
	    failed=$$(( $(words $(VIEWS_TEST_CASES)) - passed )); \
	    echo "views-test: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]
