# ----------------------------------------------------------------------------
# final.mk : filler, final views, GDS and the timing ECO
# ----------------------------------------------------------------------------

.PHONY: final gds eco final-cases

final: $(BUILD)/6_final.odb
gds:   $(BUILD)/6_final.gds
eco:   $(BUILD)/6_eco.gds

# ============================================================================
# Filler and final views
# ============================================================================

$(eval $(call stage,6_final,flow/final.tcl,7_route.odb))

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# ============================================================================
# GDS
# ============================================================================

GDS_SCRIPTS := flow/gds/tech.sh flow/gds/stream.sh flow/gds/check_gds.py
LYT         := $(BUILD)/gds/klayout.lyt

# The LEF paths in the technology file count from the folder of the DEFs.
$(LYT): flow/gds/tech.sh $(BUILD)/vars.tcl
	flow/gds/tech.sh $(BUILD) $@

# gds NAME: build/kavehlo_sar/NAME.gds from NAME.def
define gds
$(STAMPS)/$(1).gds: FORCE $(BUILD)/$(1).def $(LYT)
	$$(call stamp,$(BUILD)/$(1).def $(LYT) $(GDS_SCRIPTS))

$(BUILD)/$(1).gds: $(STAMPS)/$(1).gds
	flow/gds/stream.sh $(BUILD)/$(1).def $(LYT) $$@
endef

$(eval $(call gds,6_final))
$(eval $(call gds,6_eco))

# ============================================================================
# Timing ECO
# ============================================================================

# The first session lists the shift mode's violating endpoints, and the
# second repairs both modes' lists with func timed.
$(STAMPS)/6_eco: FORCE $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(LIBS)
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/eco.tcl constraints/shift.sdc $(COMMON))

# The repair session writes 6_eco_placed, and the route session, which
# loads no parasitics, routes it at its own fixed thread count.
THREADS_6_eco_route := 6

$(BUILD)/6_eco_placed.odb: $(STAMPS)/6_eco
	@mkdir -p $(LOGS)
	ECO_LIST=shift $(OPENROAD) -log $(LOGS)/6_eco_list.log flow/eco.tcl
	$(OPENROAD) -log $(LOGS)/6_eco.log flow/eco.tcl

$(STAMPS)/6_eco_route: FORCE $(BUILD)/6_eco_placed.odb
	$(call stamp,$(BUILD)/6_eco_placed.odb flow/eco_route.tcl flow/router_report.tcl $(COMMON),$(THREADS_6_eco_route))

$(BUILD)/6_eco.odb: $(STAMPS)/6_eco_route
	@mkdir -p $(LOGS) $(BUILD)/reports
	openroad -threads $(THREADS_6_eco_route) -no_splash -exit -log $(LOGS)/6_eco_route.log flow/eco_route.tcl

$(BUILD)/6_eco.def $(BUILD)/6_eco.v: $(BUILD)/6_eco.odb

# ============================================================================
# Bad inputs
# ============================================================================

# final.tcl on a database with one cell unplaced, and stream.sh and
# check_gds.py on broken settings, DEF and GDS. Each must fail.
final-cases: $(BUILD)/6_final.gds
	$(OPENROAD) tests/cases/final_unplaced.tcl
	! BUILD_DIR=$(CURDIR)/build/gds/cases/unplaced $(OPENROAD) -log build/gds/cases/final_unplaced.log flow/final.tcl
	grep -q 'FLW-0070' build/gds/cases/final_unplaced.log
	DEF=$(BUILD)/6_final.def tests/cases/gds_cases.sh
