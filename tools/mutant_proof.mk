# mutant proofs: synthesis of the mutated copy, the golden from the original RTL, then the job
MUTANT_SYNTH = SYNTH_VT="$(SYNTH_VT)" SYNTH_KEEP="-all -across" gatesyn --run-record $(2)/run.json \
  tools/synth.tcl $(TOP) $(1) constraints/func.sdc $(2) $(DEFINES)
MUTANT_REF = gatesyn ref --top $(TOP) $(addprefix --lib ,$(LEC_LIBS)) \
  $(addprefix -D ,$(DEFINES)) -o $(1) --findings $(1).findings

# exit 0 is a proof, 1 a difference and 2 no answer; anything else is a failed run
MUTANT_BUDGET ?= 900
MUTANT_JOB_FILE := tools/eqcheck_mutant.yaml
MUTANT_JOB = libs=$$(printf "'%s', " $(LEC_LIBS)); \
  sed -e "s|@LIBS@|$${libs%, }|" -e "s|@BUDGET@|$(MUTANT_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" $(MUTANT_JOB_FILE)
MUTANT_LEC = cd "$$(realpath $(1))" && timeout -k 30 $$(( $(MUTANT_BUDGET) + 300 )) eqcheck --config job.yaml
MUTANT_RESULT := python3 tools/mutant_result.py
MUTANT_TOOL_FILES := tools/mutant_proof.mk $(MUTANT_JOB_FILE) tools/mutant_result.py tools/synth.tcl
