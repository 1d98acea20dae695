THREADS := 4

# synthesis: top, file list, constraints, output folder, defines
SYNTH_VT := LVT SLVT
SYNTH := SYNTH_VT="$(SYNTH_VT)" SYNTH_KEEP="-all -across" gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route: one stage script
PNR := laypnr -threads $(THREADS) -no_splash -exit

# equivalence: reference from the RTL, then the job under tools/
LIBDIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEC_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(LIBDIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(LIBDIR)/fakeregfile_64x64.lib $(LIBDIR)/fakeram7_128x64.lib
LEC_REF = gatesyn ref --top $(TOP) $(addprefix --lib ,$(LEC_LIBS)) --remove-port scan_out \
  $(addprefix -D ,$(DEFINES)) -o $(1) --findings $(1).findings
# the checker refuses links and inputs in its own folder: it runs in the real folder, inputs one below
LEC_JOB_FILE := tools/eqcheck.yaml
LEC_JOB = libs=$$(printf "'%s', " $(LEC_LIBS)); sed "s|@LIBS@|$${libs%, }|" $(LEC_JOB_FILE)
LEC = cd "$$(realpath $(1))" && eqcheck --config job.yaml
