include tools/equivalence_final.mk

LEC_FINAL_DIR := $(BUILD)/equivalence_final
LEC_FINAL_NETLIST := $(FLOW_DIR)/final.v

# An inverter on lvl_data[5] ended undecided at the budget, with or without the
# reset named. The pass-through pair flushes in two cycles from any state, so a
# fault on its output is refuted in a few frames.
LEC_FINAL_FAULT := pt_out_data[5]

.PHONY: equivalence-final equivalence-final-bad equivalence-release

# The netlist as the checker reads it: scan outputs made internal, fill and tap cells removed.
# A register that an ECO changed keeps its release name in the layout, and takes the name that
# synthesis gives it now, which the proof's hints use.
define FINAL_NETLIST_COPY
import re, sys
source, target, synthesised = sys.argv[1:4]
text = open(source).read()
register = re.compile(r"\\(\S+?)(\$$_[A-Z0-9]+_[A-Z0-9]+_) ")
names = {match.group(1): match.group(0) for match in register.finditer(open(synthesised).read())}
renamed = set()
def rename(match):
    name = names.get(match.group(1), match.group(0))
    if name != match.group(0):
        renamed.add(match.group(0).strip())
    return name
text = register.sub(rename, text)
header = text.index(");") + 2
head, body = text[:header], text[header:]
head, ports = re.subn(r",\s*\bscan_out\b\s*(?=\))|\bscan_out\s*,\s*", "", head, count=1)
body, outputs = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit(f"{source}: scan_out is not an output port")
body, removed = re.subn(r"^[ \t]*(?:FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)
open(target, "w").write(head + body)
print(f"{target}: scan_out made internal, {removed} fill and tap cells removed, "
      f"{len(renamed)} registers renamed as synthesis names them now: {' '.join(sorted(renamed)) or 'none'}")
endef
export FINAL_NETLIST_COPY

# one run of the job: folder, netlist, name, and the reference's sources where not the RTL as it stands
define final_equivalence
	@rm -rf $(1)/in $(1)/report.json $(1)/figures.txt && mkdir -p $(1)/in
	@$(call LEC_REF,$(1)/in/ref.v) $(or $(4),$(RTL_FILES)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 -c "$$FINAL_NETLIST_COPY" $(2) $(1)/in/netlist.v $(NETLIST)
	@cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@$(LEC_FINAL_JOB) > $(1)/job.yaml
	@echo "$(3): started"; start=$$(date +%s); status=0; \
	( $(call LEC_FINAL,$(1)) ) > $(1)/run.log 2>&1 || status=$$?; \
	echo "$(3): run ended with exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ ! -s $(1)/report.json ]; then tail -25 $(1)/run.log; echo "$(3): no report"; exit 1; fi; \
	$(call LEC_FINAL_FIGURES,$(1)/report.json,$$status,$(2)) > $(1)/figures.txt || \
	  { rm -f $(1)/figures.txt; echo "$(3): unparsed report $(1)/report.json"; exit 1; }
	@cat $(1)/figures.txt
endef

# equivalence of the final netlist with the RTL
$(LEC_FINAL_DIR)/inputs.sha256: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(RTL_SOURCES) $(LEC_FINAL_NETLIST) $(NETLIST) $(LEC_FINAL_JOB_FILE) tools/equivalence_final.mk flow/equivalence.mk,$(LEC_REF) $(DEFINES))

$(LEC_FINAL_DIR)/proved: $(LEC_FINAL_DIR)/inputs.sha256 $(FLOW_DIR)/final.odb
	$(call final_equivalence,$(LEC_FINAL_DIR),$(LEC_FINAL_NETLIST),equivalence-final)
	@grep -qx 'result  *pass' $(LEC_FINAL_DIR)/figures.txt || \
	  { echo "equivalence-final: not a full proof, see $(LEC_FINAL_DIR)/run.log"; exit 1; }
	@cp $(LEC_FINAL_DIR)/figures.txt $@

equivalence-final: $(LEC_FINAL_DIR)/proved

# the same job on a copy with one output inverted, which must be refuted at that output
equivalence-final-bad: $(FLOW_DIR)/final.odb
	@mkdir -p $(LEC_FINAL_DIR)/bad
	python3 tests/cases/netlist_fault.py --netlist $(LEC_FINAL_NETLIST) --invert-output '$(LEC_FINAL_FAULT)' \
	  --out $(LEC_FINAL_DIR)/bad/final_fault.v
	$(call final_equivalence,$(LEC_FINAL_DIR)/bad,$(LEC_FINAL_DIR)/bad/final_fault.v,equivalence-final-bad)
	@if grep -qx 'result  *pass' $(LEC_FINAL_DIR)/bad/figures.txt; then \
	  echo "equivalence-final-bad: the faulty netlist passed"; exit 1; fi
	@grep -qx 'verdict  *different (exit 1)' $(LEC_FINAL_DIR)/bad/figures.txt || \
	  { echo "equivalence-final-bad: failed, but not on a difference"; exit 1; }
	@grep -qF 'difference $(LEC_FINAL_FAULT) ' $(LEC_FINAL_DIR)/bad/figures.txt || \
	  { echo "equivalence-final-bad: $(LEC_FINAL_FAULT) not among the differences"; exit 1; }
	@echo "equivalence-final-bad: the faulty netlist fails at $(LEC_FINAL_FAULT) as it should"

# The three-lane netlist synthesised from this RTL against the RTL of release 1.0, which
# shows that work on the derivative left the released block as it was.
RELEASE_COMMIT := 7f2f019
LEC_RELEASE_DIR := $(BUILD)/equivalence_release
RELEASE_RTL = $(addprefix $(LEC_RELEASE_DIR)/release/,$(shell grep -v -e '^ *$$' -e '^ *[\#/]' -e 'models/' \
  $(LEC_RELEASE_DIR)/release/rtl/files.f))

$(LEC_RELEASE_DIR)/release/rtl/files.f:
	@rm -rf $(LEC_RELEASE_DIR)/release && mkdir -p $(LEC_RELEASE_DIR)/release
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(LEC_RELEASE_DIR)/release

equivalence-release: $(NETLIST) $(LEC_RELEASE_DIR)/release/rtl/files.f
	@[ "$(LEVEL)" = clary_fdu ] || { echo "equivalence-release: for the three-lane level only"; exit 1; }
	$(call final_equivalence,$(LEC_RELEASE_DIR),$(NETLIST),equivalence-release,$(RELEASE_RTL))
	@grep -qx 'result  *pass' $(LEC_RELEASE_DIR)/figures.txt || \
	  { echo "equivalence-release: not a full proof, see $(LEC_RELEASE_DIR)/run.log"; exit 1; }
