# HAND-OFF
# Views of the routed levels for the chip, in build/handoff. They are made from the final databases and
# from sign-off's last outputs as they stand. No rule here names a layout product as a prerequisite,
# so that a hand-off never starts a layout stage: each level's inputs go through a content stamp instead.

HANDOFF            := $(BUILD)/handoff
HANDOFF_WORK       := $(HANDOFF)/work
HANDOFF_TOP        := route_lookup
HANDOFF_PARTITIONS := lookup_bank chunk_fill
HANDOFF_LEVELS     := $(HANDOFF_TOP) $(HANDOFF_PARTITIONS)
HANDOFF_CORNERS    := ss tt ff
HANDOFF_MODES      := func shift
HANDOFF_LISTING    := runs/handoff_listing.txt
HANDOFF_REPORT     := $(BUILD)/signoff/$(HANDOFF_TOP)/report.json
HANDOFF_TCL        := flow/handoff/common.tcl flow/common/setup.tcl flow/common/lefs.tcl tools/pnr.mk tools/pnr_hooks.tcl
PYTHON             ?= python3

.PHONY: handoff handoff-cases pin-map

# Every level ends at 6_final.
handoff_stage = 6_final

# $(call handoff_session,LEVEL,CORNER,LOG,SCRIPT,VARIABLES)
handoff_session = mkdir -p $(HANDOFF_WORK)/logs && FLOW_LEVEL=$(1) FLOW_LAYOUT_DIR=$(BUILD)/$(1)/layout \
  FLOW_FINAL_STAGE=$(call handoff_stage,$(1)) FLOW_CORNERS=$(2) $(5) \
  $(PNR_RUN) -log $(HANDOFF_WORK)/logs/$(3).log $(4) > /dev/null 2>&1 || { tail -n 5 $(HANDOFF_WORK)/logs/$(3).log; exit 1; }

# INPUT STAMPS
# A level's routed database and DEF, its partitions' views for the top, and sign-off's report and SPEF.
handoff_inputs = $(foreach f,odb def gds,$(BUILD)/$(1)/layout/$(call handoff_stage,$(1)).$(f)) \
  $(BUILD)/signoff/$(1)/report.json $(foreach c,SS TT FF,$(BUILD)/signoff/$(1)/parasitics/$(c).spef) \
  $(if $(filter $(HANDOFF_TOP),$(1)),$(foreach p,$(HANDOFF_PARTITIONS),$(BUILD)/$(p)/views/$(p).lef \
    $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib)),$(BUILD)/$(1)/views/$(1).lef)

$(HANDOFF_WORK)/%.inputs: FORCE
	$(call stamp,$(call handoff_inputs,$*),$(PNR_VERSION))

# PER LEVEL
# GDS and SPEF are copied once checked against sign-off's report. The SPEF must come from the routed DEF
# that is in the build now. The netlists and pin orders come from the final database.
define handoff_level
$(HANDOFF)/gds/$(1).gds: $(HANDOFF_WORK)/$(1).inputs scripts/handoff_inputs.py
	$(PYTHON) scripts/handoff_inputs.py copy --source $(BUILD)/$(1)/layout/$(call handoff_stage,$(1)).gds --report $(HANDOFF_REPORT) \
	  --out $$@

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$(c).spef) &: $(HANDOFF_WORK)/$(1).inputs scripts/handoff_inputs.py
	$(PYTHON) scripts/handoff_inputs.py parasitics --level $(1) --report $(BUILD)/signoff/$(1)/report.json \
	  --routed-def $(BUILD)/$(1)/layout/$(call handoff_stage,$(1)).def --spef-dir $(BUILD)/signoff/$(1)/parasitics \
	  --out $(HANDOFF)/spef

