# PROJECT CHECKS
# Targets that sign-off does not measure. Each check ends on the line 'CHECK NAME: PASS' or
# 'CHECK NAME: FAIL (reason)', and passes only with exit status 0 and that PASS line, so that a check
# that cannot start, crashes or runs out of time fails too. Run alone as make -f scripts/checks.mk TARGET.

BUILD ?= build
SHELL := /bin/bash

# Run alone, this file reads the tools' commands itself. The Makefile has included tools.mk already.
ifndef SIMULATE
include tools/tools.mk
endif
include tools/simulation.mk

CHECK_LEVELS := route_lookup lookup_bank chunk_fill
CHECKS := $(BUILD)/checks
CHECK_CASES := $(BUILD)/cases

PYTHON ?= python3
CHECK_OPENROAD := openroad -exit -no_splash -threads 1
CHECK_STA := sta -no_splash -exit -threads 4
CHECK_VERILATOR := verilator --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -CFLAGS -O0

SCAN_SHIFT_TARGETS := $(addprefix scan-shift-,$(CHECK_LEVELS))
CHECK_TARGETS_TARGETS := $(addprefix check-targets-,$(CHECK_LEVELS))

.PHONY: checks checks-cases $(SCAN_SHIFT_TARGETS) $(CHECK_TARGETS_TARGETS) clock-table flat-timing four-state \
  scan-shift-cases check-targets-cases clock-table-cases flat-timing-cases four-state-cases

checks: $(SCAN_SHIFT_TARGETS) $(CHECK_TARGETS_TARGETS) clock-table flat-timing four-state
checks-cases: scan-shift-cases check-targets-cases clock-table-cases flat-timing-cases power-breakdown-cases \
  four-state-cases

# $(call run_check,NAME,LOG,SECONDS,COMMAND)
define run_check
@mkdir -p $(dir $(2))
@set -o pipefail; status=0; timeout $(3) $(4) 2>&1 | tee $(2) || status=$$?; \
  last=$$(tail -n 1 $(2)); \
  if [ $$status -eq 0 ] && [ "$$last" = "CHECK $(1): PASS" ]; then exit 0; fi; \
  if [ $$status -eq 124 ]; then echo "CHECK $(1): FAIL (timed out after $(3) s)"; \
  elif [[ "$$last" != "CHECK $(1): FAIL"* ]]; then echo "CHECK $(1): FAIL (exit status $$status without a verdict, see $(2))"; \
  elif [ $$status -eq 0 ]; then echo "CHECK $(1): FAIL (exit status 0 with a failing verdict)"; fi; \
  exit 1
endef

# A bad case is run with its output in LOG, and must end on a FAIL verdict of its own whose reason
# matches REASON.
# $(call expect_failure,NAME,LOG,REASON,COMMAND)
define expect_failure
-timeout 3600 $(4) > $(2) 2>&1
@grep -E "^(FAIL|chain .*(wrong|open))" $(2) || true
@tail -n 1 $(2) | grep -E "^CHECK $(1): FAIL \(.*$(3)"
endef

# SCAN SHIFT
# The top is simulated with each partition's latest netlist in place of its hardened block.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard tb/models/*.v)
scan_shift = $(PYTHON) scripts/scan_shift.py --level $(1) --name $(2) --build $(BUILD) --out $(3) \
  --cell-models $(CELL_MODELS) $(addprefix --macro-model ,$(MACRO_MODELS)) --verilator "$(CHECK_VERILATOR)" $(4)

$(SCAN_SHIFT_TARGETS): scan-shift-%:
	$(call run_check,$@,$(CHECKS)/scan_shift/$*.log,5400,$(call scan_shift,$*,$@,$(CHECKS)/scan_shift/$*))

