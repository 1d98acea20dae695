include tools/mutant_proof.mk

# each level lists its own survivors, named by the draw at its lane count
MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_LIST := tests/mutants/$(LEVEL).cases
MUTANT_CASES := $(sort $(file < $(MUTANT_LIST)))
MUTANT_RESULTS := $(MUTANT_CASES:%=$(MUTANT_DIR)/%/result.txt)
MUTANT_UNITS := $(filter $(MUTANT_CASES),$(basename $(notdir $(wildcard tests/mutants/*.standin))))
MUTANT_UNIT_RESULTS := $(MUTANT_UNITS:%=$(MUTANT_DIR)/%/standin.txt)
MUTANT_UNIT_SECONDS ?= 1800
MUTANT_UNIT_FILES := tests/mutants/standin.py tests/mutants/views.sv tests/mutants/memories.sv

# this case changes an output on purpose, so both proofs have to find it unequal
MUTANT_BAD ?= bad_lvl_last

.PHONY: mutant-proofs

# each proof takes four threads, so the cases run one at a time
.NOTPARALLEL: $(MUTANT_DIR)/results.txt

# golden from the RTL as it stands
$(MUTANT_DIR)/golden/ref.v: $(RTL_SOURCES) $(MUTANT_TOOL_FILES)
	@mkdir -p $(@D)
	@$(call MUTANT_REF,$@) $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# a patched copy of the RTL, its synthesis, and the proof of the whole block against the golden
$(MUTANT_DIR)/%/result.txt: tests/mutants/%.patch $(MUTANT_DIR)/golden/ref.v $(RTL_SOURCES) $(MUTANT_TOOL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D)/in $(@D)/synth
	@cp -r rtl $(@D)/rtl
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(@D) -i $(abspath $<)
	@printf '%s\n' $(addprefix $(@D)/,$(RTL_FILES)) > $(@D)/files.f
	@echo "$*: synthesis"; start=$$(date +%s); \
	if ! $(call MUTANT_SYNTH,$(@D)/files.f,$(@D)/synth) > $(@D)/synth.log 2>&1; then \
	  tail -25 $(@D)/synth.log; echo "$*: synthesis failed"; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(@D)/synth_seconds
	@cp $(MUTANT_DIR)/golden/ref.v $(MUTANT_DIR)/golden/ref.v.boxes $(@D)/in/
	@cp $(@D)/synth/$(TOP).v $(@D)/in/netlist.v
	@mv $(@D)/synth/stages $(@D)/in/stages
	@$(MUTANT_JOB) > $(@D)/job.yaml
	@echo "$*: proof"; start=$$(date +%s); status=0; \
	( $(call MUTANT_LEC,$(@D)) ) > $(@D)/run.log 2>&1 || status=$$?; \
	$(MUTANT_RESULT) --case $* --exit $$status --seconds $$(( $$(date +%s) - start )) \
	  --synth-seconds $$(cat $(@D)/synth_seconds) --report $(@D)/report.json --reference $(@D)/in/ref.v \
	  --change "$$(sed -n '1s/^# //p' $<)" --synth-log $(@D)/synth.log > $@.new
	@mv $@.new $@
	@head -1 $@

# the unit that holds the change, as the top reads it, in Yosys and sby
$(MUTANT_DIR)/%/standin.txt: tests/mutants/%.standin $(MUTANT_DIR)/%/result.txt $(MUTANT_UNIT_FILES)
	@echo "$*: unit proof"
	@python3 tests/mutants/standin.py --spec $< --gold rtl --gate $(MUTANT_DIR)/$*/rtl \
	  $(addprefix --define ,$(DEFINES)) --out $(MUTANT_DIR)/$*/standin --seconds $(MUTANT_UNIT_SECONDS) > $@.new
	@mv $@.new $@
	@head -1 $@

# a difference at a memory pin leaves the outputs open, so a unit proof may still find them equal
$(MUTANT_DIR)/results.txt: $(MUTANT_LIST) $(MUTANT_RESULTS) $(MUTANT_UNIT_RESULTS)
	@{ printf '%-14s %-10s %-8s %-10s %s\n' case block at unit verdict; \
	for case in $(MUTANT_CASES); do \
	  dir=$(MUTANT_DIR)/$$case; block=$$(awk 'NR == 1 { print $$2 }' $$dir/result.txt); at=-; unit=-; \
	  if grep -q '^  differs at an output' $$dir/result.txt; then at=output; \
	  elif grep -q '^  differs at a memory pin' $$dir/result.txt; then at=memory; fi; \
	  [ -f $$dir/standin.txt ] && unit=$$(awk 'NR == 1 { print $$2 }' $$dir/standin.txt); \
	  case "$$block/$$at/$$unit" in \
	    equal/*/not-equal|not-equal/output/equal) verdict=conflict ;; \
	    equal/*|*/*/equal) verdict=equal ;; \
	    not-equal/*|*/*/not-equal) verdict=not-equal ;; \
	    *) verdict=undecided ;; esac; \
	  printf '%-14s %-10s %-8s %-10s %s\n' $$case $$block $$at $$unit $$verdict; \
	done; echo; \
	printf '%-14s %-10s %7s %7s  %s\n' case block proof_s synth_s change; \
	for case in $(MUTANT_CASES); do \
	  cat $(MUTANT_DIR)/$$case/result.txt; \
	  [ ! -f $(MUTANT_DIR)/$$case/standin.txt ] || sed 1d $(MUTANT_DIR)/$$case/standin.txt; \
	done; } > $@

# every case decided, and the bad one found unequal by both proofs
mutant-proofs: $(MUTANT_DIR)/results.txt
	@cat $<
	@status=0; \
	[ -n "$(MUTANT_CASES)" ] || { echo "mutant-proofs: no cases in $(MUTANT_LIST)"; status=1; }; \
	for case in $(MUTANT_CASES); do \
	  verdict=$$(awk -v name=$$case '$$1 == name { print $$5; exit }' $<); \
	  case "$$verdict" in equal|not-equal) ;; \
	    *) echo "mutant-proofs: $$case has no full result ($${verdict:-none})"; status=1 ;; esac; \
	done; \
	bad=$$(awk -v name=$(MUTANT_BAD) '$$1 == name { print $$2 "/" $$3 "/" $$4; exit }' $<); \
	if [ "$$bad" != not-equal/output/not-equal ]; then \
	  echo "mutant-proofs: $(MUTANT_BAD) must differ at an output in both proofs, and gave $${bad:-nothing}"; status=1; fi; \
	exit $$status
