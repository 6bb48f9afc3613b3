# Mesite-DBE build

SHELL     := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD     := build/flow
NUM_CORES := 8
export TMPDIR := /tmp

DESIGN_SOURCES ?= $(sort $(wildcard rtl/*.sv))
CONFIG         := signoff/mesite_dbe.toml

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform's Makefile lists the synthesis netlist and its SDC as two
# targets of one recipe, so under a parallel make (CI runs 'make -j2 test')
# Yosys ran twice (4.4 and 3.8 min in CI at 48a88d2). ORFS therefore runs
# serially; the netlist is the same.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) \
	DESIGN_SOURCES="$(abspath $(DESIGN_SOURCES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	NUM_CORES=$(NUM_CORES)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/mesite_dbe/base

STAGE  := scripts/stamp.sh
RUN    := scripts/run_stage.sh
COMMON := flow/setup.tcl flow/libraries.tcl flow/config.mk constraints/func.sdc

.PHONY: test-function test-flow signoff gate-checks scan-shift reset-xcheck rules-report rules-report-placed clock-report clock-report-cts target-report model-check model-check-bad worst-paths
.PHONY: all synth floorplan place global cts resized grouted trunk routed eco trunkfix early early-global check check-global power-sources bench-signoff lockdesign function-signoff test clean-flow FORCE
all: place

# Synthesis
$(BUILD)/synth.stamp: FORCE
	@mkdir -p $(BUILD)
	@echo "$(DESIGN_SOURCES) $(DONT_USE_CELLS)" > $(BUILD)/synth.vars
	@$(STAGE) $@ $(BUILD)/synth.vars $(DESIGN_SOURCES) flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/mesite_dbe/base/synth_stat.txt $(BUILD)/synth_stat.txt
	python3 scripts/synth_summary.py $(BUILD)/synth.v

synth: $(BUILD)/synth.v

# Own stages, each restarting from the one whose inputs changed
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAGE) $@ $< flow/floorplan.tcl flow/macros.tcl $(COMMON)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(RUN) flow/floorplan.tcl $(BUILD)/logs/floorplan.log

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb FORCE
	@$(STAGE) $@ $< flow/scan.tcl $(COMMON)
$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(RUN) flow/scan.tcl $(BUILD)/logs/scan.log

$(BUILD)/pdn.stamp: $(BUILD)/scan.odb FORCE
	@$(STAGE) $@ $< flow/pdn.tcl $(COMMON)
$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(RUN) flow/pdn.tcl $(BUILD)/logs/pdn.log

# The grid check runs beside the later stages
$(BUILD)/pdn_check.txt: $(BUILD)/pdn.odb flow/pdn_check.tcl
	$(RUN) flow/pdn_check.tcl $(BUILD)/logs/pdn_check.log

$(BUILD)/rules.stamp: $(BUILD)/pdn.odb FORCE
	@$(STAGE) $@ $< flow/rules.tcl $(COMMON)
$(BUILD)/rules.odb: $(BUILD)/rules.stamp
	$(RUN) flow/rules.tcl $(BUILD)/logs/rules.log

# Each instance's unit, for the Wiener unit's region in global placement
$(BUILD)/cell_units.txt: $(BUILD)/synth.v scripts/unit_sizes.py
	@mkdir -p $(BUILD)/logs
	python3 scripts/unit_sizes.py $(BUILD)/synth.v --stat $(BUILD)/synth_stat.txt --units $@ > $(BUILD)/logs/unit_sizes.log

$(BUILD)/global.stamp: $(BUILD)/rules.odb $(BUILD)/cell_units.txt FORCE
	@$(STAGE) $@ $< $(BUILD)/cell_units.txt flow/global.tcl $(COMMON)
$(BUILD)/global.odb: $(BUILD)/global.stamp
	$(RUN) flow/global.tcl $(BUILD)/logs/global.log

$(BUILD)/chains.stamp: $(BUILD)/global.odb $(BUILD)/pdn_check.txt FORCE
	@$(STAGE) $@ $< flow/chains.tcl $(COMMON)
$(BUILD)/chains.odb: $(BUILD)/chains.stamp
	$(RUN) flow/chains.tcl $(BUILD)/logs/chains.log

$(BUILD)/placed.stamp: $(BUILD)/chains.odb FORCE
	@$(STAGE) $@ $< flow/place.tcl $(COMMON)
$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(RUN) flow/place.tcl $(BUILD)/logs/placed.log

$(BUILD)/cts.stamp: $(BUILD)/placed.odb FORCE
	@$(STAGE) $@ $< flow/cts.tcl $(COMMON)
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(RUN) flow/cts.tcl $(BUILD)/logs/cts.log

$(BUILD)/resized.stamp: $(BUILD)/cts.odb FORCE
	@$(STAGE) $@ $< flow/resize.tcl $(COMMON)
$(BUILD)/resized.odb: $(BUILD)/resized.stamp
	$(RUN) flow/resize.tcl $(BUILD)/logs/resized.log

$(BUILD)/grouted.stamp: $(BUILD)/resized.odb FORCE
	@$(STAGE) $@ $< flow/groute.tcl flow/clock_nets.tcl flow/limits.tcl $(COMMON)
$(BUILD)/grouted.odb: $(BUILD)/grouted.stamp
	$(RUN) flow/groute.tcl $(BUILD)/logs/grouted.log

# The clock trunk routes first, alone, so its pins rise straight to M5
$(BUILD)/trunk.stamp: $(BUILD)/grouted.odb FORCE
	@$(STAGE) $@ $< flow/trunk.tcl flow/trunk_repair.tcl flow/trunk_route.tcl scripts/trunk_alone.py scripts/odb_shapes.py $(COMMON)
$(BUILD)/trunk.odb: $(BUILD)/trunk.stamp
	openroad -python -exit scripts/rules_report.py $(BUILD)/grouted.odb --before-routing --out $(BUILD)/grouted_rules
	openroad -python -exit scripts/trunk_alone.py hide $(BUILD)/grouted.odb $(BUILD)/trunk_hidden.odb --guides $(BUILD)/trunk_guides.json
	$(RUN) flow/trunk.tcl $(BUILD)/logs/trunk.log
	openroad -python -exit scripts/trunk_alone.py repair $(BUILD)/trunk_routed.odb $(BUILD)/trunk_repair.odb --guides $(BUILD)/trunk_guides.json --count $(BUILD)/trunk_repair.txt
	$(RUN) flow/trunk_repair.tcl $(BUILD)/logs/trunk_repair.log
	openroad -python -exit scripts/trunk_alone.py show $(BUILD)/trunk_repaired.odb $@ --guides $(BUILD)/trunk_guides.json
	openroad -python -exit scripts/rules_report.py $@ --out $(BUILD)/trunk_rules || true
	@grep "trunk wire below M5" $(BUILD)/trunk_rules.txt

$(BUILD)/routed.stamp: $(BUILD)/trunk.odb FORCE
	@$(STAGE) $@ $< flow/droute.tcl $(COMMON)
$(BUILD)/routed.odb: $(BUILD)/routed.stamp
	$(RUN) flow/droute.tcl $(BUILD)/logs/routed.log
	openroad -python -exit scripts/rules_report.py $@ --out $(BUILD)/routed_rules || true
	@grep "trunk wire below M5" $(BUILD)/routed_rules.txt

$(BUILD)/routed.spef: $(BUILD)/routed.odb flow/extract.tcl
	EXTRACT_STAGE=routed $(RUN) flow/extract.tcl $(BUILD)/logs/routed_extract.log

$(BUILD)/eco.stamp: $(BUILD)/routed.odb $(BUILD)/routed.spef FORCE
	@$(STAGE) $@ $< $(BUILD)/routed.spef flow/eco.tcl flow/limits.tcl flow/eco_route.tcl scripts/eco_route.sh $(COMMON)
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(RUN) flow/eco.tcl $(BUILD)/logs/eco.log
	scripts/eco_route.sh $(BUILD)
	openroad -python -exit scripts/rules_report.py $@ --out $(BUILD)/eco_rules || true
	@grep "trunk wire below M5" $(BUILD)/eco_rules.txt

# A trunk net that the main or ECO routing took below M5 is routed again,
# alone in its pins' windows, and the nets around it after it
$(BUILD)/trunkfix.stamp: $(BUILD)/eco.odb FORCE
	@$(STAGE) $@ $< flow/trunk_fix.tcl scripts/trunk_fix.py scripts/trunk_alone.py scripts/odb_shapes.py $(COMMON)
$(BUILD)/trunkfix.odb: $(BUILD)/trunkfix.stamp
	openroad -python -exit scripts/trunk_fix.py $(BUILD)/eco.odb $(BUILD)/trunkfix_fenced.odb --guides $(BUILD)/trunkfix_fence.json --count $(BUILD)/trunkfix.txt
	TRUNK_FIX_ROUND=trunk $(RUN) flow/trunk_fix.tcl $(BUILD)/logs/trunkfix_trunk.log
	openroad -python -exit scripts/trunk_alone.py show $(BUILD)/trunkfix_trunk.odb $(BUILD)/trunkfix_shown.odb --guides $(BUILD)/trunkfix_fence.json
	TRUNK_FIX_ROUND=others $(RUN) flow/trunk_fix.tcl $(BUILD)/logs/trunkfix_others.log
	openroad -python -exit scripts/rules_report.py $@ --out $(BUILD)/trunkfix_rules || true
	@grep "trunk wire below M5" $(BUILD)/trunkfix_rules.txt

$(BUILD)/trunkfix.spef: $(BUILD)/trunkfix.odb flow/extract.tcl
	EXTRACT_STAGE=trunkfix $(RUN) flow/extract.tcl $(BUILD)/logs/trunkfix_extract.log

floorplan: $(BUILD)/rules.odb
global: $(BUILD)/chains.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
resized: $(BUILD)/resized.odb
grouted: $(BUILD)/grouted.odb
trunk: $(BUILD)/trunk.odb
routed: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
trunkfix: $(BUILD)/trunkfix.spef

# Supply feed points of the sign-off configuration
power-sources: $(BUILD)/rules.odb
	openroad -python -exit scripts/power_sources.py $(BUILD)/rules.odb

# Checks
check: $(BUILD)/placed.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/placed.odb

check-global: $(BUILD)/chains.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/chains.odb --before-legalization

early: $(BUILD)/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/placed.odb

early-global: $(BUILD)/chains.odb
	signoff run $(CONFIG) --early $(BUILD)/chains.odb

# Layout rules, clock tree and floorplan targets
rules-report: $(BUILD)/final.odb
	openroad -python -exit scripts/rules_report.py $(BUILD)/final.odb

rules-report-placed: $(BUILD)/cts.odb
	openroad -python -exit scripts/rules_report.py $(BUILD)/cts.odb --before-routing

clock-report: $(BUILD)/trunkfix.spef
	CLOCK_DB=$(BUILD)/trunkfix.odb CLOCK_SPEF_SLOW=$(BUILD)/trunkfix.spef CLOCK_SPEF_FAST=$(BUILD)/trunkfix.spef openroad -no_init -exit scripts/clock_report.tcl

clock-report-cts: $(BUILD)/cts.odb
	CLOCK_DB=$(BUILD)/cts.odb openroad -no_init -exit scripts/clock_report.tcl

target-report: $(BUILD)/placed.odb
	openroad -python -exit scripts/target_report.py $(BUILD)/placed.odb

# Timing models against the final database
model-check: views
	openroad -no_init -no_splash -exit -threads 2 scripts/model_check.tcl

# The model check on a bad input: the fast model, renamed, in place of the
# slow one must fail it row by row
model-check-bad: views
	rm -rf build/views_bad && mkdir -p build/views_bad
	cp build/views/mesite_dbe_* build/views_bad/
	sed '1s/library (mesite_dbe_fast)/library (mesite_dbe_slow)/' build/views/mesite_dbe_fast.lib > build/views_bad/mesite_dbe_slow.lib
	status=0; MODEL_CHECK_VIEWS=build/views_bad MODEL_CHECK_OUT=build/views_check/model_check_bad \
	  openroad -no_init -no_splash -exit -threads 2 scripts/model_check.tcl || status=$$?; \
	if [ $$status -eq 1 ] && grep -q ',fail,' build/views_check/model_check_bad.csv 2>/dev/null; then \
	  echo "model-check-bad: the check failed on the swapped model, as it must"; \
	else echo "model-check-bad: the check did not fail on the swapped model (exit $$status)"; exit 1; fi

# The 20 worst setup endpoints of clk at SS, with sign-off's parasitics
worst-paths:
	openroad -no_init -no_splash -exit -threads 2 scripts/worst_paths.tcl

# Scan shift and four-state reset runs on the final netlist
gate-checks: scan-shift reset-xcheck

scan-shift: $(BUILD)/final.v
	python3 scripts/scan_shift.py $< --work build/gate/scan

reset-xcheck: $(BUILD)/final.v
	python3 scripts/reset_xcheck.py $< --work build/gate/reset

# Full sign-off: the flow to GDS and views, the command, then the own checks
# Every check runs even when an earlier one fails, and any failure fails the
# target. SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: views
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) rules-report || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) target-report || status=1; \
	$(MAKE) gate-checks || status=1; \
	exit $$status

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

lockdesign:
	signoff run $(CONFIG) --only lock,design --out build/signoff/lockdesign

# Bench, coverage and mutants together, as CI runs them
function-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# What CI runs
# The function checks and the flow share no files, so they run side by side,
# and the flow's two spare jobs take the grid check and the checks of the
# placed database.
test:
	$(MAKE) -j4 test-function test-flow

test-function:
	python3 -m pytest -q tests/cases
	$(MAKE) function-signoff

test-flow:
	$(MAKE) global
	$(MAKE) -Otarget early-global check-global

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/orfs $(BUILD)/logs
	rm -rf $(BUILD)/final.* $(BUILD)/views_model.sdc build/views

# Finishing and hand-off views
include flow/views.mk
