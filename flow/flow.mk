# LAYOUT FLOW
# Each stage reads the database of the one before and saves its own, with a DEF beside it.
# A level's netlist and SDC can be given on the command line (LOOKUP_BANK_NETLIST=..., LOOKUP_BANK_SDC=...).

FLOW_PARTITIONS := lookup_bank chunk_fill
FLOW_LEVELS     := $(FLOW_PARTITIONS) route_lookup
FLOW_COMMON     := $(filter-out flow/common/picture.tcl flow/common/views.tcl,$(wildcard flow/common/*.tcl))

LOOKUP_BANK_NETLIST  ?= build/lookup_bank/synth/netlist.v
CHUNK_FILL_NETLIST   ?= build/chunk_fill/synth/netlist.v
ROUTE_LOOKUP_NETLIST ?= build/route_lookup/synth/netlist.v
LOOKUP_BANK_SDC      ?= constraints/lookup_bank_func.sdc
CHUNK_FILL_SDC       ?= constraints/chunk_fill_func.sdc
ROUTE_LOOKUP_SDC     ?= constraints/route_lookup_func.sdc

flow_upper    = $(shell echo $(1) | tr a-z A-Z)
flow_netlist  = $($(call flow_upper,$(1))_NETLIST)
flow_sdc      = $($(call flow_upper,$(1))_SDC)
flow_settings = flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl
flow_env      = FLOW_LEVEL=$(1) FLOW_LAYOUT_DIR=build/$(1)/layout FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=$(call flow_sdc,$(1))

# The top holds the placed partitions as hardened blocks.
FLOW_VIEWS := $(foreach p,$(FLOW_PARTITIONS),build/$(p)/views/$(p).lef build/$(p)/views/$(p)_ss.lib build/$(p)/views/$(p)_ff.lib)

.PHONY: $(foreach l,$(FLOW_LEVELS),floorplan-$(l) place-$(l) views-$(l) check-floorplan-$(l) picture-$(l)) \
        layout check-floorplan check-floorplan-cases pictures

# Every stage's database is kept for the stages that restart from it.
.SECONDARY: $(foreach l,$(FLOW_LEVELS),build/$(l)/layout/1_floorplan.odb build/$(l)/layout/2_scan_pdn.odb)

layout: $(foreach l,$(FLOW_LEVELS),build/$(l)/layout/3_place.odb)

# FLOORPLAN
$(foreach l,$(FLOW_LEVELS),$(eval floorplan-$(l): build/$(l)/layout/1_floorplan.odb))
$(foreach p,$(FLOW_PARTITIONS),$(eval build/$(p)/layout/1_floorplan.odb: $(call flow_netlist,$(p)) $(call flow_sdc,$(p)) $(call flow_settings,$(p)) $(FLOW_COMMON)))
build/route_lookup/layout/1_floorplan.odb: $(ROUTE_LOOKUP_NETLIST) $(ROUTE_LOOKUP_SDC) $(call flow_settings,route_lookup) $(FLOW_COMMON) $(FLOW_VIEWS)

build/%/layout/1_floorplan.odb:
	mkdir -p $(@D)
	$(call flow_env,$*) $(PNR_RUN) -log $(@D)/1_floorplan.log flow/common/floorplan.tcl

# SCAN SWAP AND POWER GRID
build/%/layout/2_scan_pdn.odb: build/%/layout/1_floorplan.odb
	$(call flow_env,$*) $(PNR_RUN) -log $(@D)/2_scan_pdn.log flow/common/scan_pdn.tcl

# PLACEMENT AND SCAN STITCHING
$(foreach l,$(FLOW_LEVELS),$(eval place-$(l): build/$(l)/layout/3_place.odb))
build/%/layout/3_place.odb: build/%/layout/2_scan_pdn.odb
	$(call flow_env,$*) $(PNR_RUN) -log $(@D)/3_place.log flow/common/place.tcl

# PARTITION VIEWS
# One session a corner: with both corners loaded the fast view would take the slow clock-to-output.
define flow_views
views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_ff.lib
build/$(1)/views/$(1).lef: build/$(1)/layout/3_place.odb
	mkdir -p $$(@D)
	$(call flow_env,$(1)) FLOW_CORNERS=ss FLOW_VIEW=lef $$(PNR_RUN) -log $$(@D)/lef.log flow/common/views.tcl
build/$(1)/views/$(1)_%.lib: build/$(1)/layout/3_place.odb
	mkdir -p $$(@D)
	$(call flow_env,$(1)) FLOW_CORNERS=$$* FLOW_VIEW=lib $$(PNR_RUN) -log $$(@D)/$$*.log flow/common/views.tcl
endef
$(foreach p,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(p))))

# FLOORPLAN AND SCAN CHECK
# A check passes only on exit status 0 and its closing line, so that a run that cannot start fails too.
flow_check = { CHECK_LEVEL=$(1) CHECK_LAYOUT_DIR=$(2) CHECK_SETTINGS=$(3) $(LAYOUT_CHECK_RUN) flow/check_floorplan.tcl \
	>$(4) 2>&1 && grep -q "all passed" $(4) && grep -E "^(PASS|FAIL)" $(4); } || { grep -E "^(PASS|FAIL)" $(4); false; }

$(foreach l,$(FLOW_LEVELS),$(eval check-floorplan-$(l): build/$(l)/layout/3_place.odb ; \
	@$(call flow_check,$(l),build/$(l)/layout,flow/$(l)/settings.tcl,build/$(l)/layout/check_floorplan.log)))
check-floorplan: $(foreach l,$(FLOW_LEVELS),check-floorplan-$(l))

# The check must fail on each bad case: a rotated macro, a partition routed to M7 and a missing layout.
CASES := build/cases/check_floorplan
check-floorplan-cases: build/lookup_bank/layout/3_place.odb
	rm -rf $(CASES) && mkdir -p $(CASES)/rotated
	cp build/lookup_bank/layout/1_floorplan.def $(CASES)/rotated/
	sed -f tests/cases/check_floorplan/rotated_macro.sed build/lookup_bank/layout/3_place.def >$(CASES)/rotated/3_place.def
	! $(call flow_check,lookup_bank,$(CASES)/rotated,flow/lookup_bank/settings.tcl,$(CASES)/rotated.log)
	! $(call flow_check,lookup_bank,build/lookup_bank/layout,tests/cases/check_floorplan/wrong_layer_settings.tcl,$(CASES)/layer.log)
	! $(call flow_check,lookup_bank,$(CASES)/missing,flow/lookup_bank/settings.tcl,$(CASES)/missing.log)
	@echo "check_floorplan failed on every bad case"

# PICTURES
$(foreach l,$(FLOW_LEVELS),$(eval picture-$(l): runs/$(l)_place.png))
pictures: $(foreach l,$(FLOW_LEVELS),runs/$(l)_place.png)
runs/%_place.png: build/%/layout/3_place.odb
	rm -f $@
	FLOW_LEVEL=$* FLOW_LAYOUT_DIR=build/$*/layout FLOW_PICTURE=$@ $(PICTURE_RUN) flow/common/picture.tcl
	test -s $@
