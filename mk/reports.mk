# ----------------------------------------------------------------------------
# reports.mk : extraction and the own reports on the routed block
# ----------------------------------------------------------------------------

REPORT_ODB    ?= $(BUILD)/$(LAYOUT).odb
REPORT_SPEF   ?= $(BUILD)/$(LAYOUT).spef
FLOORPLAN_ODB ?= $(BUILD)/2_floorplan.odb
PLACED_ODB    ?= $(BUILD)/5_dpl.odb
REPORTS     := $(BUILD)/reports
CASES       := build/reports/cases

REPORT_NAMES := clock_func_slow clock_func_fast clock_shift_slow clock_shift_fast \
                buses_slow buses_fast slvt outline hold_buffers

.PHONY: extract reports reports-cases

extract: $(REPORT_SPEF)

# ============================================================================
# Extraction
# ============================================================================

$(BUILD)/%.spef: $(BUILD)/%.odb flow/extract.tcl
	@mkdir -p $(LOGS)
	ODB=$(abspath $<) SPEF=$(abspath $@) $(OPENROAD) -log $(LOGS)/extract_$*.log flow/extract.tcl

# ============================================================================
# Reports
# ============================================================================

# report NAME, SCRIPT, ENVIRONMENT, INPUTS
define report
.PHONY: report-$(1)
report-$(1): $(4)
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/$(1).rpt
	@echo "report $(1)"
	@$(3) ODB=$(abspath $(REPORT_ODB)) REPORT=$(abspath $(REPORTS))/$(1).rpt \
	  $(OPENROAD) $(2) > $(LOGS)/report_$(1).log 2>&1; \
	  status=$$$$?; grep -E '^(MISS|PASS|FAIL)' $(REPORTS)/$(1).rpt; exit $$$$status
endef

TIMED := $(REPORT_ODB) $(REPORT_SPEF) $(LIBS)
SPEF_RUN = SPEF=$(abspath $(REPORT_SPEF))

$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call report,clock_$(mode)_$(corner),scripts/clock_report.tcl,$(SPEF_RUN) TIMING_CORNER=$(corner) TIMING_MODE=$(mode),$(TIMED)))))
$(foreach corner,slow fast,$(eval $(call report,buses_$(corner),scripts/bus_report.tcl,$(SPEF_RUN) TIMING_CORNER=$(corner),$(TIMED))))
$(eval $(call report,slvt,scripts/slvt_share.tcl,,$(REPORT_ODB)))
$(eval $(call report,hold_buffers,scripts/hold_buffers.tcl,,$(REPORT_ODB)))
$(eval $(call report,outline,scripts/outline_report.tcl,FLOORPLAN_ODB=$(abspath $(FLOORPLAN_ODB)),$(REPORT_ODB) $(FLOORPLAN_ODB)))

# Hold slack with the placement estimates that repair used against the
# extracted wires, at each corner, from which the hold margin is derived
.PHONY: hold-margin
hold-margin: $(foreach corner,slow fast,$(REPORTS)/hold_margin_$(corner).rpt)

$(REPORTS)/hold_margin_%.rpt: $(TIMED) scripts/hold_slack.tcl scripts/hold_margin.py
	@mkdir -p $(REPORTS) $(LOGS)
	ODB=$(abspath $(REPORT_ODB)) SPEF=placement TIMING_CORNER=$* HOLD_SLACKS=$(abspath $(REPORTS))/hold_estimated_$*.txt \
	  $(OPENROAD) -log $(LOGS)/hold_estimated_$*.log scripts/hold_slack.tcl
	ODB=$(abspath $(REPORT_ODB)) $(SPEF_RUN) TIMING_CORNER=$* HOLD_SLACKS=$(abspath $(REPORTS))/hold_extracted_$*.txt \
	  $(OPENROAD) -log $(LOGS)/hold_extracted_$*.log scripts/hold_slack.tcl
	python3 scripts/hold_margin.py $(REPORTS)/hold_estimated_$*.txt $(REPORTS)/hold_extracted_$*.txt > $@.new
	mv $@.new $@
	cat $@

