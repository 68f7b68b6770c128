# ----------------------------------------------------------------------------
# Makefile : kavehlo_sar from RTL through the clock trees
# ----------------------------------------------------------------------------

DESIGN   := kavehlo_sar
BUILD    := build/$(DESIGN)
ORFS     := $(BUILD)/orfs
RESULTS  := $(ORFS)/results/asap7/$(DESIGN)/base
OBJECTS  := $(ORFS)/objects/asap7/$(DESIGN)/base
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
THREADS  := 4
ROUTE_THREADS := 8

# The signed-off layout is the routed block after the timing ECO. The
# block before it is read with LAYOUT=6_final.
LAYOUT   := 6_eco

# The platform assigns DONT_USE_CELLS outright, so the whole list goes on
# make's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS runs serially even under make -j. Its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets, so a parallel make starts Yosys twice
# on the same files.
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS) \
            NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD  = openroad -threads $(THREADS) -no_splash -exit

export FLOW_VARS := $(CURDIR)/$(BUILD)/vars.tcl
export BUILD_DIR := $(CURDIR)/$(BUILD)
export SDC_FUNC  := $(CURDIR)/constraints/func.sdc
export SDC_SHIFT := $(CURDIR)/constraints/shift.sdc
export TMPDIR    := /tmp

RTL    := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS := $(wildcard rtl/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv
LIBS   := $(BUILD)/lib/libraries.txt
COMMON := flow/open.tcl flow/libraries.tcl constraints/func.sdc $(BUILD)/vars.tcl $(LIBS)

.PHONY: synth floorplan pdn place cts repair route ci-flow check-floorplan FORCE

synth:     $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/5_dpl.odb
cts:       $(BUILD)/6_cts.odb
repair:    $(BUILD)/6_shift.odb
route:     $(BUILD)/7_route.odb

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

$(STAMPS)/1_synth: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth_memories.tcl constraints/func.sdc,$(DONT_USE))

# ORFS appends to an existing vars.tcl, which clean_synth keeps, so a second
# synthesis in one build folder wrote every variable twice. That changes the
# hash of vars.tcl in every stage's stamp and runs the whole flow again.
$(BUILD)/1_synth.odb: $(STAMPS)/1_synth
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	rm -f $(OBJECTS)/vars.tcl $(OBJECTS)/vars.sh $(OBJECTS)/vars.gdb
	PRESERVE_PATHS=1 $(ORFS_MAKE) vars
	cp $(OBJECTS)/vars.tcl $(BUILD)/vars.tcl
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(RESULTS)/1_synth.odb $@

$(BUILD)/vars.tcl: $(BUILD)/1_synth.odb

# Run-time copies of the sequential libraries, whose clock gates pass the
# clock when ENA or SE is held, as the sign-off run times them
$(STAMPS)/lib: FORCE $(BUILD)/vars.tcl
	$(call stamp,flow/seq_libs.py $(BUILD)/vars.tcl)

$(LIBS): $(STAMPS)/lib
	@mkdir -p $(@D)
	python3 flow/seq_libs.py $(BUILD)/lib --vars $(BUILD)/vars.tcl > $@.new
	mv $@.new $@

# ============================================================================
# Stages in OpenROAD
# ============================================================================

