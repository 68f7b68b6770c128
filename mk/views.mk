# ----------------------------------------------------------------------------
# views.mk : hand-off views and the four-copy integration run
# ----------------------------------------------------------------------------

VIEWS_DB   ?= $(BUILD)/$(LAYOUT).odb
VIEWS_SPEF ?= $(BUILD)/$(LAYOUT).spef
VIEWS_GDS  ?= $(BUILD)/$(LAYOUT).gds
HANDOFF    ?= $(BUILD)/handoff

VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(HANDOFF) \
            $(OPENROAD)

# Committed in handoff/, the rest stays in the build
COMMITTED := kavehlo_sar.lef kavehlo_sar_ss.lib kavehlo_sar_ff.lib \
             kavehlo_sar_func_ss.sdc kavehlo_sar_func_ff.sdc \
             kavehlo_sar_shift_ss.sdc kavehlo_sar_shift_ff.sdc
BUILT     := $(COMMITTED) kavehlo_sar.v kavehlo_sar.spef kavehlo_sar.gds \
             framer_ss.rpt framer_ff.rpt

.PHONY: views handoff handoff-reports check-lef check-lef-faults pin-table integration integration-faults

views: $(addprefix $(HANDOFF)/,$(BUILT)) check-lef

# Copies the text views into handoff/ for the chip team
handoff: views
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(COMMITTED)) handoff/

# Bus report (Gray buses and the bridge crossings from hclk) and clock
# report (every framer-port register) of the layout, made again here so
# that the copies come from the database that the views come from
HANDOFF_REPORTS := buses_slow buses_fast clock_func_slow clock_func_fast

handoff-reports: $(addprefix report-,$(HANDOFF_REPORTS))
	mkdir -p handoff/reports
	cp $(addprefix $(REPORTS)/,$(addsuffix .rpt,$(HANDOFF_REPORTS))) handoff/reports/

# ============================================================================
# Layout views
# ============================================================================

$(HANDOFF)/kavehlo_sar.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kavehlo_sar.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kavehlo_sar.lef $(HANDOFF)/kavehlo_sar.v &: $(VIEWS_DB) flow/views/abstract.tcl
	@mkdir -p $(HANDOFF)/logs
	$(VIEWS_RUN) -log $(HANDOFF)/logs/abstract.log flow/views/abstract.tcl

check-lef: $(HANDOFF)/kavehlo_sar.lef $(HANDOFF)/kavehlo_sar.v
	VIEWS_LEF=$(HANDOFF)/kavehlo_sar.lef VIEWS_NETLIST=$(HANDOFF)/kavehlo_sar.v \
	  $(OPENROAD) -log $(HANDOFF)/logs/check_lef.log flow/views/check_lef.tcl

# The check must reject each damaged copy of the abstract.
check-lef-faults: $(HANDOFF)/kavehlo_sar.lef $(HANDOFF)/kavehlo_sar.v
	tests/cases/lef_faults.sh $(HANDOFF)

# Pin table of the integration notes
pin-table: $(HANDOFF)/kavehlo_sar.lef
	VIEWS_LEF=$< VIEWS_TABLE=doc/integration_pins.inc $(OPENROAD) flow/views/pin_table.tcl

# ============================================================================
# Timing views, one corner a session
# ============================================================================

TIMING_INPUTS := $(VIEWS_DB) $(VIEWS_SPEF) flow/views/load.tcl flow/views/timing.tcl flow/libraries.tcl $(LIBS)

$(HANDOFF)/kavehlo_sar_%.lib $(HANDOFF)/kavehlo_sar_func_%.sdc: $(TIMING_INPUTS) constraints/handoff/func.sdc
	@mkdir -p $(HANDOFF)/logs
	VIEWS_MODE=func VIEWS_CORNER=$* $(VIEWS_RUN) -log $(HANDOFF)/logs/func_$*.log flow/views/timing.tcl

$(HANDOFF)/kavehlo_sar_shift_%.sdc: $(TIMING_INPUTS) constraints/handoff/shift.sdc
	@mkdir -p $(HANDOFF)/logs
	VIEWS_MODE=shift VIEWS_CORNER=$* $(VIEWS_RUN) -log $(HANDOFF)/logs/shift_$*.log flow/views/timing.tcl

# Framer-port slack of the model against the block's own timing
$(HANDOFF)/framer_%.rpt: $(HANDOFF)/kavehlo_sar_%.lib $(HANDOFF)/kavehlo_sar_func_%.sdc \
                         $(HANDOFF)/kavehlo_sar.lef flow/views/framer.tcl
	VIEWS_SIDE=block VIEWS_CORNER=$* $(VIEWS_RUN) -log $(HANDOFF)/logs/framer_block_$*.log flow/views/framer.tcl
	VIEWS_SIDE=model VIEWS_CORNER=$* $(VIEWS_RUN) -log $(HANDOFF)/logs/framer_model_$*.log flow/views/framer.tcl
	cat $@

# ============================================================================
# Integration
# ============================================================================

# Four copies from the abstract and the models alone, placed, routed
# globally and timed against the hand-off constraints at each corner. Both
# corners run when one fails, and the target fails when either did.
INTEGRATION_VIEWS ?= handoff
INTEGRATION_OUT   ?= $(BUILD)/integration

INTEGRATION_RUN = INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_OUT=$(INTEGRATION_OUT) \
                  $(OPENROAD)

integration:
	@mkdir -p $(INTEGRATION_OUT)
	tclsh flow/views/wrapper.tcl $(INTEGRATION_VIEWS)/kavehlo_sar.lef 4 $(INTEGRATION_OUT)/top.v
	$(INTEGRATION_RUN) -log $(INTEGRATION_OUT)/floorplan.log tests/integration/floorplan.tcl
	@status=0; \
	for corner in ss ff; do \
	  INTEGRATION_CORNER=$$corner $(INTEGRATION_RUN) -log $(INTEGRATION_OUT)/timing_$$corner.log \
	    tests/integration/timing.tcl || { echo "integration: timing at $$corner failed"; status=1; }; \
	done; \
	exit $$status

# The run must reject copies inside each other's halo and a missed budget.
integration-faults:
	tests/cases/integration_faults.sh $(INTEGRATION_VIEWS)