# One flop of a bank chain has its SI tied low. The bench traced from the good netlist must fail in
# simulation, the trace of the cut netlist must fail by itself, and so must a missing netlist.
SCAN_CUT := $(CHECK_CASES)/scan_shift
scan-shift-cases:
	rm -rf $(SCAN_CUT) && mkdir -p $(SCAN_CUT)
	cp $$(ls $(foreach s,6_final 5_route 4_cts 3_place,$(BUILD)/lookup_bank/layout/$(s).v) 2>/dev/null | head -n 1) \
	  $(SCAN_CUT)/good.v
	$(PYTHON) scripts/scan_cut.py --level lookup_bank --netlist $(SCAN_CUT)/good.v \
	  --case tests/cases/scan_shift/cut_chain.txt --out $(SCAN_CUT)/cut.v
	$(call scan_shift,lookup_bank,scan-shift-good,$(SCAN_CUT)/good,--netlist $(SCAN_CUT)/good.v) > $(SCAN_CUT)/good.log 2>&1
	$(call expect_failure,scan-shift-cut,$(SCAN_CUT)/simulated.log,chains shift wrongly,\
	  $(call scan_shift,lookup_bank,scan-shift-cut,$(SCAN_CUT)/simulated,--netlist $(SCAN_CUT)/cut.v --chains $(SCAN_CUT)/good/chains.json))
	$(call expect_failure,scan-shift-cut,$(SCAN_CUT)/traced.log,chains broken in the netlist,\
	  $(call scan_shift,lookup_bank,scan-shift-cut,$(SCAN_CUT)/traced,--netlist $(SCAN_CUT)/cut.v))
	$(call expect_failure,scan-shift-missing,$(SCAN_CUT)/missing.log,missing.v,\
	  $(call scan_shift,lookup_bank,scan-shift-missing,$(SCAN_CUT)/missing,--netlist $(SCAN_CUT)/missing.v))
	@echo "scan shift failed on every bad case"

# TARGETS
# The latest layout stage of the level, and its floorplan for the starting utilization.
target_check = env CHECK_NAME=$(1) CHECK_LEVEL=$(2) CHECK_LAYOUT_DIR=$(3) $(CHECK_OPENROAD) scripts/check_targets.tcl

$(CHECK_TARGETS_TARGETS): check-targets-%:
	$(call run_check,$@,$(CHECKS)/targets/$*.log,1800,$(call target_check,$@,$*,$(BUILD)/$*/layout))

# Each case is a level's latest layout edited by a sed script: hold buffers too large, every cell
# SLVT, larger macros at the floorplan, chunk_fill moved off the row, and no spare cells.
TARGET_CASES := $(CHECK_CASES)/check_targets
latest_def = $$(ls $(foreach s,6_final 5_route 5_1_grt 4_cts 3_place,$(BUILD)/$(1)/layout/$(s).def) 2>/dev/null | head -n 1)

# $(call target_case,CASE,LEVEL,EDITED FILE,TARGET MISSED)
define target_case
rm -rf $(TARGET_CASES)/$(1) && mkdir -p $(TARGET_CASES)/$(1)
cp $(BUILD)/$(2)/layout/1_floorplan.def $(TARGET_CASES)/$(1)/
cp $(call latest_def,$(2)) $(TARGET_CASES)/$(1)/3_place.def
sed -i -f tests/cases/check_targets/$(1).sed $(TARGET_CASES)/$(1)/$(3)
$(call expect_failure,check-targets-$(1),$(TARGET_CASES)/$(1).log,$(4) missed,\
  $(call target_check,check-targets-$(1),$(2),$(TARGET_CASES)/$(1)))
endef

check-targets-cases:
	$(call target_case,hold_buffers,lookup_bank,3_place.def,hold_cell_area$(comma) hold_buffer_area)
	$(call target_case,slvt,lookup_bank,3_place.def,slvt_cells)
	$(call target_case,macro_area,chunk_fill,1_floorplan.def,starting_utilization)
	$(call target_case,channel,route_lookup,3_place.def,channels)
	$(call target_case,no_spares,lookup_bank,3_place.def,spare_cells)
	$(call expect_failure,check-targets-missing,$(TARGET_CASES)/missing.log,no layout,\
	  $(call target_check,check-targets-missing,lookup_bank,$(TARGET_CASES)/missing))
	@echo "check_targets failed on every bad case"