# Every report runs even when one fails, and the verdicts are listed after.
reports:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix report-,$(REPORT_NAMES)); \
	status=$$?; \
	for name in $(REPORT_NAMES); do \
	  printf '%-18s %s\n' $$name "$$(tail -n 1 $(REPORTS)/$$name.rpt 2>/dev/null || echo 'no report')"; \
	done; \
	exit $$status

# ============================================================================
# Failing cases
# ============================================================================

# Each case gives a report a bad input, and passes only when the report
# fails with the expected message. Cases that change the database time it
# with placement estimates, because their own SPEF would need a routing.
define expect_failure
	@mkdir -p $(CASES)
	@if $(2) > $(CASES)/$(1).log 2>&1; then echo "case $(1): passed, a failure was expected"; exit 1; fi
	@grep -q '$(3)' $(CASES)/$(1).log || { echo "case $(1): failed without '$(3)'"; exit 1; }
	@echo "case $(1): failed as expected ($(3))"
endef

CASE_DIR = $(abspath $(CASES))

.PHONY: case-hold-margin case-no-spef case-limits case-clock-cut case-clock-slew case-bus-cut case-slvt case-outline case-unrouted case-hold-buffers case-hold-power

reports-cases: case-hold-margin case-no-spef case-limits case-clock-cut case-clock-slew case-bus-cut case-slvt case-outline case-unrouted case-hold-buffers case-hold-power

# A slack list without its header, as a truncated file would be
case-hold-margin:
	@mkdir -p $(CASES)
	@echo 'u_a/D 1.00' > $(CASES)/headless.txt
	$(call expect_failure,hold-margin,python3 scripts/hold_margin.py $(CASES)/headless.txt $(CASES)/headless.txt,not a hold slack file)

case-no-spef:
	$(call expect_failure,no-spef,ODB=$(abspath $(REPORT_ODB)) SPEF=$(CASE_DIR)/missing.spef $(OPENROAD) scripts/clock_report.tcl,no parasitics)

case-limits: $(REPORT_ODB)
	$(call expect_failure,limits,ODB=$(abspath $(REPORT_ODB)) SPEF=placement LIMIT_INSERTION=1 LIMIT_SKEW=1 LIMIT_FRAMER=1 $(OPENROAD) scripts/clock_report.tcl,MISS core_clk insertion)

case-clock-cut: $(REPORT_ODB)
	@mkdir -p $(CASES)
	ODB=$(abspath $(REPORT_ODB)) CASE_ODB=$(CASE_DIR)/clock_cut.odb $(OPENROAD) tests/cases/clock_cut.tcl > $(CASES)/clock_cut_make.log
	$(call expect_failure,clock-cut,ODB=$(CASE_DIR)/clock_cut.odb SPEF=placement $(OPENROAD) scripts/clock_report.tcl,hclk has no sinks)

case-clock-slew: $(REPORT_ODB)
	$(call expect_failure,clock-slew,ODB=$(abspath $(REPORT_ODB)) SPEF=placement SDC=$(CURDIR)/tests/cases/clock_slew.sdc $(OPENROAD) scripts/clock_report.tcl,pins over their slew limit)

case-bus-cut: $(REPORT_ODB)
	@mkdir -p $(CASES)
	ODB=$(abspath $(REPORT_ODB)) CASE_ODB=$(CASE_DIR)/bus_cut.odb $(OPENROAD) tests/cases/bus_cut.tcl > $(CASES)/bus_cut_make.log
	$(call expect_failure,bus-cut,ODB=$(CASE_DIR)/bus_cut.odb SPEF=placement $(OPENROAD) scripts/bus_report.tcl,lane 0 write pointer: no path)

case-slvt: $(REPORT_ODB)
	@mkdir -p $(CASES)
	ODB=$(abspath $(REPORT_ODB)) CASE_ODB=$(CASE_DIR)/slvt_swap.odb $(OPENROAD) tests/cases/slvt_swap.tcl > $(CASES)/slvt_swap_make.log
	$(call expect_failure,slvt,ODB=$(CASE_DIR)/slvt_swap.odb $(OPENROAD) scripts/slvt_share.tcl,MISS SLVT share)

