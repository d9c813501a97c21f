# Barwon-BDM own timing and outline checks

# Tools, kits and constraints, where flow.mk does not set them
FLOW_BUILD ?= build/barwon_bdm
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/sky130hd
export SDC_FILE ?= constraints/func.sdc
export SRAM_LIB ?= $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

OWN_CHECKS_DIR ?= build/own_checks
OWN_CHECKS_THREADS ?= 4

# Databases the checks read
# Give each corner's extracted SPEF once the design is routed. Without one the reports estimate wires from placement.
TIMING_CHECK_DB ?= $(FLOW_BUILD)/cts.odb
OUTLINE_CHECK_DB ?= $(FLOW_BUILD)/floorplan.odb
SLOW_SPEF ?=
FAST_SPEF ?=

.PHONY: clock-report gray-report scan-enable-report outline-report own-checks-test

# Run one report at one corner: script, corner, parasitics
define corner_report
INPUT_DB=$(TIMING_CHECK_DB) CORNER=$(2) SPEF_FILE=$(3) \
    openroad -exit -no_init -threads $(OWN_CHECKS_THREADS) scripts/$(1).tcl > $(OWN_CHECKS_DIR)/$(1)_$(2).txt 2>&1; \
    status=$$?; \
    grep -E "^(PASS|FAIL|CLOCK REPORT|GRAY REPORT|SCAN ENABLE REPORT|PATH EXCERPT)" $(OWN_CHECKS_DIR)/$(1)_$(2).txt; \
    if [ $$status -ne 0 ]; then echo "$(1) at $(2) failed with status $$status, log in $(OWN_CHECKS_DIR)/$(1)_$(2).txt"; fi; \
    [ $$status -eq 0 ]
endef

# Clock skew and insertion at both corners
clock-report:
	@mkdir -p $(OWN_CHECKS_DIR)
	@echo "Clock report on $(TIMING_CHECK_DB)"
	@status=0; \
	( $(call corner_report,clock_report,ss_100C_1v60,$(SLOW_SPEF)) ) || status=1; \
	( $(call corner_report,clock_report,ff_n40C_1v95,$(FAST_SPEF)) ) || status=1; \
	exit $$status

# Gray pointer buses at both corners
gray-report:
	@mkdir -p $(OWN_CHECKS_DIR)
	@echo "Gray report on $(TIMING_CHECK_DB)"
	@status=0; \
	( $(call corner_report,gray_report,ss_100C_1v60,$(SLOW_SPEF)) ) || status=1; \
	( $(call corner_report,gray_report,ff_n40C_1v95,$(FAST_SPEF)) ) || status=1; \
	exit $$status

# Scan enable settling at both corners, under the shift constraints with scan_en free
scan-enable-report:
	@mkdir -p $(OWN_CHECKS_DIR)
	@echo "Scan enable report on $(TIMING_CHECK_DB)"
	@status=0; \
	( SDC_FILE=constraints/shift.sdc; $(call corner_report,scan_enable_report,ss_100C_1v60,$(SLOW_SPEF)) ) || status=1; \
	( SDC_FILE=constraints/shift.sdc; $(call corner_report,scan_enable_report,ff_n40C_1v95,$(FAST_SPEF)) ) || status=1; \
	exit $$status

# Outline and starting utilization on the floorplan
outline-report:
	@mkdir -p $(OWN_CHECKS_DIR)
	@INPUT_DB=$(OUTLINE_CHECK_DB) openroad -exit -no_init -threads $(OWN_CHECKS_THREADS) scripts/outline_report.tcl \
	    > $(OWN_CHECKS_DIR)/outline_report.txt 2>&1; \
	    status=$$?; \
	    grep -E "^(Die|Core|PASS|FAIL|OUTLINE REPORT)" $(OWN_CHECKS_DIR)/outline_report.txt; \
	    if [ $$status -ne 0 ]; then echo "outline_report failed with status $$status, log in $(OWN_CHECKS_DIR)/outline_report.txt"; fi; \
	    exit $$status

# Databases the failing cases edit
OWN_TEST_DIR = $(OWN_CHECKS_DIR)/test
TEST_TIMING_DB ?= $(FLOW_BUILD)/placed.odb
TEST_OUTLINE_DB ?= $(FLOW_BUILD)/floorplan.odb