# CLOCK TABLE
# From the clock tree of every level: 6_final with its SPEF, or else the latest stage from 4_cts on.
clock_table = $(PYTHON) scripts/clock_table.py --name $(1) --build $(BUILD) --out $(2) --openroad "$(CHECK_OPENROAD)" $(3)

clock-table:
	$(call run_check,$@,$(CHECKS)/clock_table.log,7200,$(call clock_table,$@,$(CHECKS)/clock_table))

# A late derate of 2 on every cell and wire puts the clock over the insertion limit. A source latency
# would not, since insertion counts from the clk port. This case also takes placed levels, so that it
# runs before every level has a tree. A build without layouts must fail too.
CLOCK_CASES := $(CHECK_CASES)/clock_table
clock-table-cases:
	rm -rf $(CLOCK_CASES) && mkdir -p $(CLOCK_CASES)
	$(call expect_failure,clock-table-slow,$(CLOCK_CASES)/slow.log,insertion,\
	  $(call clock_table,clock-table-slow,$(CLOCK_CASES)/slow,--extra-sdc tests/cases/clock_table/slow_tree.sdc \
	    --stages "6_final 5_route 5_1_grt 4_cts 3_place"))
	$(call expect_failure,clock-table-missing,$(CLOCK_CASES)/missing.log,no clock tree,\
	  $(call clock_table,clock-table-missing,$(CLOCK_CASES)/missing,--build $(CLOCK_CASES)/empty))
	@echo "clock table failed on every bad case"

# FLAT TIMING
# Each level's 6_final netlist and SPEF, in four sessions: func and shift, each at ss and ff.
flat_timing = $(PYTHON) scripts/flat_timing.py --name $(1) --build $(BUILD) --out $(2) --sta "$(CHECK_STA)" $(3)

flat-timing:
	$(call run_check,$@,$(CHECKS)/flat_timing.log,14400,$(call flat_timing,$@,$(CHECKS)/flat_timing))

# A hold uncertainty of 2 ns fails hold in every session. This case reads the placed netlists without
# parasitics, so that it runs before every level is routed. Bounds of 1 to 2 ps on the transition at
# the partitions' clock pin buffers fail the clock edge. A build without layouts must fail too.
FLAT_CASES := $(CHECK_CASES)/flat_timing
flat-timing-cases:
	rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)
	$(call expect_failure,flat-timing-hold,$(FLAT_CASES)/hold.log,hold func ss WNS,\
	  $(call flat_timing,flat-timing-hold,$(FLAT_CASES)/hold,--stage 3_place --no-spef \
	    --extra-sdc tests/cases/flat_timing/hold_uncertainty.sdc))
	$(call expect_failure,flat-timing-edge,$(FLAT_CASES)/edge.log,outside its bounds,\
	  $(call flat_timing,flat-timing-edge,$(FLAT_CASES)/edge,--edge-bounds tests/cases/flat_timing/narrow_edge_bounds.sdc))
	$(call expect_failure,flat-timing-missing,$(FLAT_CASES)/missing.log,no routed data,\
	  $(call flat_timing,flat-timing-missing,$(FLAT_CASES)/missing,--build $(FLAT_CASES)/empty))
	@echo "flat timing failed on every bad case"

# FOUR-STATE SIMULATION
# The top's RTL with the SRAM models and the clock gate cell, every register starting unknown. The
# testbench reports each control output that is unknown once reset has acted, and a lookup answered wrongly.
FOUR_STATE_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/route_lookup.json"))["files"]))') \
  $(MACRO_MODELS) tb/xprop_tb.sv
FOUR_STATE_LIBRARIES := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
four_state = $(PYTHON) scripts/four_state.py --name $(1) --out $(2) \
  --simulate "$(call four_state_sim,xprop_tb,$(3),$(FOUR_STATE_LIBRARIES))"

four-state:
	$(call run_check,$@,$(CHECKS)/four_state/check.log,900,$(call four_state,$@,$(CHECKS)/four_state,$(FOUR_STATE_FILES)))