$(HANDOFF)/verilog/$(1).v $(HANDOFF)/verilog/$(1)_power.v &: $(HANDOFF_WORK)/$(1).inputs flow/handoff/netlist.tcl $(HANDOFF_TCL)
	$$(call handoff_session,$(1),ss,$(1)_netlist,flow/handoff/netlist.tcl,\
	  HANDOFF_OUT=$(HANDOFF)/verilog/$(1).v HANDOFF_POWER_OUT=$(HANDOFF)/verilog/$(1)_power.v)

$(HANDOFF)/spares/$(1)_spares.csv: $(HANDOFF_WORK)/$(1).inputs flow/handoff/spares.tcl
	mkdir -p $(HANDOFF)/spares
	$$(call handoff_session,$(1),ss,$(1)_spares,flow/handoff/spares.tcl,HANDOFF_OUT=$$@)

$(HANDOFF)/pins/$(1)_pins.csv $(HANDOFF)/pins/$(1)_supply.csv &: $(HANDOFF_WORK)/$(1).inputs flow/handoff/pins.tcl
	mkdir -p $(HANDOFF)/pins
	$$(call handoff_session,$(1),ss,$(1)_pins,flow/handoff/pins.tcl,\
	  HANDOFF_OUT=$(HANDOFF)/pins/$(1)_pins.csv HANDOFF_SUPPLY_OUT=$(HANDOFF)/pins/$(1)_supply.csv)
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

# RESOLVED CONSTRAINTS
# Sign-off's SDC of each mode, read in a session of one corner with that corner's SPEF, written with its
# reference pins resolved. Each session also gives the arrival at the register that sign-off's own
# timing facts name as the reference of the port budgets.
define handoff_constraints
$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/$(1)_$(2)_$(3).reference &: $(HANDOFF_WORK)/$(1).inputs \
    $(HANDOFF)/spef/$(1)_$(3).spef constraints/$(1)_$(2).sdc flow/handoff/constraints.tcl $(HANDOFF_TCL)
	$$(call handoff_session,$(1),$(3),$(1)_$(2)_$(3)_sdc,flow/handoff/constraints.tcl,HANDOFF_MODE=$(2) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(3).spef HANDOFF_OUT=$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc \
	  HANDOFF_REFERENCE=$(HANDOFF_WORK)/$(1)_$(2)_$(3).reference \
	  HANDOFF_SIGNOFF_FACTS=$(BUILD)/signoff/$(1)/timing/$(2)/$(call flow_upper,$(3))/sta.tsv)
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(l),$(m),$(c))))))

# ABSTRACTS AND TIMING VIEWS
# The top's are written here. The partitions' come from their views stage and must be the files that
# the top's sign-off read.
$(HANDOFF)/lef/$(HANDOFF_TOP).lef: $(HANDOFF_WORK)/$(HANDOFF_TOP).inputs flow/handoff/abstract.tcl $(HANDOFF_TCL)
	$(call handoff_session,$(HANDOFF_TOP),ss,$(HANDOFF_TOP)_lef,flow/handoff/abstract.tcl,HANDOFF_OUT=$@)

$(HANDOFF)/lib/$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_TOP).inputs $(HANDOFF)/spef/$(HANDOFF_TOP)_%.spef \
    constraints/$(HANDOFF_TOP)_func.sdc flow/handoff/timing_view.tcl $(HANDOFF_TCL)
	$(call handoff_session,$(HANDOFF_TOP),$*,$(HANDOFF_TOP)_$*_lib,flow/handoff/timing_view.tcl,\
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(HANDOFF_TOP)_$*.spef HANDOFF_OUT=$@)

define handoff_partition_views
$(HANDOFF)/lef/$(1).lef: $(HANDOFF_WORK)/$(HANDOFF_TOP).inputs scripts/handoff_inputs.py
	$(PYTHON) scripts/handoff_inputs.py copy --source $(BUILD)/$(1)/views/$(1).lef --report $(HANDOFF_REPORT) --out $$@

$(HANDOFF)/lib/$(1)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_TOP).inputs scripts/handoff_inputs.py
	$(PYTHON) scripts/handoff_inputs.py copy --source $(BUILD)/$(1)/views/$(1)_$$*.lib --report $(HANDOFF_REPORT) --out $$@
