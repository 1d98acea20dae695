KIT_DIR := $(FLOW_HOME)/platforms/asap7
VIEW_DIR := $(FLOW_DIR)/views
ROUTE_CORNERS := SS FF
ROUTE_MODES := func shift
ROUTE_COMMON := $(COMMON) flow/route_settings.tcl flow/route.mk tools/route_tools.mk

.PHONY: cts groute route eco final gds views final-timing clock-report path-report

# clock trees, then repair at both corners
$(FLOW_DIR)/5_cts.sha256: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_place.odb flow/cts.tcl $(ROUTE_COMMON),$(PNR) $(PNR_CTS_ARGS))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sha256 $(FLOW_DIR)/4_place.odb
	$(call run,5_cts,env CTS_ARGS="$(PNR_CTS_ARGS)" $(PNR) flow/cts.tcl)
	@cat $(FLOW_DIR)/reports/5_cts_timing.rpt

cts: $(FLOW_DIR)/5_cts.odb

# global route, which fails on overflow
$(FLOW_DIR)/6_groute.sha256: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(ROUTE_COMMON),$(PNR))

$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/6_groute.sha256 $(FLOW_DIR)/5_cts.odb
	$(call run,6_groute,$(PNR) flow/global_route.tcl)
	@$(call PNR_CONGESTION,$(FLOW_DIR)/logs/6_groute.log)
	@cat $(FLOW_DIR)/reports/6_groute_overflow.rpt
	@cat $(FLOW_DIR)/reports/6_groute_timing.rpt

groute: $(FLOW_DIR)/6_groute.odb

# detailed route
$(FLOW_DIR)/7_route.sha256: $(FLOW_DIR)/6_groute.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_groute.odb flow/detail_route.tcl $(ROUTE_COMMON),$(PNR))

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_route.sha256 $(FLOW_DIR)/6_groute.odb
	$(call run,7_route,$(PNR) flow/detail_route.tcl)
	@cat $(FLOW_DIR)/reports/7_route_timing.rpt

route: $(FLOW_DIR)/7_route.odb

# last repairs on the routed layout; at an ECO level, eco/eco.mk makes this database from the release's
ifndef ECO_BASE
$(FLOW_DIR)/8_eco.sha256: $(FLOW_DIR)/7_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/7_route.odb flow/eco.tcl $(ROUTE_COMMON),$(PNR))

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_eco.sha256 $(FLOW_DIR)/7_route.odb
	$(call run,8_eco,$(PNR) flow/eco.tcl)
endif

eco: $(FLOW_DIR)/8_eco.odb

# fill, the final database, DEF, netlist, parasitics and abstract
$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/8_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/8_eco.odb flow/final.tcl $(ROUTE_COMMON),$(PNR))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha256 $(FLOW_DIR)/8_eco.odb
	$(call run,final,$(PNR) flow/final.tcl)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(VIEW_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb

final: $(FLOW_DIR)/final.odb

# GDS with the kit's cell layouts; the memories have none and stay black boxes
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS := $(sort $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))

$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(FLOW_DIR)/final.def scripts/gds_merge.py $(GDS_LEFS) $(GDS_CELLS) flow/route.mk,$(KLAYOUT_PYTHON))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sha256 $(FLOW_DIR)/final.odb
	$(call run,gds,$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FLOW_DIR)/final.def \
	  --lyt $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake(ram|regfile).*' --out $@)
	@tail -1 $(FLOW_DIR)/logs/gds.log

gds: $(FLOW_DIR)/final.gds

# timing views, one corner to a session, and the abstract
$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb constraints/func.sdc flow/final.tcl flow/route_settings.tcl
	$(call run,view_$*,env CORNER=$* $(PNR) flow/final.tcl)

views: $(foreach corner,$(ROUTE_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) $(VIEW_DIR)/$(TOP).lef

# routed timing, one corner and mode to a session
define timing_rule
$(FLOW_DIR)/reports/final_$(1)_$(2)_timing.rpt: $(FLOW_DIR)/final.odb constraints/$(1).sdc flow/final.tcl flow/route_settings.tcl
	$$(call run,timing_$(1)_$(2),env CORNER=$(2) MODE=$(1) $$(PNR) flow/final.tcl)
endef
$(foreach mode,$(ROUTE_MODES),$(foreach corner,$(ROUTE_CORNERS),$(eval $(call timing_rule,$(mode),$(corner)))))

final-timing: $(foreach mode,$(ROUTE_MODES),$(foreach corner,$(ROUTE_CORNERS),$(FLOW_DIR)/reports/final_$(mode)_$(corner)_timing.rpt))
	@for report in $^; do echo "$$report"; cat "$$report"; done

# insertion delay and skew at one stage, extracted where the stage has parasitics
CLOCK_STAGE ?= final
CLOCK_SPEF := $(if $(filter 7_route 8_eco final,$(CLOCK_STAGE)),$(FLOW_DIR)/$(CLOCK_STAGE).spef)

$(FLOW_DIR)/reports/clock_$(CLOCK_STAGE)_%.rpt: $(FLOW_DIR)/$(CLOCK_STAGE).odb scripts/clock_report.tcl FORCE
	$(call run,clock_$(CLOCK_STAGE)_$*,env CLOCK_DB=$< CLOCK_CORNER=$* CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_REPORT=$@ $(PNR) scripts/clock_report.tcl)

clock-report: $(foreach corner,$(ROUTE_CORNERS),$(FLOW_DIR)/reports/clock_$(CLOCK_STAGE)_$(corner).rpt)
	@cat $^

# worst paths of each mode at its binding corner, and the hold buffers by path class
PATH_REPORTS := $(foreach mode,$(ROUTE_MODES),$(FLOW_DIR)/reports/worst_$(mode)_SS_max.rpt $(FLOW_DIR)/reports/worst_$(mode)_FF_min.rpt)

$(FLOW_DIR)/reports/worst_%.rpt: $(FLOW_DIR)/final.odb scripts/worst_paths.tcl constraints/func.sdc constraints/shift.sdc
	$(call run,worst_$*,env PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SIDE=$(word 3,$(subst _, ,$*)) $(PNR) scripts/worst_paths.tcl)

$(FLOW_DIR)/reports/hold_buffers_final.rpt: $(FLOW_DIR)/final.odb scripts/hold_classes.tcl constraints/func.sdc
	$(call run,hold_classes,$(PNR) scripts/hold_classes.tcl)

# the classes of path that grow with the lane count
$(FLOW_DIR)/reports/risk_paths.rpt: $(FLOW_DIR)/final.odb scripts/risk_paths.tcl constraints/func.sdc
	$(call run,risk_paths,$(PNR) scripts/risk_paths.tcl)

path-report: $(PATH_REPORTS) $(FLOW_DIR)/reports/hold_buffers_final.rpt $(FLOW_DIR)/reports/risk_paths.rpt
	python3 scripts/worst_paths.py $(PATH_REPORTS) | tee $(FLOW_DIR)/reports/worst_paths.txt
	@cat $(FLOW_DIR)/reports/hold_buffers_final.rpt
	@cat $(FLOW_DIR)/reports/risk_paths.rpt
