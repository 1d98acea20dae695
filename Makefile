SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := clary_fdu
comma := ,
space := $(subst ,, )

# sign-off levels: the three-lane release and the four-lane derivative of release 1.1, and the
# release 1.2 layouts that an ECO makes from them (the _eco levels), each with its own build folder;
# make signoff without LEVEL signs off all four
ifeq ($(origin LEVEL),undefined)
SIGNOFF_LEVELS := clary_fdu clary_fdu_l4 clary_fdu_eco clary_fdu_l4_eco
else
SIGNOFF_LEVELS := $(LEVEL)
endif
LEVEL ?= clary_fdu
ifeq ($(LEVEL),clary_fdu)
BUILD := build
DEFINES :=
PICTURE := layout
else ifeq ($(LEVEL),clary_fdu_l4)
BUILD := build/l4
DEFINES := CLARY_FDU_LANES=4
PICTURE := layout_l4
else ifeq ($(LEVEL),clary_fdu_eco)
BUILD := build/eco
DEFINES :=
PICTURE := layout_eco
ECO_BASE_LEVEL := clary_fdu
ECO_BASE := build
else ifeq ($(LEVEL),clary_fdu_l4_eco)
BUILD := build/l4_eco
DEFINES := CLARY_FDU_LANES=4
PICTURE := layout_l4_eco
ECO_BASE_LEVEL := clary_fdu_l4
ECO_BASE := build/l4
else
$(error LEVEL is clary_fdu, clary_fdu_l4, clary_fdu_eco or clary_fdu_l4_eco)
endif
export FLOW_BUILD := $(BUILD)
RTL_LIST := $(firstword $(wildcard rtl/*.f) rtl/files.f)
RTL_SOURCES := $(shell find rtl -name '*.sv' -o -name '*.svh' -o -name '*.v' -o -name '*.f' | sort)
RTL_FILES := $(foreach file,$(shell grep -v -e '^ *$$' -e '^ *[\#/]' -e 'models/' $(RTL_LIST) 2>/dev/null),\
  $(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))

# the ECO levels read the patched copy of the sources, which eco/eco.mk writes
ECO_SRC := build/eco_src
ifdef ECO_BASE
RTL_SOURCES := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
RTL_LIST := $(ECO_SRC)/files.f
ECO_READY := $(ECO_SRC).ready
endif

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LEC_DIR := $(BUILD)/equivalence
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc

.PHONY: ci signoff all synth floorplan pdn gpl place picture final-picture readme-picture equivalence check-floorplan check-floorplan-bad check-guards clean FORCE
all: place picture check-floorplan

# A stage runs again when the content of its inputs changes: each keeps the sums of what it read.
# Levels that run side by side may check a shared stamp at once, so each writes its own copy.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# run a stage with its log, and show the end of the log when it fails
define run
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): started"; start=$$(date +%s); \
	if ! $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	  tail -25 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_SOURCES) tools/synth.tcl constraints/func.sdc,$(SYNTH) $(DEFINES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: started"; start=$$(date +%s); \
	if ! $(SYNTH) $(TOP) $(RTL_LIST) constraints/func.sdc $(SYNTH_DIR) $(DEFINES) > $(SYNTH_DIR)/synth.log 2>&1; then \
	  tail -25 $(SYNTH_DIR)/synth.log; exit 1; fi; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"
	@grep -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\($$' $@ | awk '{ name = $$2; sub(/^\\/, "", name); \
	  n = split(name, part, "."); unit = (n > 1) ? part[1] : "top"; count[unit]++; total++ } \
	  END { for (u in count) printf "%-24s %7d\n", u, count[u]; printf "%-24s %7d\n", "total", total }' \
	  | sort > $(SYNTH_DIR)/units.rpt
	@cat $(SYNTH_DIR)/units.rpt

synth: $(NETLIST)

# floorplan, scan flops and taps
$(FLOW_DIR)/2_floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(COMMON),$(PNR))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha256 $(NETLIST)
	$(call run,2_floorplan,$(PNR) flow/floorplan.tcl)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# power grid
$(FLOW_DIR)/3_pdn.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(COMMON),$(PNR))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sha256 $(FLOW_DIR)/2_floorplan.odb
	$(call run,3_pdn,$(PNR) flow/pdn.tcl)

pdn: $(FLOW_DIR)/3_pdn.odb

# global placement and scan stitching
$(FLOW_DIR)/4_1_global.sha256: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/unit_guides.tcl $(COMMON),$(PNR) guides=$(FLOW_UNIT_GUIDES))

$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/4_1_global.sha256 $(FLOW_DIR)/3_pdn.odb
	$(call run,4_1_global,$(PNR) flow/global_place.tcl)

gpl: $(FLOW_DIR)/4_1_global.odb

# repair and detailed placement
$(FLOW_DIR)/4_place.sha256: $(FLOW_DIR)/4_1_global.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_1_global.odb flow/detail_place.tcl $(COMMON),$(PNR))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sha256 $(FLOW_DIR)/4_1_global.odb
	$(call run,4_place,$(PNR) flow/detail_place.tcl)
	@cat $(FLOW_DIR)/reports/4_place_wns.rpt

place: $(FLOW_DIR)/4_place.odb

# layout pictures: the whole layout as drawn by OpenROAD, and the cells coloured by unit
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram7_128x64.lef)

$(FLOW_DIR)/picture.sha256: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_place.odb flow/picture.tcl flow/settings.tcl,openroad)

$(FLOW_DIR)/reports/4_place.png: $(FLOW_DIR)/picture.sha256 $(FLOW_DIR)/4_place.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl)

$(FLOW_DIR)/unit_picture.sha256: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_place.def scripts/unit_picture.py $(PICTURE_LEFS),$(KLAYOUT_PYTHON))

$(FLOW_DIR)/reports/4_place_units.png: $(FLOW_DIR)/unit_picture.sha256 $(FLOW_DIR)/4_place.odb
	$(call run,unit_picture,$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(FLOW_DIR)/4_place.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --report $(FLOW_DIR)/reports/4_place_units.rpt --out $@)

picture: $(FLOW_DIR)/reports/4_place.png $(FLOW_DIR)/reports/4_place_units.png

$(FLOW_DIR)/final_picture.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.def flow/picture.tcl flow/settings.tcl,openroad)

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/final_picture.sha256 $(FLOW_DIR)/final.odb
	$(call run,final_picture,env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl)

# at an ECO level the picture rings the ECO's cells
PICTURE_MARKS := $(if $(ECO_BASE),$(FLOW_DIR)/reports/eco_cells.txt)

$(FLOW_DIR)/final_unit_picture.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.def scripts/unit_picture.py $(PICTURE_LEFS) $(PICTURE_MARKS),$(KLAYOUT_PYTHON))

$(FLOW_DIR)/reports/final_units.png: $(FLOW_DIR)/final_unit_picture.sha256 $(FLOW_DIR)/final.odb
	$(call run,final_unit_picture,$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(FLOW_DIR)/final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) $(addprefix --mark ,$(PICTURE_MARKS)) \
	  --report $(FLOW_DIR)/reports/final_units.rpt --out $@)

final-picture: $(FLOW_DIR)/reports/final.png $(FLOW_DIR)/reports/final_units.png

# the README's pictures, committed
readme-picture: $(FLOW_DIR)/reports/final_units.png $(FLOW_DIR)/reports/final.png
	magick $(FLOW_DIR)/reports/final_units.png -colors 256 PNG8:doc/$(PICTURE).png
	magick $(FLOW_DIR)/reports/final.png -resize 800x -colors 256 PNG8:doc/$(PICTURE)_routed.png

# equivalence of the placed netlist with the RTL
$(LEC_DIR)/inputs.sha256: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$(RTL_SOURCES) $(FLOW_DIR)/4_place.odb $(LEC_JOB_FILE),$(LEC_REF) $(DEFINES))

$(LEC_DIR)/report.json: $(LEC_DIR)/inputs.sha256 $(FLOW_DIR)/4_place.odb
	@rm -rf $(LEC_DIR)/in && mkdir -p $(LEC_DIR)/in
	@$(call LEC_REF,$(LEC_DIR)/in/ref.v) $(RTL_FILES) > $(LEC_DIR)/ref.log 2>&1 || { tail -20 $(LEC_DIR)/ref.log; exit 1; }
	@cp $(FLOW_DIR)/4_place_eq.v $(LEC_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(LEC_DIR)/in/stages
	@$(LEC_JOB) > $(LEC_DIR)/job.yaml
	@echo "equivalence: started"; start=$$(date +%s); \
	if ! ( $(call LEC,$(LEC_DIR)) ) > $(LEC_DIR)/run.log 2>&1; then \
	  tail -25 $(LEC_DIR)/run.log; rm -f $@; exit 1; fi; \
	echo "equivalence: done in $$(( $$(date +%s) - start )) s"

equivalence: $(LEC_DIR)/report.json

# floorplan and scan targets, and a layout that must fail them
ifndef ECO_BASE
check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FLOW_DIR)/4_place.def
endif

check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/bad_floorplan.def > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-bad: the bad layout passed"; exit 1; fi
	@for rule in outline pin_side macro_channel macro_orientation; do \
	  grep -q "FAIL $$rule" $(BUILD)/check_floorplan_bad.log || \
	  { cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-bad: $$rule not caught"; exit 1; }; done
	@echo "check-floorplan-bad: the bad layout fails as it should"
	@for moved in aspect=1.4 utilisation=0.60 macro_channel=3.0 scan_chains=12; do \
	  key=$${moved%=*}; sed "s/^set $$key .*/set $$key $${moved#*=}/" flow/settings.tcl > $(BUILD)/bad_settings_$$key.tcl; \
	  python3 scripts/check_floorplan.py --settings $(BUILD)/bad_settings_$$key.tcl \
	    --floorplan tests/cases/bad_floorplan.def > $(BUILD)/check_floorplan_bad_$$key.log 2>&1 && \
	    { echo "check-floorplan-bad: $$moved passed"; exit 1; }; \
	  grep -q "FAIL settings: $$key " $(BUILD)/check_floorplan_bad_$$key.log || \
	    { cat $(BUILD)/check_floorplan_bad_$$key.log; echo "check-floorplan-bad: $$moved not caught"; exit 1; }; \
	  echo "check-floorplan-bad: $$moved fails the settings check"; done

# the flow must stop on each of these faults, with its own message
GUARD_DIR := $(BUILD)/guards
define guard
	@rm -rf $(GUARD_DIR)/$(1) && mkdir -p $(GUARD_DIR)/$(1) $(if $(5),&& cp $(5) $(GUARD_DIR)/$(1)/)
	@if env FLOW_RESULTS=$(GUARD_DIR)/$(1) $(2) $(PNR) flow/$(3).tcl > $(GUARD_DIR)/$(1).log 2>&1; then \
	  echo "check-guards: $(1) passed the flow"; exit 1; fi
	@grep -q '$(4)' $(GUARD_DIR)/$(1).log || { tail -5 $(GUARD_DIR)/$(1).log; echo "check-guards: $(1) failed otherwise"; exit 1; }
	@echo "check-guards: $(1) stops the flow"
endef

check-guards: $(FLOW_DIR)/2_floorplan.odb
	$(call guard,no_match,FLOW_SDC=tests/cases/no_match.sdc,floorplan,matches nothing)
	$(call guard,unconstrained,FLOW_SDC=tests/cases/unconstrained.sdc,floorplan,check_setup found)
	$(call guard,macro_overlap,FLOW_FAULT_MACROS=tests/cases/macro_overlap.tcl,floorplan,floorplan: .*\(leaves the core\|keep-out\))
	$(call guard,open_supply,FLOW_FAULT_GRID=tests/cases/open_supply.tcl,pdn,power grid:,$(FLOW_DIR)/2_floorplan.odb)
	$(call guard,memory_off_straps,FLOW_FAULT_GRID=tests/cases/memory_off_straps.tcl,pdn,has no whole VDD strap,$(FLOW_DIR)/2_floorplan.odb)

# landing checks, as CI runs them
ci:
	scripts/ci.sh

# the whole build to GDS, the project's own checks, the proof of the final netlist and the sign-off command
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
.PHONY: signoff-level
ifeq ($(words $(SIGNOFF_LEVELS)),1)
signoff: signoff-level
else
# The release levels run side by side, each with its log, and then the ECO levels, which start
# from the release databases, one at a time. Two release runs peak at 45 GB of the machine's 48,
# while two ECO runs side by side went past 48 GB and the kernel ended one (run R25). The target
# fails when any level fails.
SIGNOFF_WAVES := $(filter-out %_eco,$(SIGNOFF_LEVELS)),$(subst $(space),$(comma),$(filter %_eco,$(SIGNOFF_LEVELS)))
signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory eco-src
	@status=0; for wave in $(subst $(comma), ,$(subst $(space),:,$(SIGNOFF_WAVES))); do \
	  pids=""; for level in $${wave//:/ }; do \
	    ( $(MAKE) --no-print-directory signoff-level LEVEL=$$level 2>&1 | tee build/signoff_$$level.log \
	      | sed -u "s/^/$$level: /" ) & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; done; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(grep -E '^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)' build/signoff_$$level.log | tail -1)"; done; \
	exit $$status
endif

signoff-level:
	$(MAKE) $(if $(ECO_BASE),synth) gds views final-timing clock-report path-report
	status=0; \
	$(MAKE) own-checks $(if $(ECO_BASE),check-floorplan) || status=1; \
	$(MAKE) equivalence-final || status=1; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(LEC_DIR) $(BUILD)/equivalence_final $(BUILD)/handoff $(BUILD)/checks

FORCE:
-include tools/route_tools.mk
-include flow/route.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/equivalence.mk
-include flow/mutants.mk
-include eco/eco.mk
