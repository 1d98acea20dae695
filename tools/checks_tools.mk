# simulator of the scan and reset checks: four states, cell models without timing
CHECK_SIM := poppy sim -nospecify --threads $(THREADS) --seed 1

# the level's defines, for the checks that read the RTL
CHECK_DEFINES := $(addprefix -D,$(DEFINES))