# Run one check on a bad copy and expect its failure: check, input, corner, expected line
# The expected line names the edited object, so a check that fails for some other reason does not count.
define failing_case
@mkdir -p $(OWN_TEST_DIR)
@rm -f $(OWN_TEST_DIR)/$(1).result $(OWN_TEST_DIR)/$(1).odb
@echo "Case $(1): editing a copy of $(2)"
@if ! INPUT_DB=$(2) OUTPUT_DB=$(OWN_TEST_DIR)/$(1).odb openroad -exit -no_init -threads $(OWN_CHECKS_THREADS) tests/$(1)_fail.tcl \
        > $(OWN_TEST_DIR)/$(1)_edit.log 2>&1; then \
    tail -3 $(OWN_TEST_DIR)/$(1)_edit.log; \
    echo "Case $(1) FAILED: the bad copy could not be made"; \
    echo failed > $(OWN_TEST_DIR)/$(1).result; \
elif INPUT_DB=$(OWN_TEST_DIR)/$(1).odb CORNER=$(3) openroad -exit -no_init -threads $(OWN_CHECKS_THREADS) scripts/$(1).tcl \
        > $(OWN_TEST_DIR)/$(1).txt 2>&1; then \
    echo "Case $(1) FAILED: the check passed the bad copy"; \
    echo failed > $(OWN_TEST_DIR)/$(1).result; \
elif grep -Eq '$(4)' $(OWN_TEST_DIR)/$(1).txt; then \
    grep -E '$(4)' $(OWN_TEST_DIR)/$(1).txt; \
    echo "Case $(1) passed: the check failed the bad copy on the edited item"; \
    echo passed > $(OWN_TEST_DIR)/$(1).result; \
else \
    grep -E "^FAIL" $(OWN_TEST_DIR)/$(1).txt | head -5; \
    echo "Case $(1) FAILED: the check failed, but not on the edited item"; \
    echo failed > $(OWN_TEST_DIR)/$(1).result; \
fi
endef

# Show the scan enable report failing on a clock gate whose test enable is open
.PHONY: scan-enable-report-test
scan-enable-report-test:
	$(call failing_case,scan_enable_report,$(TEST_TIMING_DB),ss_100C_1v60,^FAIL scan_en reach: .*/SCE)

# Show each check failing on its bad copy
own-checks-test:
	$(call failing_case,clock_report,$(TEST_TIMING_DB),ss_100C_1v60,^FAIL lane_clk0 skew: .* to u_lane_rx_0/write_pointer_gray)
	$(call failing_case,gray_report,$(TEST_TIMING_DB),ss_100C_1v60,^FAIL lane 1 write pointer spread: .* to u_lane_align/g_lane.1..u_write_pointer_sync/stage1.2.)
	$(call failing_case,outline_report,$(TEST_OUTLINE_DB),,^FAIL aspect ratio: core width over height 2)
	$(MAKE) --no-print-directory scan-enable-report-test SDC_FILE=constraints/shift.sdc
	@passed=$$(cat $(OWN_TEST_DIR)/*_report.result | grep -c "^passed"); \
	    failed=$$((4 - passed)); \
	    echo "own-checks-test: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]

# SRAM read staging flops beside their macros, on the finished layout unless given
STAGING_DB ?= $(FLOW_BUILD)/final.odb
.PHONY: check-staging
check-staging:
	@mkdir -p $(OWN_CHECKS_DIR)
	@STAGING_DB=$(STAGING_DB) openroad -exit -no_init -threads $(OWN_CHECKS_THREADS) scripts/check_staging.tcl \
	    > $(OWN_CHECKS_DIR)/staging.txt 2>&1; \
	    status=$$?; \
	    grep -E "^(Reading|PASS|FAIL|STAGING CHECK)" $(OWN_CHECKS_DIR)/staging.txt; \
	    if [ $$status -ne 0 ]; then echo "check_staging failed with status $$status, log in $(OWN_CHECKS_DIR)/staging.txt"; fi; \
	    exit $$status

# Write the worst-path excerpt at the slow corner, with every SRAM's worst read path
.PHONY: path-excerpt
path-excerpt:
	@mkdir -p $(OWN_CHECKS_DIR)
	@echo "Path excerpt on $(TIMING_CHECK_DB)"
	@$(call corner_report,path_excerpt,ss_100C_1v60,$(SLOW_SPEF))