# stage OUTPUT, SCRIPT, INPUT[, ENVIRONMENT[, MORE INPUTS]]
define stage
$(STAMPS)/$(1): FORCE $(BUILD)/$(3) $(LIBS)
	$$(call stamp,$(BUILD)/$(3) $(2) $(COMMON) $(5),$(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(4) openroad -threads $$(or $$(THREADS_$(1)),$$(THREADS)) -no_splash -exit -log $(LOGS)/$(1).log $(2)
endef

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,1_synth.odb))
$(eval $(call stage,3_pdn,flow/pdn.tcl,2_floorplan.odb))
$(eval $(call stage,3_scan,flow/scan_replace.tcl,3_pdn.odb))
$(eval $(call stage,4_gpl,flow/place_global.tcl,3_scan.odb))
$(eval $(call stage,4_stitch,flow/scan_stitch.tcl,4_gpl.odb))
$(eval $(call stage,5_dpl,flow/place_detail.tcl,4_stitch.odb))
$(eval $(call stage,6_cts,flow/cts.tcl,5_dpl.odb))
$(eval $(call stage,6_scan,flow/scan_reorder.tcl,6_cts.odb))
$(eval $(call stage,6_repair,flow/repair.tcl,6_scan.odb,REPAIR_MODE=func))
$(eval $(call stage,6_shift,flow/repair.tcl,6_repair.odb,REPAIR_MODE=shift,constraints/shift.sdc))
$(eval $(call stage,7_grt,flow/route_global.tcl,6_shift.odb))
$(eval $(call stage,7_route,flow/route_detail.tcl,7_grt.odb))

# The routers run at their own fixed thread counts, so their results
# repeat. The detailed router's memory grows with its threads: at 8 it
# held 44 GB in its first iteration and was stopped by the kernel's
# out-of-memory killer on a 48 GB machine.
THREADS_7_grt   := $(ROUTE_THREADS)
THREADS_7_route := 6

# ============================================================================
# Checks
# ============================================================================

ci-flow: $(BUILD)/4_stitch.odb
	$(OPENROAD) -log $(LOGS)/ci_check.log flow/ci_check.tcl

check-floorplan: $(BUILD)/5_dpl.odb
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

.PHONY: xcheck scanshift

# Control outputs known after reset, in a four-state simulation of the RTL
xcheck:
	scripts/xcheck/xcheck.sh

# Every chain of the placed netlist shifts at its own length
scanshift: $(BUILD)/5_dpl.odb
	scripts/scanshift/scanshift.sh

# The same on the final netlist, with the chains restitched after the tree
.PHONY: scanshift-final
scanshift-final: $(BUILD)/$(LAYOUT).odb
	DATABASE=$(BUILD)/$(LAYOUT).odb CHAIN_LOG=$(LOGS)/6_scan.log scripts/scanshift/scanshift.sh

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

# The CI-only runs of signoff and the case benches take every core, since
# no result of theirs depends on the count. The flow stages keep THREADS.
CI_JOBS    ?= $(shell nproc)
CI_SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(CI_JOBS)

.PHONY: ci ci-bench ci-early model image

# .ci/run makes these with -j and -k. The flow through placement is the
# longest chain, so its targets come first and start first.
ci: ci-flow check-floorplan scanshift ci-early ci-bench bench-cases client-counts-ci lib-cases \
    router-cases xcheck

ci-bench:
	$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Bench runs that must fail: a core clock slower than the lanes, a framer
# that reads large_client's clients 2% slow, a long run that does not end in
# BENCH PASS, insertion at any accumulator level, and gathered framer reads
# outside the request rule. Both scripts run the one
# plain bench built here, and both run even when the first fails.
CASE_BENCH_DIR := build/tb/cases
CASE_BENCH     := $(CASE_BENCH_DIR)/obj/bench

$(CASE_BENCH): design.json $(RTL) $(BENCH_MODELS) model/kavehlo_sar_model.sv tb/kavehlo_sar_tb.sv \
               tests/cases/bench_build.sh
	CI_JOBS=$(CI_JOBS) sh tests/cases/bench_build.sh $(CASE_BENCH_DIR) tb/kavehlo_sar_tb.sv

.PHONY: bench-cases
bench-cases: $(CASE_BENCH)
	@status=0; \
	CI_JOBS=$(CI_JOBS) BINARY=$(CASE_BENCH) sh tests/cases/bench_bad_inputs.sh || status=1; \
	BINARY=$(CASE_BENCH) sh tests/cases/framer_rule.sh || status=1; \
	exit $$status

# ============================================================================
# Client counts
# ============================================================================

