# Finishing and hand-off views

FINISH_INPUT ?= $(BUILD)/trunkfix.odb
VIEWS        := build/views
PYTHON_EXE   ?= python3
DESIGN_VIEW  := $(VIEWS)/mesite_dbe

VIEW_FILES := $(DESIGN_VIEW).gds $(DESIGN_VIEW).lef $(DESIGN_VIEW).v $(DESIGN_VIEW)_pg.v \
	$(DESIGN_VIEW)_slow.lib $(DESIGN_VIEW)_fast.lib \
	$(DESIGN_VIEW)_slow.spef $(DESIGN_VIEW)_fast.spef \
	$(DESIGN_VIEW)_func.sdc $(DESIGN_VIEW)_shift.sdc \
	$(DESIGN_VIEW)_rules.txt $(DESIGN_VIEW)_rules.json
VIEW_RUN = FLOW_BUILD=$(BUILD) VIEWS_DIR=$(VIEWS) $(RUN) flow/views.tcl

.PHONY: finish gds views

# Fill, final database, DEF and netlist
$(BUILD)/final.stamp: $(FINISH_INPUT) FORCE
	@$(STAGE) $@ $< flow/finish.tcl $(COMMON)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.stamp
	FLOW_BUILD=$(BUILD) FINISH_INPUT=$(FINISH_INPUT) $(RUN) flow/finish.tcl $(BUILD)/logs/final.log

finish: $(BUILD)/final.odb

# GDS
$(BUILD)/final.gds: $(BUILD)/final.def scripts/write_gds.py
	@mkdir -p $(BUILD)/logs
	set -o pipefail; $(PYTHON_EXE) scripts/write_gds.py $< $@ 2>&1 | tee $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds

# Copies of the flow's outputs
$(DESIGN_VIEW).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(DESIGN_VIEW).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Netlist with supply pins
$(DESIGN_VIEW)_pg.v: $(BUILD)/final.odb flow/views.tcl
	VIEW_STEP=netlist $(VIEW_RUN) $(BUILD)/logs/views_netlist.log

# Abstract
$(DESIGN_VIEW).lef: $(BUILD)/final.odb $(BUILD)/rules_session.tcl flow/views.tcl
	VIEW_STEP=lef $(VIEW_RUN) $(BUILD)/logs/views_lef.log

# Parasitics
$(DESIGN_VIEW)_slow.spef $(DESIGN_VIEW)_fast.spef &: $(BUILD)/final.odb flow/views.tcl
	VIEW_STEP=spef $(VIEW_RUN) $(BUILD)/logs/views_spef.log

# Constraints for the timing models
# write_timing_model counts a port's driving cell and its load into every
# arc, where the top adds its own again, so the models are written from a
# copy of func.sdc without set_driving_cell and set_load.
$(BUILD)/views_model.sdc: constraints/func.sdc
	grep -v -e '^[[:space:]]*set_driving_cell' -e '^[[:space:]]*set_load' $< > $@.tmp
	@if grep -n -e set_driving_cell -e set_load $@.tmp; then echo "views: a port's cell or load left in $@"; exit 1; fi
	mv $@.tmp $@

# Timing model of each corner
$(DESIGN_VIEW)_%.lib: $(BUILD)/final.odb $(DESIGN_VIEW)_%.spef $(BUILD)/views_model.sdc flow/views.tcl flow/libraries.tcl
	VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(BUILD)/views_model.sdc $(VIEW_RUN) $(BUILD)/logs/views_$*.log

# Constraints of each mode
$(DESIGN_VIEW)_%.sdc: constraints/%.sdc $(BUILD)/final.odb $(DESIGN_VIEW)_slow.spef $(DESIGN_VIEW)_fast.spef flow/views.tcl $(COMMON)
	VIEW_STEP=sdc VIEW_MODE=$* $(VIEW_RUN) $(BUILD)/logs/views_$*_sdc.log

# Rules report of the final database
# A FAIL verdict of the counts still writes the report into the set, because
# make signoff's rules-report target holds the release to it. A report that
# could not judge, or a script that stopped, fails the views.
$(DESIGN_VIEW)_rules.txt $(DESIGN_VIEW)_rules.json &: $(BUILD)/final.odb scripts/rules_report.py scripts/odb_shapes.py
	@mkdir -p $(VIEWS)
	rm -f $(DESIGN_VIEW)_rules.new.txt $(DESIGN_VIEW)_rules.new.json
	status=0; openroad -python -exit scripts/rules_report.py $< --out $(DESIGN_VIEW)_rules.new || status=$$?; \
	verdict=$$(sed -n 's/^rules: //p' $(DESIGN_VIEW)_rules.new.txt 2>/dev/null); \
	if [ ! -s $(DESIGN_VIEW)_rules.new.json ] || grep -q '^cannot judge' $(DESIGN_VIEW)_rules.new.txt 2>/dev/null; then verdict=none; fi; \
	case "$$status $$verdict" in \
	"0 PASS") ;; \
	"1 FAIL") echo "views: rules report FAIL, kept in the hand-off set" ;; \
	*) echo "views: the rules report did not judge $< (exit $$status)"; exit 1 ;; \
	esac
	mv $(DESIGN_VIEW)_rules.new.txt $(DESIGN_VIEW)_rules.txt
	mv $(DESIGN_VIEW)_rules.new.json $(DESIGN_VIEW)_rules.json

# Hand-off set with its checksums
views: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > mesite_dbe.sha256
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"