endef
$(foreach p,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_views,$(p))))

# PARTITION BUDGETS
# The top's timing at every partition pin, setup at ss and hold at ff, against what each partition's
# own constraints assume at that pin, in every position where the partition is placed.
HANDOFF_BOUNDARY := $(foreach m,$(HANDOFF_MODES),$(foreach c,ss ff,$(HANDOFF_WORK)/boundary_$(m)_$(c).tsv))
HANDOFF_BUDGETS  := $(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF)/budgets/$(p)_budgets.csv) $(HANDOFF)/budgets/summary.txt

$(HANDOFF_WORK)/boundary_%.tsv: $(HANDOFF_WORK)/$(HANDOFF_TOP).inputs $(HANDOFF)/spef/$(HANDOFF_TOP)_ss.spef \
    $(HANDOFF)/spef/$(HANDOFF_TOP)_ff.spef flow/handoff/boundary.tcl flow/$(HANDOFF_TOP)/route_settings.tcl $(HANDOFF_TCL) $(foreach m,$(HANDOFF_MODES),constraints/$(HANDOFF_TOP)_$(m).sdc)
	$(call handoff_session,$(HANDOFF_TOP),$(lastword $(subst _, ,$*)),boundary_$*,flow/handoff/boundary.tcl,\
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_SPEF=$(HANDOFF)/spef/$(HANDOFF_TOP)_$(lastword $(subst _, ,$*)).spef \
	  HANDOFF_OUT=$@)

$(HANDOFF_BUDGETS) &: $(HANDOFF_BOUNDARY) scripts/partition_budgets.py \
    $(foreach p,$(HANDOFF_PARTITIONS),$(foreach m,$(HANDOFF_MODES),$(foreach c,ss ff,$(HANDOFF)/sdc/$(p)_$(m)_$(c).sdc)))
	mkdir -p $(HANDOFF)/budgets
	$(PYTHON) scripts/partition_budgets.py --work $(HANDOFF_WORK) --sdc $(HANDOFF)/sdc --out $(HANDOFF)/budgets \
	  || test $$? -eq 2

# CLOCK TABLE
# The project's clock table check, run on the same layouts.
$(HANDOFF)/clock/clock_table.txt: $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(l).inputs) scripts/clock_table.py scripts/clock_arrivals.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/clock
	$(call clock_table,handoff-clock-table,$(HANDOFF_WORK)/clock) > $(HANDOFF_WORK)/clock/clock_table.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/clock/clock_table.log; exit 1; }
	cp $(HANDOFF_WORK)/clock/clock_table.txt $@

# ALL VIEWS
HANDOFF_VIEWS := \
  $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(l).gds $(HANDOFF)/lef/$(l).lef \
    $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(l)_$(c).lib $(HANDOFF)/spef/$(l)_$(c).spef) \
    $(HANDOFF)/verilog/$(l).v $(HANDOFF)/verilog/$(l)_power.v $(HANDOFF)/pins/$(l)_pins.csv $(HANDOFF)/pins/$(l)_supply.csv \
    $(HANDOFF)/spares/$(l)_spares.csv \
    $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(l)_$(m)_$(c).sdc))) \
  $(HANDOFF_BUDGETS) $(HANDOFF)/clock/clock_table.txt

# The budget tables are kept when a pin misses its budget (the script's status 2), so that the hand-off
# is complete, and the target then fails on the summary.
handoff: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/handoff_listing.py --handoff $(HANDOFF) --out $(HANDOFF_LISTING)
	@if grep -q '^MISSED' $(HANDOFF)/budgets/summary.txt; then \
	  grep -h '^MISSED' $(HANDOFF)/budgets/summary.txt; echo "hand-off written, but partition budgets are missed"; exit 1; fi