# The large_client run (specification, section 8.2) on a bench built at each
# NUM_CLIENTS from 4 to 8, each in its own folder at -O0 (CLIENT_OPT). Case a
# is calendar A of the run with the lanes at +98.7 ppm and the core clock at
# +102.2 ppm, case b calendar B at +30.3 and +75.8 ppm, and cases c and d
# swap the offsets. The bench derives the calendar at fewer than eight
# clients. Each run passes only when its last line is BENCH PASS and no line
# reports a failure; the verdicts are printed together at the end.
CLIENT_COUNTS     := 4 5 6 7 8
CLIENT_DIR        := build/tb/clients
CLIENT_OPT        ?= -O0
CLIENT_BUILD_JOBS ?= $(CI_JOBS)
CLIENT_JOBS       ?= $(CI_JOBS)
CLIENT_US         ?= 45
CLIENT_SEEDS      ?= 1 2 3
CLIENT_CAL_A      := 1102411111111111111153111171116111111111
CLIENT_CAL_B      := 7772777777777177077767777777747377777775
CLIENT_ARGS_a     := +calendar=$(CLIENT_CAL_A) +lane_ppm=98.7 +core_ppm=102.2
CLIENT_ARGS_b     := +calendar=$(CLIENT_CAL_B) +lane_ppm=30.3 +core_ppm=75.8
CLIENT_ARGS_c     := +calendar=$(CLIENT_CAL_A) +lane_ppm=30.3 +core_ppm=75.8
CLIENT_ARGS_d     := +calendar=$(CLIENT_CAL_B) +lane_ppm=98.7 +core_ppm=102.2

# client_run COUNT,CASE,SEED,MICROSECONDS,BENCH: one run as one argument
client_run = '$(1)$(2)_seed$(3) $(5) +test=large_client $(CLIENT_ARGS_$(2)) +run_us=$(4) +verilator+seed+$(3)'

$(CLIENT_DIR)/%/obj/bench: design.json $(RTL) $(BENCH_MODELS) model/kavehlo_sar_model.sv \
                           tb/kavehlo_sar_tb.sv tests/cases/bench_build.sh
	CI_JOBS=$(CLIENT_BUILD_JOBS) BENCH_OPT=$(CLIENT_OPT) \
	  sh tests/cases/bench_build.sh $(CLIENT_DIR)/$* tb/kavehlo_sar_tb.sv $*

# The full set, outside CI: every count, case and seed over CLIENT_US
# microseconds
CLIENT_RUNS = $(foreach n,$(CLIENT_COUNTS),$(foreach c,a b c d,$(foreach s,$(CLIENT_SEEDS),\
                $(call client_run,$(n),$(c),$(s),$(CLIENT_US),$(CLIENT_DIR)/$(n)/obj/bench))))

.PHONY: client-counts client-counts-ci
client-counts: $(foreach n,$(CLIENT_COUNTS),$(CLIENT_DIR)/$(n)/obj/bench) tests/cases/client_counts.sh
	@CLIENT_JOBS=$(CLIENT_JOBS) sh tests/cases/client_counts.sh $(CLIENT_DIR)/runs $(CLIENT_RUNS)

# The part in CI, over 16 us: cases a and b at eight clients, two seeds each,
# both at four clients, case a at five and case d at seven. On the 1.0 RTL
# each of these seeds loses blocks by about 11 us at eight and at seven
# clients. Four clients run on the case bench of bench-cases, which is built
# at the default count.
CLIENT_CI_RUNS = $(call client_run,8,a,1,16,$(CLIENT_DIR)/8/obj/bench) \
                 $(call client_run,8,a,2,16,$(CLIENT_DIR)/8/obj/bench) \
                 $(call client_run,8,b,2,16,$(CLIENT_DIR)/8/obj/bench) \
                 $(call client_run,8,b,3,16,$(CLIENT_DIR)/8/obj/bench) \
                 $(call client_run,7,d,2,16,$(CLIENT_DIR)/7/obj/bench) \
                 $(call client_run,5,a,1,16,$(CLIENT_DIR)/5/obj/bench) \
                 $(call client_run,4,a,1,16,$(CASE_BENCH)) \
                 $(call client_run,4,b,1,16,$(CASE_BENCH))