# The placed database stands in for the floorplan, with its cells grown by
# buffering and repair, so the starting utilization is too high.
case-outline: $(REPORT_ODB) $(PLACED_ODB)
	$(call expect_failure,outline,ODB=$(abspath $(REPORT_ODB)) FLOORPLAN_ODB=$(abspath $(PLACED_ODB)) $(OPENROAD) scripts/outline_report.tcl,MISS starting utilization)

case-unrouted: $(PLACED_ODB)
	$(call expect_failure,unrouted,ODB=$(abspath $(PLACED_ODB)) SPEF=$(CASE_DIR)/unrouted.spef $(OPENROAD) flow/extract.tcl,have no routed wire)

# The placed database, before any repair, holds no hold buffer.
case-hold-buffers: $(PLACED_ODB)
	$(call expect_failure,hold-buffers,ODB=$(abspath $(PLACED_ODB)) $(OPENROAD) scripts/hold_buffers.tcl,MISS no hold buffer)

# Power figures of a sign-off run that does not exist
case-hold-power: $(REPORT_ODB)
	$(call expect_failure,hold-power,ODB=$(abspath $(REPORT_ODB)) POWER_REPORT=$(CASE_DIR)/missing.json $(OPENROAD) scripts/hold_buffers.tcl,no power figures)

# ============================================================================
# Estimates against extraction
# ============================================================================

# Global route estimates against OpenRCX net by net, and the clock gate
# load slew of the tree stage's estimate against extraction. Both read
# the databases as they stand and never build them, because a changed
# stamp would start the route stages again.
GRT_ODB    ?= $(BUILD)/7_grt.odb
FINAL_ODB  ?= $(BUILD)/6_final.odb
FINAL_SPEF ?= $(BUILD)/6_final.spef

.PHONY: rc-correlation gate-slew-correlation correlation-cases case-rc-guides case-rc-table case-gate-spef

rc-correlation:
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/rc_correlation.rpt
	RC_SIDE=estimate GRT_ODB=$(abspath $(GRT_ODB)) RC_TABLE=$(abspath $(REPORTS))/rc_estimate.txt \
	  $(OPENROAD) -log $(LOGS)/rc_estimate.log scripts/rc_correlation.tcl
	RC_SIDE=extracted ODB=$(abspath $(FINAL_ODB)) SPEF=$(abspath $(FINAL_SPEF)) RC_TABLE=$(abspath $(REPORTS))/rc_extracted.txt \
	  $(OPENROAD) -log $(LOGS)/rc_extracted.log scripts/rc_correlation.tcl
	REPORT=$(abspath $(REPORTS))/rc_correlation.rpt python3 scripts/rc_correlation.py \
	  $(REPORTS)/rc_estimate.txt $(REPORTS)/rc_extracted.txt $(REPORTS)/rc_nets.txt

gate-slew-correlation:
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/gate_slew_correlation.rpt
	ODB=$(abspath $(FINAL_ODB)) SPEF=$(abspath $(FINAL_SPEF)) REPORT=$(abspath $(REPORTS))/gate_slew_correlation.rpt \
	  $(OPENROAD) -log $(LOGS)/gate_slew_correlation.log scripts/gate_slew_correlation.tcl

# Bad inputs: the placed database has no route guides, a side table
# without its header line, and a missing SPEF
correlation-cases: case-rc-guides case-rc-table case-gate-spef

case-rc-guides:
	$(call expect_failure,rc-guides,RC_SIDE=estimate GRT_ODB=$(abspath $(PLACED_ODB)) RC_TABLE=$(CASE_DIR)/rc_estimate.txt $(OPENROAD) scripts/rc_correlation.tcl,have no route guides)

case-rc-table:
	@mkdir -p $(CASES)
	@printf 'net\tu_a/n1\n' > $(CASES)/rc_headless.txt
	$(call expect_failure,rc-table,REPORT=$(CASE_DIR)/rc_correlation.rpt python3 scripts/rc_correlation.py $(CASES)/rc_headless.txt $(CASES)/rc_headless.txt $(CASES)/rc_nets.txt,not an estimate table)

case-gate-spef:
	$(call expect_failure,gate-spef,ODB=$(abspath $(FINAL_ODB)) SPEF=$(CASE_DIR)/missing.spef REPORT=$(CASE_DIR)/gate_slew_correlation.rpt $(OPENROAD) scripts/gate_slew_correlation.tcl,missing.spef does not exist)