# RELEASE HASHES
# SHA-256 of every level's routed database, DEF and GDS, which a metal-only release checks its rebuilt
# base against. RELEASE and RELEASE_COMMIT name them.
RELEASE_HASHES ?= runs/release_hashes.txt
RELEASE_STAGES ?=
.PHONY: release-hashes release-hashes-check
release-hashes:
	$(PYTHON) scripts/release_hashes.py --build $(BUILD) --release "$(RELEASE)" --commit "$(RELEASE_COMMIT)" --out $(RELEASE_HASHES) \
	  $(addprefix --stage ,$(RELEASE_STAGES))

release-hashes-check:
	$(PYTHON) scripts/release_hashes.py --build $(BUILD) --release "$(RELEASE)" --commit "$(RELEASE_COMMIT)" --check $(RELEASE_HASHES) \
	  $(addprefix --stage ,$(RELEASE_STAGES))

# PIN MAP
# The top's outline, blocks and pin groups, drawn from the routed DEF for the integration notes.
PIN_MAP_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach v,R L,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_256x32.lef $(foreach p,$(HANDOFF_PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
PIN_MAP_RUN := 16

pin-map: $(HANDOFF_WORK)/$(HANDOFF_TOP).inputs scripts/pin_map.py
	rm -f runs/$(HANDOFF_TOP)_pins.png
	mkdir -p $(HANDOFF_WORK)/logs
	$(PYTHON) scripts/pin_map.py --def $(BUILD)/$(HANDOFF_TOP)/layout/$(call handoff_stage,$(HANDOFF_TOP)).def $(addprefix --lef ,$(PIN_MAP_LEFS)) \
	  --blocks $(HANDOFF_PARTITIONS) fakeram7_256x32 --run $(PIN_MAP_RUN) --output runs/$(HANDOFF_TOP)_pins.png \
	  > $(HANDOFF_WORK)/logs/pin_map.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/logs/pin_map.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/logs/pin_map.log

# BAD INPUTS
# Each script that writes a view is run on a bad input and must stop with its own message: a missing
# database, a wrong corner or mode, another corner's reference register, missing parasitics, a stale or
# foreign SPEF, a changed view, a boundary table cut short and one without a clock pin buffer's transition.
HANDOFF_CASES := $(BUILD)/cases/handoff
HANDOFF_CASE_FILES := tests/cases/handoff

# $(call handoff_case,NAME,MESSAGE,COMMAND)
define handoff_case
@echo "case $(1)"
@if $(3) > $(HANDOFF_CASES)/$(1).log 2>&1; then echo "FAIL $(1): passed on a bad input"; exit 1; fi
@grep -h -m 1 -e "$(2)" $(HANDOFF_CASES)/$(1).log || { echo "FAIL $(1): stopped without '$(2)'"; tail -n 3 $(HANDOFF_CASES)/$(1).log; exit 1; }
endef

handoff_case_session = FLOW_LEVEL=$(1) FLOW_LAYOUT_DIR=$(2) FLOW_CORNERS=$(3) $(4) $(PNR_RUN) $(5)

handoff-cases: $(HANDOFF)/spef/lookup_bank_ss.spef $(HANDOFF_BOUNDARY) \
    $(foreach m,$(HANDOFF_MODES),$(foreach c,ss ff,$(HANDOFF)/sdc/lookup_bank_$(m)_$(c).sdc $(HANDOFF)/sdc/chunk_fill_$(m)_$(c).sdc))
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/stale $(HANDOFF_CASES)/budgets/out
	$(call handoff_case,missing-database-lef,no routed database,\
	  $(call handoff_case_session,$(HANDOFF_TOP),$(HANDOFF_CASES)/missing,ss,HANDOFF_OUT=$(HANDOFF_CASES)/top.lef,flow/handoff/abstract.tcl))
	$(call handoff_case,missing-database-netlist,no routed database,\
	  $(call handoff_case_session,lookup_bank,$(HANDOFF_CASES)/missing,ss,HANDOFF_OUT=$(HANDOFF_CASES)/bank.v \
	    HANDOFF_POWER_OUT=$(HANDOFF_CASES)/bank_power.v,flow/handoff/netlist.tcl))
	$(call handoff_case,missing-database-pins,no routed database,\
	  $(call handoff_case_session,lookup_bank,$(HANDOFF_CASES)/missing,ss,HANDOFF_OUT=$(HANDOFF_CASES)/pins.csv \
	    HANDOFF_SUPPLY_OUT=$(HANDOFF_CASES)/supply.csv,flow/handoff/pins.tcl))
	$(call handoff_case,missing-database-spares,no routed database,\
	  $(call handoff_case_session,lookup_bank,$(HANDOFF_CASES)/missing,ss,HANDOFF_OUT=$(HANDOFF_CASES)/spares.csv,\
	    flow/handoff/spares.tcl))
	$(call handoff_case,wrong-corner-lib,unknown corner 'sf',\
	  $(call handoff_case_session,$(HANDOFF_TOP),$(BUILD)/$(HANDOFF_TOP)/layout,sf,\
	    HANDOFF_SPEF=$(HANDOFF)/spef/$(HANDOFF_TOP)_ss.spef HANDOFF_OUT=$(HANDOFF_CASES)/top_sf.lib,flow/handoff/timing_view.tcl))
	$(call handoff_case,two-corners-lib,one corner a session,\
	  $(call handoff_case_session,lookup_bank,$(BUILD)/lookup_bank/layout,"ss ff",\
	    HANDOFF_SPEF=$(HANDOFF)/spef/lookup_bank_ss.spef HANDOFF_OUT=$(HANDOFF_CASES)/bank.lib,flow/handoff/timing_view.tcl))
	$(call handoff_case,wrong-mode-sdc,unknown mode 'scan',\
	  $(call handoff_case_session,lookup_bank,$(BUILD)/lookup_bank/layout,ss,HANDOFF_MODE=scan \
	    HANDOFF_SPEF=$(HANDOFF)/spef/lookup_bank_ss.spef HANDOFF_OUT=$(HANDOFF_CASES)/bank.sdc \
	    HANDOFF_REFERENCE=$(HANDOFF_CASES)/bank.reference,flow/handoff/constraints.tcl))
	$(call handoff_case,other-corner-reference,ps in sign-off,\
	  $(call handoff_case_session,lookup_bank,$(BUILD)/lookup_bank/layout,ss,HANDOFF_MODE=func \
	    HANDOFF_SPEF=$(HANDOFF)/spef/lookup_bank_ss.spef HANDOFF_OUT=$(HANDOFF_CASES)/bank.sdc \
	    HANDOFF_REFERENCE=$(HANDOFF_CASES)/bank.reference \
	    HANDOFF_SIGNOFF_FACTS=$(BUILD)/signoff/lookup_bank/timing/func/FF/sta.tsv,flow/handoff/constraints.tcl))
	$(call handoff_case,missing-spef-boundary,no parasitics,\
	  $(call handoff_case_session,$(HANDOFF_TOP),$(BUILD)/$(HANDOFF_TOP)/layout,ff,HANDOFF_MODE=func \
	    HANDOFF_SPEF=$(HANDOFF_CASES)/missing.spef HANDOFF_OUT=$(HANDOFF_CASES)/boundary.tsv,flow/handoff/boundary.tcl))
	sed -f $(HANDOFF_CASE_FILES)/stale_report.sed $(BUILD)/signoff/lookup_bank/report.json > $(HANDOFF_CASES)/stale/report.json
	sed -f $(HANDOFF_CASE_FILES)/stale_report.sed $(HANDOFF_REPORT) > $(HANDOFF_CASES)/stale/top_report.json
	$(call handoff_case,stale-spef,changed since the sign-off run,\
	  $(PYTHON) scripts/handoff_inputs.py parasitics --level lookup_bank --report $(HANDOFF_CASES)/stale/report.json \
	    --routed-def $(BUILD)/lookup_bank/layout/6_final.def --spef-dir $(BUILD)/signoff/lookup_bank/parasitics --out $(HANDOFF_CASES)/stale)
	$(call handoff_case,foreign-spef,is the SPEF of chunk_fill,\
	  $(PYTHON) scripts/handoff_inputs.py parasitics --level lookup_bank --report $(BUILD)/signoff/lookup_bank/report.json \
	    --routed-def $(BUILD)/lookup_bank/layout/6_final.def --spef-dir $(BUILD)/signoff/chunk_fill/parasitics --out $(HANDOFF_CASES)/stale)
	$(call handoff_case,changed-view,changed since the sign-off run,\
	  $(PYTHON) scripts/handoff_inputs.py copy --source $(BUILD)/lookup_bank/views/lookup_bank.lef \
	    --report $(HANDOFF_CASES)/stale/top_report.json --out $(HANDOFF_CASES)/stale/lookup_bank.lef)
	cp $(HANDOFF_WORK)/*.tsv $(HANDOFF_WORK)/*.reference $(HANDOFF_CASES)/budgets/
	sed -i -f $(HANDOFF_CASE_FILES)/cut_boundary.sed $(HANDOFF_CASES)/budgets/boundary_func_ss.tsv
	$(call handoff_case,cut-boundary,not understood,\
	  $(PYTHON) scripts/partition_budgets.py --work $(HANDOFF_CASES)/budgets --sdc $(HANDOFF)/sdc --out $(HANDOFF_CASES)/budgets/out)
	cp $(HANDOFF_WORK)/*.tsv $(HANDOFF_CASES)/budgets/
	sed -i -f $(HANDOFF_CASE_FILES)/late_arrival.sed $(HANDOFF_CASES)/budgets/boundary_func_ss.tsv
	$(call handoff_case,late-arrival,MISSED,\
	  $(PYTHON) scripts/partition_budgets.py --work $(HANDOFF_CASES)/budgets --sdc $(HANDOFF)/sdc --out $(HANDOFF_CASES)/budgets/out)
	cp $(HANDOFF_WORK)/*.tsv $(HANDOFF_CASES)/budgets/
	sed -i -f $(HANDOFF_CASE_FILES)/missing_transition.sed $(HANDOFF_CASES)/budgets/boundary_func_ss.tsv
	$(call handoff_case,missing-transition,gives the transition at,\
	  $(PYTHON) scripts/partition_budgets.py --work $(HANDOFF_CASES)/budgets --sdc $(HANDOFF)/sdc --out $(HANDOFF_CASES)/budgets/out)
	$(call handoff_case,missing-boundary,no boundary timing,\
	  $(PYTHON) scripts/partition_budgets.py --work $(HANDOFF_CASES)/missing --sdc $(HANDOFF)/sdc --out $(HANDOFF_CASES)/budgets/out)
	$(call handoff_case,missing-clock-tree,no clock tree,\
	  $(call clock_table,handoff-clock-table-missing,$(HANDOFF_CASES)/clock,--build $(HANDOFF_CASES)/missing))
	$(call handoff_case,missing-listing,no hand-off,\
	  $(PYTHON) scripts/handoff_listing.py --handoff $(HANDOFF_CASES)/missing --out $(HANDOFF_CASES)/listing.txt)
	$(call handoff_case,missing-pin-map,no routed layout,\
	  $(PYTHON) scripts/pin_map.py --def $(HANDOFF_CASES)/missing/6_final.def --blocks lookup_bank --run 0 \
	    --output $(HANDOFF_CASES)/pins.png)
	$(PYTHON) scripts/release_hashes.py --build $(BUILD) --release case --commit case --out $(HANDOFF_CASES)/hashes.txt
	sed -i -f $(HANDOFF_CASE_FILES)/other_hash.sed $(HANDOFF_CASES)/hashes.txt
	$(call handoff_case,other-hash,the build differs,\
	  $(PYTHON) scripts/release_hashes.py --build $(BUILD) --release case --commit case --check $(HANDOFF_CASES)/hashes.txt)
	@echo "every hand-off script failed on its bad input"
