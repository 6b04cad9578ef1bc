# FOUR-STATE SIMULATION
# $(call four_state_sim,TOP,FILES,LIBRARY FILES)
# Registers start unknown. The run ends after 20 us of simulated time (-timeout counts ps), so a
# testbench that waits forever ends without its verdict instead of running into the wall-clock limit.
# This file stays out of tools.mk because synthesis and the equivalence check stamp tools.mk.
FOUR_STATE_LIMIT_PS := 20000000
four_state_sim = $(SIMULATE) --threads 1 --timescale 1ns/1ps -timeout $(FOUR_STATE_LIMIT_PS) --top $(1) \
  $(addprefix -v ,$(3)) $(2)