client-counts-ci: $(CASE_BENCH) $(foreach n,5 7 8,$(CLIENT_DIR)/$(n)/obj/bench) \
                  tests/cases/client_counts.sh
	@CLIENT_JOBS=$(CLIENT_JOBS) sh tests/cases/client_counts.sh $(CLIENT_DIR)/ci $(CLIENT_CI_RUNS)

# The run-time library copies refuse a gate without its condition, a file
# without gates, and a list without sequential libraries.
.PHONY: lib-cases
lib-cases:
	sh tests/cases/seq_libs_cases.sh

# The router-report check of the ECO route refuses a report with
# violations, a missing one and one it cannot read.
.PHONY: router-cases
router-cases:
	bash tests/cases/router_report.sh

ci-early: $(BUILD)/4_stitch.odb
	$(CI_SIGNOFF) --early $(BUILD)/4_stitch.odb

# Accumulator and queue depth search, outside CI. The case loop sits in an
# initial block, which Verilator builds with OPT_SLOW, so both levels are set.
model:
	verilator --binary --top-module depth_search -Mdir build/depth/obj \
	  -MAKEFLAGS 'OPT_SLOW=-O2 OPT_FAST=-O2' rtl/kavehlo_sar_pkg.sv model/depth_search.sv
	build/depth/obj/Vdepth_search +clients=4

# Layout picture of a stage's database for the run records
IMAGE       ?= runs/picture.png
IMAGE_STAGE ?= 5_dpl

image: $(BUILD)/$(IMAGE_STAGE).odb
	ODB=$(BUILD)/$(IMAGE_STAGE).odb IMAGE=$(CURDIR)/$(BUILD)/layout_full.png WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl
	convert $(BUILD)/layout_full.png -resize 640x -colors 64 $(IMAGE)

# ============================================================================
# Long bench runs
# ============================================================================

# Runs over several overhead frames of 104.8 us each, made by make signoff
# and kept out of design.json and CI, because the mutant check repeats every
# bench run for each mutant
LONG_RUNS   := overhead_frames marker_misses frame_crc calendar_vote saturation
LONG_DIR    := build/tb/long_runs
LONG_BENCH  := $(LONG_DIR)/obj/bench
BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(LONG_DIR)/obj/bench: design.json $(RTL) $(BENCH_MODELS) model/kavehlo_sar_model.sv tb/kavehlo_sar_tb.sv
	@mkdir -p $(LONG_DIR)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(THREADS) \
	  --top-module kavehlo_sar_tb -Mdir $(LONG_DIR)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_FILES) \
	  model/kavehlo_sar_model.sv tb/kavehlo_sar_tb.sv > $(LONG_DIR)/build.log 2>&1

# A run passes when its last line before Verilator's own report is BENCH
# PASS and no line reports a failure. Every run is made before the verdict.
.PHONY: long-runs
long-runs: $(LONG_BENCH)
	@status=0; \
	for run in $(LONG_RUNS); do \
	  log=$(LONG_DIR)/$$run.log; \
	  $(LONG_BENCH) +verilator+seed+1 +test=$$run +period_ns=0.96 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: $$last"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff

# The hand-off views, which the sign-off run holds equal to the committed
# copies, the whole sign-off run in both modes, then the project's own
# checks on the routed block. Every part runs even when one fails, and the target
# fails when any did.
signoff: $(BUILD)/$(LAYOUT).gds $(BUILD)/$(LAYOUT).spef
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) -D layout=$(LAYOUT) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k reports reports-cases scanshift-final xcheck long-runs || status=1; \
	exit $$status

# ============================================================================
# Final stages, hand-off views
# ============================================================================

include mk/final.mk
include mk/reports.mk
include mk/views.mk
