# Release 1.2: the patched copy of the sources, and the ECO levels' layout made from the routed
# release database of the level below (ECO_BASE)

.PHONY: eco-src eco-layout

ECO_SERIES := eco/series
ECO_PATCHES := $(addprefix eco/,$(filter-out \#%,$(shell grep -v '^ *\#' $(ECO_SERIES))))
ECO_RELEASE_SOURCES := $(shell find rtl tb model -type f | sort) design.json designs/clary_fdu_l4.json \
  $(sort $(wildcard tests/cases/*.memh tests/cases/l*/*.memh))

# the copy is written again when the release sources, the series or a patch changes
$(ECO_SRC).sha256: FORCE
	$(call stamp,$(ECO_RELEASE_SOURCES) $(ECO_SERIES) $(ECO_PATCHES) scripts/eco_copy.py,patch -p1 --fuzz=0)

$(ECO_SRC).ready: $(ECO_SRC).sha256
	@python3 scripts/eco_copy.py --series $(ECO_SERIES) --out $(ECO_SRC) > $(ECO_SRC).log 2>&1 || \
	  { cat $(ECO_SRC).log; exit 1; }
	@tail -1 $(ECO_SRC).log
	@touch $@

eco-src: $(ECO_SRC).ready

ifdef ECO_BASE
# every stage that reads the sources waits for the copy
$(RTL_SOURCES): $(ECO_READY) ;
$(SYNTH_DIR)/inputs.sha256 $(LEC_DIR)/inputs.sha256 $(LEC_FINAL_DIR)/inputs.sha256: $(ECO_READY)

# The final netlist's proof is guided by the stages of the patched RTL's synthesis, the netlist
# that the sign-off's equivalence check compares with.
$(LEC_FINAL_DIR)/inputs.sha256: $(NETLIST)
check-xprop: $(ECO_READY)

# the routed release database, built by the release level's own rules
ECO_START := $(ECO_BASE)/flow/final.odb
$(ECO_START): FORCE
	@$(MAKE) --no-print-directory final LEVEL=$(ECO_BASE_LEVEL)

$(FLOW_DIR)/8_eco.sha256: $(ECO_START) FORCE
	$(call stamp,$(ECO_START) eco/eco.tcl $(ROUTE_COMMON),$(PNR))

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_eco.sha256 $(ECO_START)
	$(call run,8_eco,env ECO_START=$(ECO_START) $(PNR) eco/eco.tcl)
	@cat $(FLOW_DIR)/reports/eco_summary.rpt

eco-layout: $(FLOW_DIR)/8_eco.odb

# the release's floorplan, and the chains and placement of the ECO's final layout
check-floorplan: $(FLOW_DIR)/final.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(ECO_BASE)/flow/2_floorplan.def --placed $(FLOW_DIR)/final.def

endif
