include tools/checks_tools.mk

CHECK_DIR := $(BUILD)/checks
CHECK_NETLIST := $(FLOW_DIR)/final.v
CHECK_TIMEOUT := 600
SLVT_LIMIT := 32
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECK_DIR)/cells/cells_L.v $(CHECK_DIR)/cells/cells_SL.v
MEMORY_MODELS := rtl/models/fakeram7_128x64.sv rtl/models/fakeregfile_64x64.sv
NETLIST_SOURCES := $(CELL_MODELS) $(MEMORY_MODELS)

.PHONY: own-checks check-scan check-scan-bad check-xprop check-xprop-bad check-vt check-vt-bad

own-checks: check-scan check-scan-bad check-xprop check-xprop-bad check-vt check-vt-bad

# the kit models RVT cells only; the LVT and SLVT cells have the same function under their own names
$(CHECK_DIR)/cells/cells_%.v:
	@mkdir -p $(@D)
	@models="$$(ls $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)" || { echo "FAIL no cell models in $(KIT_MODELS)"; exit 1; }; \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$models > $@

# scan shift through every chain
check-scan: $(CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --testbench tb/scan_shift_tb.sv \
	  --models $(NETLIST_SOURCES) --simulator "$(CHECK_SIM)" --timeout $(CHECK_TIMEOUT) \
	  --out $(CHECK_DIR)/scan --figures $(CHECK_DIR)/scan.txt

check-scan-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/netlist_fault.py --netlist $(CHECK_NETLIST) --cut-chain 5 400 \
	  --out $(CHECK_DIR)/bad/scan_cut.v
	@if python3 scripts/check_scan.py --netlist $(CHECK_DIR)/bad/scan_cut.v --testbench tb/scan_shift_tb.sv \
	  --models $(NETLIST_SOURCES) --simulator "$(CHECK_SIM)" --timeout $(CHECK_TIMEOUT) \
	  --out $(CHECK_DIR)/bad/scan --figures $(CHECK_DIR)/bad/scan.txt > $(CHECK_DIR)/bad/scan.log 2>&1; then \
	  cat $(CHECK_DIR)/bad/scan.log; echo "check-scan-bad: the cut chain passed"; exit 1; fi
	@for reason in 'FAIL chain 5 traced' 'FAIL chain 5 shifted'; do \
	  grep -q "$$reason" $(CHECK_DIR)/bad/scan.log || \
	  { cat $(CHECK_DIR)/bad/scan.log; echo "check-scan-bad: no '$$reason'"; exit 1; }; done
	@grep '^FAIL' $(CHECK_DIR)/bad/scan.log
	@echo "check-scan-bad: the cut chain fails as it should"

# control outputs after reset from an all-X start, on the netlist and the RTL
check-xprop: $(CELL_MODELS)
	python3 scripts/check_xprop.py --view netlist --testbench tb/xprop_tb.sv \
	  --sources $(NETLIST_SOURCES) $(CHECK_NETLIST) --simulator "$(CHECK_SIM)" --timeout $(CHECK_TIMEOUT) \
	  --log $(CHECK_DIR)/xprop/netlist.log --figures $(CHECK_DIR)/xprop_netlist.txt
	python3 scripts/check_xprop.py --view rtl --testbench tb/xprop_tb.sv \
	  --sources tb/cells/ICGx1_ASAP7_75t_L.sv $(MEMORY_MODELS) --file-list $(RTL_LIST) --simulator "$(CHECK_SIM) $(CHECK_DEFINES)" \
	  --timeout $(CHECK_TIMEOUT) --log $(CHECK_DIR)/xprop/rtl.log --figures $(CHECK_DIR)/xprop_rtl.txt

check-xprop-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/netlist_fault.py --netlist $(CHECK_NETLIST) --hold-register res_ready \
	  --out $(CHECK_DIR)/bad/reset_dropped.v
	@if python3 scripts/check_xprop.py --view reset_dropped --testbench tb/xprop_tb.sv \
	  --sources $(NETLIST_SOURCES) $(CHECK_DIR)/bad/reset_dropped.v --simulator "$(CHECK_SIM)" \
	  --timeout $(CHECK_TIMEOUT) --log $(CHECK_DIR)/bad/xprop_sim.log \
	  --figures $(CHECK_DIR)/bad/xprop.txt > $(CHECK_DIR)/bad/xprop.log 2>&1; then \
	  cat $(CHECK_DIR)/bad/xprop.log; echo "check-xprop-bad: the register without reset passed"; exit 1; fi
	@grep -q 'FAIL reset_dropped: unknown res_ready after clk edge 1,' $(CHECK_DIR)/bad/xprop.log || \
	  { cat $(CHECK_DIR)/bad/xprop.log; echo "check-xprop-bad: res_ready not caught"; exit 1; }
	@grep '^FAIL' $(CHECK_DIR)/bad/xprop.log
	@echo "check-xprop-bad: the register without reset fails as it should"

# SLVT share of the standard cells
check-vt:
	python3 scripts/check_vt.py --netlist $(CHECK_NETLIST) --limit $(SLVT_LIMIT) --figures $(CHECK_DIR)/vt.txt

check-vt-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@if python3 scripts/check_vt.py --netlist tests/cases/slvt_heavy.v --limit $(SLVT_LIMIT) \
	  --figures $(CHECK_DIR)/bad/vt.txt > $(CHECK_DIR)/bad/vt.log 2>&1; then \
	  cat $(CHECK_DIR)/bad/vt.log; echo "check-vt-bad: the SLVT-heavy netlist passed"; exit 1; fi
	@grep -q 'FAIL slvt share 40.00% is above' $(CHECK_DIR)/bad/vt.log || \
	  { cat $(CHECK_DIR)/bad/vt.log; echo "check-vt-bad: the share was not caught"; exit 1; }
	@grep '^FAIL' $(CHECK_DIR)/bad/vt.log
	@echo "check-vt-bad: the SLVT-heavy netlist fails as it should"

# hold slack of the same ends in the router's extraction and in the sign-off's, one corner to a session
EXTRACTION_DB ?= $(FLOW_DIR)/final.odb
EXTRACTION_ROUTER_SPEF ?= $(FLOW_DIR)/final.spef
EXTRACTION_SIGNOFF_DIR ?= build/signoff/$(LEVEL)/parasitics
EXTRACTION_CORNERS ?= $(ROUTE_CORNERS)
EXTRACTION_WINDOW ?= 30
EXTRACTION_THREADS ?= 2
EXTRACTION_DIR ?= $(CHECK_DIR)/extraction

.PHONY: extraction-report extraction-report-bad

# corner, output folder, sign-off SPEF, window in ps
extraction_hold = env FLOW_RESULTS=$(2) EXTRACTION_CORNER=$(1) EXTRACTION_DB=$(EXTRACTION_DB) \
  EXTRACTION_ROUTER_SPEF=$(EXTRACTION_ROUTER_SPEF) EXTRACTION_SIGNOFF_SPEF=$(3) EXTRACTION_WINDOW=$(4) \
  EXTRACTION_THREADS=$(EXTRACTION_THREADS) $(PNR) scripts/extraction_hold.tcl

extraction-report:
	@mkdir -p $(EXTRACTION_DIR)
	@for corner in $(EXTRACTION_CORNERS); do \
	  if ! $(call extraction_hold,$$corner,$(EXTRACTION_DIR),$(EXTRACTION_SIGNOFF_DIR)/$$corner.spef,$(EXTRACTION_WINDOW)) \
	      > $(EXTRACTION_DIR)/$$corner.log 2>&1; then \
	    tail -5 $(EXTRACTION_DIR)/$$corner.log; echo "extraction-report: $$corner failed, see $(EXTRACTION_DIR)/$$corner.log"; exit 1; fi; \
	  cat $(EXTRACTION_DIR)/reports/extraction_hold_$$corner.rpt; done

# a missing sign-off SPEF, one cut short, one with a net renamed, and a window that leaves every class empty
EXTRACTION_BAD_CORNER := $(firstword $(EXTRACTION_CORNERS))
EXTRACTION_BAD_DIR := $(EXTRACTION_DIR)/bad
define extraction_bad
	@if $(call extraction_hold,$(EXTRACTION_BAD_CORNER),$(EXTRACTION_BAD_DIR),$(2),$(3)) \
	    > $(EXTRACTION_BAD_DIR)/$(1).log 2>&1; then \
	  echo "extraction-report-bad: $(1) passed"; exit 1; fi
	@grep -q '$(4)' $(EXTRACTION_BAD_DIR)/$(1).log || \
	  { tail -5 $(EXTRACTION_BAD_DIR)/$(1).log; echo "extraction-report-bad: $(1) failed otherwise"; exit 1; }
	@echo "extraction-report-bad: $(1) stops the report"
endef

extraction-report-bad:
	@mkdir -p $(EXTRACTION_BAD_DIR)
	@head -c 50000000 $(EXTRACTION_SIGNOFF_DIR)/$(EXTRACTION_BAD_CORNER).spef > $(EXTRACTION_BAD_DIR)/cut.spef
	@sed '0,/^\*[0-9][0-9]* /s//&renamed_/' $(EXTRACTION_SIGNOFF_DIR)/$(EXTRACTION_BAD_CORNER).spef > $(EXTRACTION_BAD_DIR)/renamed.spef
	$(call extraction_bad,missing_spef,$(EXTRACTION_BAD_DIR)/missing.spef,$(EXTRACTION_WINDOW),extraction: cannot read)
	$(call extraction_bad,cut_spef,$(EXTRACTION_BAD_DIR)/cut.spef,$(EXTRACTION_WINDOW),nets in $(EXTRACTION_ROUTER_SPEF) and)
	$(call extraction_bad,renamed_net,$(EXTRACTION_BAD_DIR)/renamed.spef,$(EXTRACTION_WINDOW),warnings reading)
	$(call extraction_bad,empty_window,$(EXTRACTION_SIGNOFF_DIR)/$(EXTRACTION_BAD_CORNER).spef,-1000,extraction: no hold end below)
	@rm $(EXTRACTION_BAD_DIR)/cut.spef $(EXTRACTION_BAD_DIR)/renamed.spef