# The result FIFO's head valid loses its reset in a copy of the file, so the top's result valids stay
# unknown after reset. A missing source file must fail too.
FOUR_STATE_CASES := $(CHECK_CASES)/four_state
four-state-cases:
	rm -rf $(FOUR_STATE_CASES) && mkdir -p $(FOUR_STATE_CASES)
	sed -f tests/cases/four_state/fifo_valid_reset.sed rtl/top_result_fifo.sv > $(FOUR_STATE_CASES)/top_result_fifo.sv
	if cmp -s rtl/top_result_fifo.sv $(FOUR_STATE_CASES)/top_result_fifo.sv; then \
	  echo "fifo_valid_reset.sed no longer changes rtl/top_result_fifo.sv"; exit 1; fi
	$(call expect_failure,four-state-fifo-valid,$(FOUR_STATE_CASES)/fifo_valid.log,res_valid xx,\
	  $(call four_state,four-state-fifo-valid,$(FOUR_STATE_CASES)/fifo_valid,\
	    $(patsubst rtl/top_result_fifo.sv,$(FOUR_STATE_CASES)/top_result_fifo.sv,$(FOUR_STATE_FILES))))
	$(call expect_failure,four-state-missing,$(FOUR_STATE_CASES)/missing.log,without a verdict,\
	  $(call four_state,four-state-missing,$(FOUR_STATE_CASES)/missing,\
	    $(patsubst rtl/top_result_fifo.sv,$(FOUR_STATE_CASES)/missing.sv,$(FOUR_STATE_FILES))))
	@echo "four-state check failed on every bad case"

# POWER BREAKDOWN
# A report, not a check: sign-off's power run of a level over the workload's window (its own output
# folder), then that level's power by class of cell, the enable rate of every clock gate and the
# flip-flops behind no gate (scripts/power_breakdown.py). The top's run counts each partition as its
# Liberty gives it (no power), so the top's figure is its own; the whole figure adds each partition's.
POWER_LEVELS := lookup_bank chunk_fill route_lookup
POWER_OUT := $(BUILD)/power
.PHONY: power-breakdown power-breakdown-cases $(addprefix power-breakdown-,$(POWER_LEVELS))

power-breakdown: $(addprefix power-breakdown-,$(POWER_LEVELS))

$(addprefix power-breakdown-,$(POWER_LEVELS)): power-breakdown-%:
	@mkdir -p $(POWER_OUT)
	signoff run -j 4 signoff/$*.toml --only power --out $(POWER_OUT)/$* > $(POWER_OUT)/$*.log 2>&1 \
	  || { tail -n 20 $(POWER_OUT)/$*.log; exit 1; }
	grep -q '^PASS  power' $(POWER_OUT)/$*.log || { tail -n 20 $(POWER_OUT)/$*.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(POWER_OUT)/$* --level $* > $(POWER_OUT)/$*.rst
	@grep -E '^(Sign-off|Clock|Flip-flops)' $(POWER_OUT)/$*.rst

# The report must stop on an activity line that it cannot read and on a missing power table. The cases
# are copies of the bank's power run, which is made first.
power-breakdown-cases: power-breakdown-lookup_bank
	rm -rf $(CHECK_CASES)/power && mkdir -p $(CHECK_CASES)/power
	cp -r $(POWER_OUT)/lookup_bank $(CHECK_CASES)/power/unparsed
	sed -i '3s/.*/set "::so::activity(clk)" {2.1e+09}/' $(CHECK_CASES)/power/unparsed/activity/activity.tcl
	! $(PYTHON) scripts/power_breakdown.py $(CHECK_CASES)/power/unparsed --level lookup_bank \
	  > $(CHECK_CASES)/power/unparsed.log 2>&1
	grep 'FAIL: .*unparsed activity line' $(CHECK_CASES)/power/unparsed.log
	cp -r $(POWER_OUT)/lookup_bank $(CHECK_CASES)/power/missing
	rm $(CHECK_CASES)/power/missing/power/instances.tsv
	! $(PYTHON) scripts/power_breakdown.py $(CHECK_CASES)/power/missing --level lookup_bank \
	  > $(CHECK_CASES)/power/missing.log 2>&1
	grep 'FAIL: missing .*instances.tsv' $(CHECK_CASES)/power/missing.log
	@echo "power breakdown failed on every bad case"
