# ============================================================================
# Makefile : MDU block flow from RTL to GDS
# ============================================================================

SHELL      := /bin/bash
BUILD_DIR  := build/mdu
THREADS    := 8

# Detailed routing runs alone and takes most of the machine
ROUTE_THREADS := 14
# The entry count is set once, in the flow configuration; an ENTRIES given
# on the command line that differs stops the flow there.
ENTRIES    := $(shell sed -n 's/^set ::entries  *\([0-9][0-9]*\) *$$/\1/p' flow/config.tcl)
ifeq ($(ENTRIES),)
$(error flow/config.tcl sets no ::entries that the Makefile can read)
endif
FLOW_HOME  ?= /opt/orfs/flow

export BUILD_DIR THREADS ENTRIES FLOW_HOME

STAMPS     := $(BUILD_DIR)/stamps
LOGS       := $(BUILD_DIR)/logs
REPORTS    := $(BUILD_DIR)/reports
KIT        := $(FLOW_HOME)/platforms/asap7
STAMP      := flow/stamp.sh
CONFIG     := flow/config.tcl
FLOW_SDC   := constraints/mdu_func.sdc
PIN_ORDER  := $(wildcard constraints/*.pins)
OPENROAD   := openroad -exit -no_init -threads $(THREADS)

YOSYS_VERSION    := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

RTL := $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v))

KIT_INPUTS := $(sort $(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_[LR]VT_*))) \
              $(wildcard $(KIT)/lef/asap7_tech_*.lef $(KIT)/lef/asap7sc7p5t_28_[LR]_*.lef) \
              $(wildcard $(KIT)/gds/asap7sc7p5t_28_[LR]_*.gds) \
              $(foreach macro,fakeram7_256x32 fakeram7_128x64,$(KIT)/lef/$(macro).lef $(KIT)/lib/NLDM/$(macro).lib)

# A failing step prints the end of its log
run_logged = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }

# The project's clock report on a stage's database: CLOCK_PARASITICS is
# placement, global_route or a SPEF file
clock_report = BUILD_DIR=$(BUILD_DIR) CLOCK_DB=$(1) CLOCK_PARASITICS=$(2) CLOCK_REPORT=$@ \
               $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/$(3).log 2>&1 || { tail -n 20 $(LOGS)/$(3).log; exit 1; }

slvt_report = SLVT_INPUT=$(1) openroad -exit -no_init scripts/slvt_report.tcl > $@ 2>&1 \
              || { sed -n '/^SLVT report/,$$p' $@; exit 1; }; tail -n 1 $@

.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan place cts grt route eco finish test test-slvt test-checks test-bench-rules check-floorplan test-floorplan ci model \
        early early-synth signoff clean FORCE

all: finish

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

tech: $(BUILD_DIR)/tech/tech_vars.tcl

$(STAMPS)/tech.inputs.sha: FORCE
	@$(STAMP) $@ flow/tech.tcl $(KIT_INPUTS)

$(BUILD_DIR)/tech/tech_vars.tcl: $(STAMPS)/tech.inputs.sha
	@mkdir -p $(LOGS)
	$(call run_logged,tclsh flow/tech.tcl,tech)
	@tail -n 1 $(LOGS)/tech.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(REPORTS)/synth_slvt.txt

$(STAMPS)/synth.inputs.sha: $(BUILD_DIR)/tech/tech_vars.tcl FORCE
	@$(STAMP) $@ -s ENTRIES=$(ENTRIES) -s "$(YOSYS_VERSION)" -c $(CONFIG) Synthesis \
	    -t flow/synth.tcl $(STAMPS)/tech.inputs.sha $(RTL)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.inputs.sha
	@mkdir -p $(LOGS)
	$(call run_logged,yosys -c flow/synth.tcl,synth)
	@sed -n 's/^ *Chip area for module .*: /synth: cell area (um2) /p' $(REPORTS)/synth_stat.txt

$(REPORTS)/synth_slvt.txt: $(BUILD_DIR)/1_synth.v scripts/slvt_report.tcl
	@$(call slvt_report,$<)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMPS)/floorplan.inputs.sha: $(REPORTS)/synth_slvt.txt FORCE
	@$(STAMP) $@ -s THREADS=$(THREADS) -s "openroad $(OPENROAD_VERSION)" -c $(CONFIG) "Power grid" \
	    -t flow/floorplan.tcl $(FLOW_SDC) $(PIN_ORDER) $(STAMPS)/tech.inputs.sha $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.inputs.sha
	$(call run_logged,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@scripts/check_stage_log.sh $(LOGS)/floorplan.log || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD_DIR)/3_place.odb

$(STAMPS)/place.inputs.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ -s THREADS=$(THREADS) -s "openroad $(OPENROAD_VERSION)" -c $(CONFIG) "Placement and scan" \
	    -t flow/place.tcl $(FLOW_SDC) $(STAMPS)/tech.inputs.sha $<

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.inputs.sha
	$(call run_logged,$(OPENROAD) flow/place.tcl,place)
	@scripts/check_stage_log.sh $(LOGS)/place.log || { rm -f $@; exit 1; }
	@cat $(REPORTS)/place.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(REPORTS)/cts_slvt.txt $(REPORTS)/cts_clock.txt

$(STAMPS)/cts.inputs.sha: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ -s THREADS=$(THREADS) -s "openroad $(OPENROAD_VERSION)" -c $(CONFIG) "Clock tree" \
	    -t flow/cts.tcl $(FLOW_SDC) $(STAMPS)/tech.inputs.sha $<

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.inputs.sha
	$(call run_logged,$(OPENROAD) flow/cts.tcl,cts)
	@scripts/check_stage_log.sh $(LOGS)/cts.log || { rm -f $@; exit 1; }

$(REPORTS)/cts_slvt.txt: $(BUILD_DIR)/4_cts.odb scripts/slvt_report.tcl
	@$(call slvt_report,$<)

CLOCK_SCRIPTS := scripts/clock_report.tcl scripts/report_load.tcl

$(REPORTS)/cts_clock.txt: $(BUILD_DIR)/4_cts.odb $(CLOCK_SCRIPTS)
	@$(call clock_report,$<,placement,cts_clock)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

grt: $(BUILD_DIR)/5_1_grt.odb $(REPORTS)/grt_clock.txt

$(REPORTS)/grt_clock.txt: $(BUILD_DIR)/5_1_grt.odb $(CLOCK_SCRIPTS)
	@$(call clock_report,$<,global_route,grt_clock)

$(STAMPS)/grt.inputs.sha: $(REPORTS)/cts_slvt.txt FORCE
	@$(STAMP) $@ -s THREADS=$(THREADS) -s "openroad $(OPENROAD_VERSION)" -c $(CONFIG) Routing \
	    -t flow/grt.tcl $(FLOW_SDC) $(STAMPS)/tech.inputs.sha $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.inputs.sha
	$(call run_logged,$(OPENROAD) flow/grt.tcl,grt)
	@scripts/check_stage_log.sh $(LOGS)/grt.log || { rm -f $@; exit 1; }
	@cat $(REPORTS)/route_grt.txt

route: $(REPORTS)/route_slvt.txt

$(STAMPS)/route.inputs.sha: $(BUILD_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ -s ROUTE_THREADS=$(ROUTE_THREADS) -s "openroad $(OPENROAD_VERSION)" -c $(CONFIG) Routing \
	    -t flow/route.tcl $(FLOW_SDC) $(STAMPS)/tech.inputs.sha $(BUILD_DIR)/5_1_grt.odb

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.inputs.sha
	$(call run_logged,THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl,route)

$(REPORTS)/route_slvt.txt: $(BUILD_DIR)/5_route.odb scripts/slvt_report.tcl
	@$(call slvt_report,$<)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

eco: $(REPORTS)/eco_slvt.txt

# Rounds of the ECO stage at most, each on the best routed database so far
# (scripts/eco_rounds.sh keeps the best). On run 019's routed database one
# round took setup from -17.5 to -5.25 ps; the paths left ran through cells
# that the first round's size guard held. The rounds end at the first one
# after round 1 that does not better the best (round 2's wider guard runs
# even when round 1 gains nothing, as in run 022), so the bound only caps
# the stage's time when each round gains a little and none reaches zero.
ECO_ROUNDS := 5
# Score (worst of setup at SS, hold at FF and SS, own extraction) at which
# the rounds stop: sign-off read up to 4.5 ps below the stage's extraction
# in run 022 (scripts/eco_rounds.sh)
ECO_TARGET_PS := 5

$(STAMPS)/eco.inputs.sha: $(REPORTS)/route_slvt.txt FORCE
	@$(STAMP) $@ -s ROUTE_THREADS=$(ROUTE_THREADS) -s ECO_ROUNDS=$(ECO_ROUNDS) -s ECO_TARGET_PS=$(ECO_TARGET_PS) -s "openroad $(OPENROAD_VERSION)" -c $(CONFIG) ECO \
	    -t flow/eco.tcl flow/eco_extract.tcl scripts/eco_rounds.sh $(FLOW_SDC) $(STAMPS)/tech.inputs.sha $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.inputs.sha
	$(call run_logged,THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_extract.tcl,eco_extract)
	$(call run_logged,scripts/eco_rounds.sh $(ECO_ROUNDS) $(ROUTE_THREADS) $(ECO_TARGET_PS),eco)
	@scripts/check_stage_log.sh $(LOGS)/eco.log || { rm -f $@; exit 1; }
	@cat $(REPORTS)/eco.txt

$(REPORTS)/eco_slvt.txt: $(BUILD_DIR)/5_3_eco.odb scripts/slvt_report.tcl
	@$(call slvt_report,$<)

# ----------------------------------------------------------------------------
# Finish and GDS
# ----------------------------------------------------------------------------

finish: $(REPORTS)/final_slvt.txt $(REPORTS)/final_clock.txt

# ECO=1 (the default) finishes the database of the ECO stage, ECO=0 the
# routed database as it is. In run 014 the ECO stage's GDS failed DRC: the
# stage extracted parasitics before it wrote its database, and extraction
# drops the router's patch shapes (run 016). The stage now writes its
# database first. Its repairs took setup from -15.3 to -24.0 ps in run 016,
# because pin swaps dropped the extracted parasitics of the nets they moved
# and the repair was timed on ideal wires; since run 019 it sizes without
# pin swaps and estimates every net whose pins changed.
ECO := 1
ifeq ($(ECO),1)
FINISH_FROM := 5_3_eco
else
FINISH_FROM := 5_route
endif

$(STAMPS)/finish.inputs.sha: $(REPORTS)/$(if $(filter 1,$(ECO)),eco,route)_slvt.txt FORCE
	@$(STAMP) $@ -s THREADS=$(THREADS) -s "openroad $(OPENROAD_VERSION)" -s FINISH_FROM=$(FINISH_FROM) \
	    $(CONFIG) -t flow/finish.tcl $(FLOW_SDC) $(STAMPS)/tech.inputs.sha $(BUILD_DIR)/$(FINISH_FROM).odb

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.inputs.sha
	$(call run_logged,FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl,finish)

$(REPORTS)/final_slvt.txt: $(BUILD_DIR)/6_final.odb scripts/slvt_report.tcl
	@$(call slvt_report,$<)

$(REPORTS)/final_clock.txt: $(BUILD_DIR)/6_final.odb $(CLOCK_SCRIPTS)
	@$(call clock_report,$<,$(BUILD_DIR)/6_final.spef,final_clock)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        := $(BUILD_DIR)/views
VIEW_CORNERS := SS FF
VIEW_FILES   := $(VIEWS)/mdu.lef $(VIEWS)/mdu.v $(VIEWS)/mdu.pins \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdu_$(corner).lib $(VIEWS)/mdu_$(corner).spef) \
                $(VIEWS)/mdu_func.sdc $(VIEWS)/mdu_shift.sdc

.PHONY: views
views: $(VIEW_FILES)

# The timing models against the port budgets and sign-off's port slacks.
# Differences are reported (exit 1), and an unreadable view fails (exit 2).
# TT power of the sign-off workload by group, from sign-off's activity
.PHONY: power-split
power-split: $(REPORTS)/final_slvt.txt
	@BUILD_DIR=$(BUILD_DIR) POWER_DB=$(BUILD_DIR)/6_final.odb POWER_PARASITICS=$(BUILD_DIR)/6_final.spef \
	    POWER_ACTIVITY=build/signoff/mdu/activity/activity.tcl POWER_REPORT=$(REPORTS)/power_split.txt \
	    $(OPENROAD) scripts/power_split.tcl > $(LOGS)/power_split.log 2>&1 \
	    || { tail -n 20 $(LOGS)/power_split.log; exit 1; }
	@cat $(REPORTS)/power_split.txt

.PHONY: views-compare
views-compare: $(VIEW_FILES)
	@python3 scripts/compare_views.py $(VIEWS) build/signoff/mdu > $(REPORTS)/views_compare.txt 2>&1; \
	status=$$?; tail -n 12 $(REPORTS)/views_compare.txt; [ $$status -le 1 ]

$(VIEWS)/mdu.lef: $(REPORTS)/final_slvt.txt flow/views_abstract.tcl
	@mkdir -p $(VIEWS)
	$(call run_logged,$(OPENROAD) flow/views_abstract.tcl,views_abstract)

# One corner a process, so that each model keeps its own clock-to-output
$(VIEWS)/mdu_%.lib $(VIEWS)/mdu_%.spef: $(REPORTS)/final_slvt.txt flow/views_corner.tcl $(FLOW_SDC)
	@mkdir -p $(VIEWS)
	$(call run_logged,VIEWS_CORNER=$* $(OPENROAD) flow/views_corner.tcl,views_$*)

$(VIEWS)/mdu.v: $(REPORTS)/final_slvt.txt
	@mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/6_final.v $@

$(VIEWS)/%: constraints/%
	@mkdir -p $(VIEWS)
	cp $< $@

# ----------------------------------------------------------------------------
# Tests and sign-off
# ----------------------------------------------------------------------------

test: test-slvt test-checks test-floorplan test-scan-sim test-xcheck test-bench-rules

# Bad-input runs of the bench: each breaks a rule that the core keeps, and the
# reference model must report it. A case that breaks no rule must be reported
# as not caught.
test-bench-rules:
	@mkdir -p $(LOGS)
	@scripts/bench_rules.sh
	@BENCH_RULE_CASES=none scripts/bench_rules.sh > $(LOGS)/bench_rules_none.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-bench-rules: a case that breaks no rule gave exit $$status"; exit 1; fi; \
	echo "test-bench-rules: a case that breaks no rule is reported as not caught, as it must"

# The stage log check must fail on a constraint that matches nothing, on an
# unconstrained endpoint and on a buffer insertion with no loads, and pass on
# a clean log
test-checks:
	@for case in unmatched unconstrained no_loads; do \
	    scripts/check_stage_log.sh tests/cases/stage_log_$$case.log > /dev/null; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "test-checks: stage_log_$$case.log gave exit $$status"; exit 1; fi; \
	    echo "test-checks: tests/cases/stage_log_$$case.log fails, as it must"; \
	done
	@scripts/check_stage_log.sh tests/cases/stage_log_clean.log
	@echo "test-checks: tests/cases/stage_log_clean.log passes"

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

.PHONY: scan-sim test-scan-sim xcheck test-xcheck

SCAN_NETLIST := $(BUILD_DIR)/3_place.v
SCAN_CHAINS  := $(REPORTS)/scan_chains.txt
SCAN_FAULTS  := break swap

scan-sim: $(BUILD_DIR)/3_place.odb
	@python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(BUILD_DIR)/scan_sim

# A broken link and a swap of two flops in one chain must each fail the
# shift simulation, with exit 1 and not for a tool problem
test-scan-sim: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/scan_sim_cases $(LOGS)
	@for fault in $(SCAN_FAULTS); do \
	  python3 tests/cases/scan_chain_fault.py $$fault $(SCAN_NETLIST) $(SCAN_CHAINS) \
	      $(BUILD_DIR)/scan_sim_cases/$$fault.v || { echo "test-scan-sim: fault $$fault not planted"; exit 1; }; \
	  python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/scan_sim_cases/$$fault.v --chains $(SCAN_CHAINS) \
	      --out $(BUILD_DIR)/scan_sim_cases/$$fault > $(LOGS)/scan_sim_$$fault.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -Eq '^scan_shift_sim: FAIL, [0-9]+ mismatches' $(LOGS)/scan_sim_$$fault.log; then \
	      echo "test-scan-sim: fault $$fault gave exit $$status"; tail -n 5 $(LOGS)/scan_sim_$$fault.log; exit 1; fi; \
	  echo "test-scan-sim: $$fault fails, as it must: $$(tail -n 1 $(LOGS)/scan_sim_$$fault.log)"; \
	  rm -f $(BUILD_DIR)/scan_sim_cases/$$fault.v; done

xcheck:
	@python3 scripts/reset_xcheck.py --rtl rtl --models models --out $(BUILD_DIR)/xcheck

# The RTL without the hreadyout reset must fail with hreadyout unknown
test-xcheck:
	@mkdir -p $(LOGS)
	@rm -rf $(BUILD_DIR)/xcheck_case
	@tests/cases/reset_xcheck_fault.sh $(BUILD_DIR)/xcheck_case/rtl
	@python3 scripts/reset_xcheck.py --rtl $(BUILD_DIR)/xcheck_case/rtl --models models \
	    --out $(BUILD_DIR)/xcheck_case > $(LOGS)/xcheck_case.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q ': hreadyout unknown at cycle' $(LOGS)/xcheck_case.log; then \
	    echo "test-xcheck: the case gave exit $$status"; tail -n 5 $(LOGS)/xcheck_case.log; exit 1; fi; \
	echo "test-xcheck: the RTL without the hreadyout reset fails, as it must: $$(tail -n 1 $(LOGS)/xcheck_case.log)"

# The floorplan check must pass on the placed design and catch each planted
# fault on its own item
FLOORPLAN_FAULTS := pin_moved:pins macro_rotated:macros cell_in_keepout:keepout_cells unit_moved:unit_placement \
                    chain_mixed:scan_chains chain_on_sync:scan_chains wire_on_m8:routing_layers

check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

test-floorplan: $(BUILD_DIR)/3_place.odb
	@for case in $(FLOORPLAN_FAULTS); do fault=$${case%%:*}; item=$${case##*:}; \
	  FAULT=$$fault OUTPUT=$(BUILD_DIR)/fault_$$fault.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl \
	      > $(LOGS)/fault_$$fault.log 2>&1 || { echo "check-floorplan: fault $$fault not planted"; exit 1; }; \
	  CHECK_PENDING=none CHECK_PLACED=$(BUILD_DIR)/fault_$$fault.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	      > $(LOGS)/check_$$fault.log 2>&1; s=$$?; \
	  if [ $$s -ne 1 ] || ! grep -q "^FAIL  $$item " $(LOGS)/check_$$fault.log; then \
	      echo "check-floorplan: $$fault not caught"; exit 1; fi; \
	  rm -f $(BUILD_DIR)/fault_$$fault.odb; \
	  echo "check-floorplan: $$fault fails on $$item, as it must"; done

# Landing checks: function, flow through placement, early sign-off, own checks
ci:
	scripts/ci.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# The case holds one SLVT instance, so the report must fail on it and count it
test-slvt: $(REPORTS)/synth_slvt.txt
	@SLVT_INPUT=tests/cases/slvt_one.v SLVT_TOP=slvt_one openroad -exit -no_init scripts/slvt_report.tcl \
	    > $(LOGS)/test_slvt_case.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qx 'SLVT instances: 1, FAIL' $(LOGS)/test_slvt_case.log; then \
	    echo "test-slvt: FAIL, tests/cases/slvt_one.v gave exit $$status"; tail -n 20 $(LOGS)/test_slvt_case.log; exit 1; \
	fi; \
	echo "test-slvt: tests/cases/slvt_one.v fails with one SLVT instance, as it must"
	@SLVT_INPUT=$(BUILD_DIR)/1_synth.v openroad -exit -no_init scripts/slvt_report.tcl \
	    > $(LOGS)/test_slvt_synth.log 2>&1 || { echo "test-slvt: FAIL on $(BUILD_DIR)/1_synth.v"; \
	    sed -n '/^SLVT report/,$$p' $(LOGS)/test_slvt_synth.log; exit 1; }; \
	echo "test-slvt: $(BUILD_DIR)/1_synth.v passes"

early-synth: $(REPORTS)/synth_slvt.txt
	signoff run signoff/mdu.toml --early $(BUILD_DIR)/1_synth.v

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/mdu.toml --early $<

# The sign-off command, then the project's own checks on the final
# database. Every part runs, and the target fails if any part failed.
FINAL_CHECKS := $(BUILD_DIR)/final_checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS :=

signoff: finish views
	@mkdir -p $(FINAL_CHECKS); failed=0; \
	signoff run signoff/mdu.toml $(SIGNOFF_FLAGS) || failed=1; \
	CHECK_PLACED=$(BUILD_DIR)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(FINAL_CHECKS)/floorplan.txt 2>&1 || failed=1; \
	grep -E '^(PASS|OPEN|FAIL) |^check_floorplan' $(FINAL_CHECKS)/floorplan.txt; \
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/6_final.v --chains $(SCAN_CHAINS) \
	    --out $(FINAL_CHECKS)/scan_sim > $(FINAL_CHECKS)/scan_sim.txt 2>&1 || failed=1; \
	tail -n 1 $(FINAL_CHECKS)/scan_sim.txt; \
	python3 scripts/reset_xcheck.py --rtl rtl --models models --out $(FINAL_CHECKS)/xcheck \
	    > $(FINAL_CHECKS)/xcheck.txt 2>&1 || failed=1; \
	tail -n 1 $(FINAL_CHECKS)/xcheck.txt; \
	for stage in synth cts route $(if $(filter 1,$(ECO)),eco) final; do \
	    echo "SLVT after $$stage: $$(tail -n 1 $(REPORTS)/$${stage}_slvt.txt)"; done; \
	grep -q 'PASS$$' $(REPORTS)/final_slvt.txt || failed=1; \
	if [ $$failed -ne 0 ]; then echo "make signoff: a part failed, see above"; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)

FORCE:
