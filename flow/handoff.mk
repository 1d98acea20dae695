HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_LEF ?= $(FLOW_DIR)/views/$(TOP).lef
HANDOFF_SOURCES := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef \
  $(FLOW_DIR)/final.gds $(HANDOFF_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/views/$(TOP)_$(corner).lib)
HANDOFF_CHECK := python3 scripts/handoff.py
HANDOFF_SESSION = --tool "$(PNR)" --work $(HANDOFF_WORK)
# the level's lane count, from its define or else the RTL default
HANDOFF_LANES := $(or $(patsubst CLARY_FDU_LANES=%,%,$(filter CLARY_FDU_LANES=%,$(DEFINES))),\
  $(shell sed -n 's/^.define CLARY_FDU_LANES \([0-9][0-9]*\).*/\1/p' rtl/$(TOP).sv))
HANDOFF_OTHER_LANES := $(if $(filter 3,$(HANDOFF_LANES)),4,3)
HANDOFF_OTHER_LEVEL := $(word $(if $(filter 3,$(HANDOFF_LANES)),2,1),$(if $(filter %_eco,$(LEVEL)),clary_fdu_eco clary_fdu_l4_eco,clary_fdu clary_fdu_l4))
# the make commands that the manifest names, with the level where it is not the default
HANDOFF_LEVEL_FLAG := $(if $(filter-out clary_fdu,$(LEVEL)), LEVEL=$(LEVEL))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) \
  $(TOP).v $(TOP).spef $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) scan_chains.csv)

.PHONY: handoff handoff-bad

# a session with its log, and the end of the log when it fails
define handoff_run
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(1): started"; start=$$(date +%s); \
	if ! $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; then \
	  tail -25 $(HANDOFF_WORK)/$(1).log; echo "$(1): failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# The final database is only read here. It is no prerequisite, so a missing or stale
# layout stops the hand-off instead of starting the flow again.
$(HANDOFF_WORK)/inputs.sha256: FORCE
	@missing=0; for file in $(HANDOFF_SOURCES); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing, make signoff$(HANDOFF_LEVEL_FLAG) writes it"; missing=1; fi; done; \
	  exit $$missing
	$(call stamp,$(HANDOFF_SOURCES),$(PNR) $(KLAYOUT_PYTHON))

# layout and abstract
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha256 scripts/handoff_gds.py
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.gds $@
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $@ --def $(FLOW_DIR)/final.def --top $(TOP) \
	  --lyt $(HANDOFF_KIT)/KLayout/asap7.lyt --lyp $(HANDOFF_KIT)/KLayout/asap7.lyp | tee $(HANDOFF_WORK)/gds.txt

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/inputs.sha256 scripts/handoff.py flow/handoff_views.tcl
	@mkdir -p $(@D)
	cp $(HANDOFF_LEF) $@
	$(HANDOFF_CHECK) lef $(HANDOFF_SESSION) --script flow/handoff_views.tcl --view $@ \
	  --def $(FLOW_DIR)/final.def --top $(TOP) | tee $(HANDOFF_WORK)/lef.txt

# timing views of the functional mode
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/inputs.sha256 scripts/handoff.py flow/handoff_views.tcl
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/views/$(TOP)_$*.lib $@
	$(HANDOFF_CHECK) liberty $(HANDOFF_SESSION) --script flow/handoff_views.tcl --view $@ --corner $* \
	  --def $(FLOW_DIR)/final.def --top $(TOP) | tee $(HANDOFF_WORK)/liberty_$*.txt

# netlist and parasitics, which the constraint sessions read
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_WORK)/inputs.sha256
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_WORK)/inputs.sha256
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.spef $@

# Each mode is read as sign-off reads it on the final database, written out with every value
# resolved, reported, and read back alone on the hand-off netlist and parasitics.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).v constraints/%.sdc \
  flow/handoff_timing.tcl flow/handoff_readback.tcl flow/handoff_ports.tcl scripts/handoff.py $(COMMON) flow/route_settings.tcl
	$(call handoff_run,timing_$*,env MODE=$* HANDOFF_DB=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR) flow/handoff_timing.tcl)
	@sed -n '/^$* SS setup/,$$p' $(HANDOFF_WORK)/timing_$*.log
	$(HANDOFF_CHECK) sdc $(HANDOFF_SESSION) --script flow/handoff_readback.tcl --mode $* --sdc $@ \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --spef $(HANDOFF_DIR)/$(TOP).spef \
	  --source-table $(HANDOFF_WORK)/$*_ports_source.txt | tee $(HANDOFF_WORK)/sdc_$*.txt

# lanes of the hand-off netlist, so that a layout of the other level is not handed off as this one
$(HANDOFF_WORK)/level.txt: $(HANDOFF_DIR)/$(TOP).v scripts/handoff.py scripts/check_scan.py
	$(HANDOFF_CHECK) level --netlist $< --lanes $(HANDOFF_LANES) --level $(LEVEL) | tee $@

# scan chains as the shift check traces them
$(HANDOFF_DIR)/scan_chains.csv: $(HANDOFF_DIR)/$(TOP).v scripts/handoff_scan.py scripts/check_scan.py
	python3 scripts/handoff_scan.py --netlist $< --out $@ | tee $(HANDOFF_WORK)/scan.txt

$(HANDOFF_DIR)/MANIFEST.csv: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/level.txt
	$(HANDOFF_CHECK) manifest --dir $(HANDOFF_DIR) --out $@ --skip $(notdir $(HANDOFF_WORK)) \
	  --entry $(TOP).gds "scripts/gds_merge.py (make gds$(HANDOFF_LEVEL_FLAG))" all all \
	  --entry $(TOP).lef "flow/final.tcl, write_abstract_lef (make final$(HANDOFF_LEVEL_FLAG))" all all \
	  $(foreach corner,$(HANDOFF_CORNERS),--entry $(TOP)_$(corner).lib "flow/final.tcl, write_timing_model (make views$(HANDOFF_LEVEL_FLAG))" $(corner) func) \
	  --entry $(TOP).v "flow/final.tcl, write_verilog (make final$(HANDOFF_LEVEL_FLAG))" all all \
	  --entry $(TOP).spef "flow/final.tcl, extract_parasitics with rcx_patterns.rules (make final$(HANDOFF_LEVEL_FLAG))" "SS, TT and FF" all \
	  $(foreach mode,$(HANDOFF_MODES),--entry $(TOP)_$(mode).sdc "flow/handoff_timing.tcl, write_sdc (make handoff$(HANDOFF_LEVEL_FLAG))" "SS and FF" $(mode) \
	    --entry timing/$(mode)_summary.rpt "flow/handoff_timing.tcl, report_checks (make handoff$(HANDOFF_LEVEL_FLAG))" "SS and FF" $(mode) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold,\
	      --entry timing/$(mode)_$(corner)_$(check).rpt "flow/handoff_timing.tcl, report_checks (make handoff$(HANDOFF_LEVEL_FLAG))" $(corner) $(mode)))) \
	  --entry scan_chains.csv "scripts/handoff_scan.py (make handoff$(HANDOFF_LEVEL_FLAG))" all shift

handoff: $(HANDOFF_DIR)/MANIFEST.csv

# each load check must fail on a bad copy of its view
HANDOFF_BAD := $(HANDOFF_WORK)/bad
define handoff_bad
	@if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  cat $(HANDOFF_BAD)/$(1).log; echo "handoff-bad: $(1) passed its check"; exit 1; fi
	@for reason in $(3); do grep -q -- "$$reason" $(HANDOFF_BAD)/$(1).log || \
	  { cat $(HANDOFF_BAD)/$(1).log; echo "handoff-bad: $(1) failed without '$$reason'"; exit 1; }; done
	@grep '^FAIL' $(HANDOFF_BAD)/$(1).log
	@echo "handoff-bad: $(1) fails as it should"
endef

handoff-bad: $(HANDOFF_DIR)/$(TOP)_func.sdc
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_fault.py --source $(FLOW_DIR)/final.gds --out $(HANDOFF_BAD)/outside.gds --gds-outside $(TOP)
	python3 tests/cases/handoff_fault.py --source $(HANDOFF_LEF) --out $(HANDOFF_BAD)/no_res_valid.lef --drop-lef-pin res_valid
	python3 tests/cases/handoff_fault.py --source $(HANDOFF_LEF) --out $(HANDOFF_BAD)/obstructed.lef --lef-obstruct M8 M9
	python3 tests/cases/handoff_fault.py --source $(HANDOFF_LEF) --out $(HANDOFF_BAD)/uncovered.lef --lef-uncover M8 VDD
	python3 tests/cases/handoff_fault.py --source $(FLOW_DIR)/views/$(TOP)_SS.lib --out $(HANDOFF_BAD)/truncated_SS.lib --truncate
	python3 tests/cases/handoff_fault.py --source $(HANDOFF_DIR)/$(TOP)_func.sdc --out $(HANDOFF_BAD)/moved_func.sdc \
	  --sdc-faults res_valid 10
	python3 tests/cases/handoff_fault.py --source $(FLOW_DIR)/final.v --out $(HANDOFF_BAD)/truncated.v --truncate
	python3 tests/cases/handoff_fault.py --source $(FLOW_DIR)/final.spef --out $(HANDOFF_BAD)/truncated.spef --truncate
	python3 tests/cases/netlist_fault.py --netlist $(FLOW_DIR)/final.v --cut-chain 5 400 --out $(HANDOFF_BAD)/scan_cut.v
	$(call handoff_bad,gds,$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_BAD)/outside.gds \
	  --def $(FLOW_DIR)/final.def --top $(TOP) --lyt $(HANDOFF_KIT)/KLayout/asap7.lyt \
	  --lyp $(HANDOFF_KIT)/KLayout/asap7.lyp,'differs from the DEF')
	$(call handoff_bad,lef,$(HANDOFF_CHECK) lef --tool "$(PNR)" --work $(HANDOFF_BAD)/lef --script flow/handoff_views.tcl \
	  --view $(HANDOFF_BAD)/no_res_valid.lef --def $(FLOW_DIR)/final.def --top $(TOP),'pins of the DEF missing' 'such as res_valid')
	$(call handoff_bad,lef_obstructed,$(HANDOFF_CHECK) lef --tool "$(PNR)" --work $(HANDOFF_BAD)/lef_obstructed \
	  --script flow/handoff_views.tcl --view $(HANDOFF_BAD)/obstructed.lef --def $(FLOW_DIR)/final.def --top $(TOP),\
	  'M8 obstruction covers 100%' 'so the top cannot reach the pins')
	$(call handoff_bad,lef_uncovered,$(HANDOFF_CHECK) lef --tool "$(PNR)" --work $(HANDOFF_BAD)/lef_uncovered \
	  --script flow/handoff_views.tcl --view $(HANDOFF_BAD)/uncovered.lef --def $(FLOW_DIR)/final.def --top $(TOP),\
	  'outside the M8 obstruction' 'M9 shapes of VDD outside its pin')
	$(call handoff_bad,liberty,$(HANDOFF_CHECK) liberty --tool "$(PNR)" --work $(HANDOFF_BAD)/liberty \
	  --script flow/handoff_views.tcl --view $(HANDOFF_BAD)/truncated_SS.lib --corner SS --def $(FLOW_DIR)/final.def \
	  --top $(TOP),'truncated_SS.lib did not load')
	$(call handoff_bad,sdc,$(HANDOFF_CHECK) sdc --tool "$(PNR)" --work $(HANDOFF_BAD)/sdc --script flow/handoff_readback.tcl \
	  --mode func --sdc $(HANDOFF_BAD)/moved_func.sdc --netlist $(HANDOFF_DIR)/$(TOP).v --spef $(HANDOFF_DIR)/$(TOP).spef \
	  --source-table $(HANDOFF_WORK)/func_ports_source.txt,'warnings after reading' 'differ from the source constraints')
	$(call handoff_bad,netlist,$(HANDOFF_CHECK) sdc --tool "$(PNR)" --work $(HANDOFF_BAD)/netlist --script flow/handoff_readback.tcl \
	  --mode func --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc --netlist $(HANDOFF_BAD)/truncated.v --spef $(HANDOFF_DIR)/$(TOP).spef \
	  --source-table $(HANDOFF_WORK)/func_ports_source.txt,'did not load' 'truncated.v')
	$(call handoff_bad,spef,$(HANDOFF_CHECK) sdc --tool "$(PNR)" --work $(HANDOFF_BAD)/spef --script flow/handoff_readback.tcl \
	  --mode func --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc --netlist $(HANDOFF_DIR)/$(TOP).v --spef $(HANDOFF_BAD)/truncated.spef \
	  --source-table $(HANDOFF_WORK)/func_ports_source.txt,'did not load' 'truncated.spef')
	$(call handoff_bad,level,$(HANDOFF_CHECK) level --netlist $(HANDOFF_DIR)/$(TOP).v --lanes $(HANDOFF_OTHER_LANES) \
	  --level $(HANDOFF_OTHER_LEVEL),'the netlist has lanes' 'level $(HANDOFF_OTHER_LEVEL) has $(HANDOFF_OTHER_LANES)')
	$(call handoff_bad,scan,python3 scripts/handoff_scan.py --netlist $(HANDOFF_BAD)/scan_cut.v --out $(HANDOFF_BAD)/scan.csv,\
	  'FAIL chain 5:')
