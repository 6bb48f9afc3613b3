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

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) \
	DESIGN_SOURCES="$(abspath $(DESIGN_SOURCES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	NUM_CORES=$(NUM_CORES)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/mesite_dbe/base

STAGE  := scripts/stamp.sh
RUN    := scripts/run_stage.sh
COMMON := flow/setup.tcl flow/config.mk constraints/func.sdc

.PHONY: all synth floorplan place global early early-global check check-global power-sources bench-signoff lockdesign function-signoff test clean-flow FORCE
all: place

# Synthesis
$(BUILD)/synth.stamp: FORCE
	@mkdir -p $(BUILD)
	@echo "$(DESIGN_SOURCES) $(DONT_USE_CELLS)" > $(BUILD)/synth.vars
	@$(STAGE) $@ $(BUILD)/synth.vars $(DESIGN_SOURCES) flow/config.mk constraints/func.sdc

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/mesite_dbe/base/synth_stat.txt $(BUILD)/synth_stat.txt
	python3 scripts/synth_summary.py $(BUILD)/synth.v

synth: $(BUILD)/synth.v

# Own stages, each restarting from the one whose inputs changed
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAGE) $@ $< flow/floorplan.tcl $(COMMON)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(RUN) flow/floorplan.tcl $(BUILD)/logs/floorplan.log

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb FORCE
	@$(STAGE) $@ $< flow/scan.tcl $(COMMON)
$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	SCAN_STEP=replace $(RUN) flow/scan.tcl $(BUILD)/logs/scan.log

$(BUILD)/pdn.stamp: $(BUILD)/scan.odb FORCE
	@$(STAGE) $@ $< flow/pdn.tcl $(COMMON)
$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(RUN) flow/pdn.tcl $(BUILD)/logs/pdn.log

$(BUILD)/rules.stamp: $(BUILD)/pdn.odb FORCE
	@$(STAGE) $@ $< flow/rules.tcl $(COMMON)
$(BUILD)/rules.odb: $(BUILD)/rules.stamp
	$(RUN) flow/rules.tcl $(BUILD)/logs/rules.log

$(BUILD)/global.stamp: $(BUILD)/rules.odb FORCE
	@$(STAGE) $@ $< flow/place.tcl $(COMMON)
$(BUILD)/global.odb: $(BUILD)/global.stamp
	PLACE_STEP=global $(RUN) flow/place.tcl $(BUILD)/logs/global.log

$(BUILD)/chains.stamp: $(BUILD)/global.odb FORCE
	@$(STAGE) $@ $< flow/scan.tcl $(COMMON)
$(BUILD)/chains.odb: $(BUILD)/chains.stamp
	SCAN_STEP=stitch $(RUN) flow/scan.tcl $(BUILD)/logs/chains.log

$(BUILD)/placed.stamp: $(BUILD)/chains.odb FORCE
	@$(STAGE) $@ $< flow/place.tcl $(COMMON)
$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	PLACE_STEP=detail $(RUN) flow/place.tcl $(BUILD)/logs/placed.log

floorplan: $(BUILD)/rules.odb
global: $(BUILD)/chains.odb
place: $(BUILD)/placed.odb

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

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

lockdesign:
	signoff run $(CONFIG) --only lock,design --out build/signoff/lockdesign

# Bench and mutants together, as CI runs them
function-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# What CI runs
test:
	python3 -m pytest -q tests/cases
	$(MAKE) function-signoff
	$(MAKE) global
	$(MAKE) early-global
	$(MAKE) check-global

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/orfs $(BUILD)/logs
