# simulator of the project's own checks
ifndef CHECK_TOOLS
CHECK_TOOLS := 1

SIM_EXE ?= poppy
CHECK_SIM_SECONDS ?= 1800

# Runs the file list that a check prepared in folder $(1), with bench top $(2),
# in four states from X. The kit's cell models run without their specify
# blocks, so that each cell is a zero-delay model.
check_simulate = ( cd $(1) && timeout $(CHECK_SIM_SECONDS) $(SIM_EXE) sim -f files.f -I $(abspath $(1)) --top $(2) \
  -nospecify --seed 1 --threads $(THREADS) > sim.log 2>&1 )

endif
