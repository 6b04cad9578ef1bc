# VERSIONS
# Every content stamp holds the version of the tool that makes the stage.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(ASAP7)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# $(call synthesize,LEVEL,FILES,BLACKBOXES[,FOLDER])
SYNTH_THREADS := 4
synthesize = gatesyn tools/synth.tcl top $(1) out $(or $(4),$(BUILD)/$(1)/synth) sdc constraints/$(1)_func.sdc \
  files "$(2)" blackbox "$(3)" threads $(SYNTH_THREADS) > $(or $(4),$(BUILD)/$(1)/synth)/synth.log 2>&1 \
  || { tail -20 $(or $(4),$(BUILD)/$(1)/synth)/synth.log; exit 1; }

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
# $(call equivalence_check,LEVEL,NETLIST,BLACKBOXES,FILES,RESETS)
# The checker refuses paths through links, so it runs in the physical folder with its inputs one level down.
# Scan is held off (scan_en at 0) and the scan outputs are taken off both designs, since the RTL has no chains.
# Where the reference holds x (a queue read past its depth, say), any value of the netlist is accepted there.
EQUIV_THREADS := 4
EQUIV_WALL_S := 900
EQUIV_RESET_CYCLES := 4
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))
define equivalence_check
rm -rf $(BUILD)/$(1)/eqcheck/work
mkdir -p $(BUILD)/$(1)/eqcheck/work/ref $(BUILD)/$(1)/eqcheck/work/net
cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/work/stages
@echo "reference of $(1) from its RTL"
@cd -P $(BUILD)/$(1)/eqcheck/work && gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
  $(addprefix --blackbox ,$(3)) --remove-port scan_out --findings ref/findings.txt -o ref/ref.v \
  $(addprefix $(CURDIR)/,$(4)) > ref/ref.log 2>&1 || { tail -20 ref/ref.log; exit 1; }
perl -0pe 's/(module\s+$(1)\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/(module\s+$(1)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s;' \
  -e 's/^(\s*)output\s+(\[[0-9:]+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' \
  $(2) > $(BUILD)/$(1)/eqcheck/work/net/netlist.v
@cd -P $(BUILD)/$(1)/eqcheck/work && \
  if grep -q -E '^(x|undriven|full_case|parallel_case) ' ref/findings.txt; then golden_x=dont_care; else golden_x=free; fi && \
  resets=$$(for port in $(5); do printf '%s: 0, ' $$port; done) && \
  printf '%s\n' 'input_paths:' "  - ['ref/ref.v', 'ref/ref.v.boxes']" "  - ['net/netlist.v', 'ref/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(call quoted_list,$(CELL_LIBS) $(MACRO_LIBS))]" \
  'mode: replace' "golden_x: $$golden_x" 'coarse_cells: true' "clock: ['clk']" 'constants: {scan_en: 0}' \
  "reset: {$${resets%, }}" 'reset_cycles: $(EQUIV_RESET_CYCLES)' \
  "hints: ['stages']" 'threads: $(EQUIV_THREADS)' 'budget_wall_s: $(EQUIV_WALL_S)' > job.yaml
cd -P $(BUILD)/$(1)/eqcheck/work && eqcheck --config job.yaml > log.txt 2>&1; status=$$?; \
  grep -h 'Verdict' log.txt; exit $$status
endef
