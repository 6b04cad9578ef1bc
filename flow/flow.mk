# LAYOUT FLOW
# Each stage reads the database of the one before and saves its own, with a DEF beside it.
# A level's netlist and SDC can be given on the command line (LOOKUP_BANK_NETLIST=..., LOOKUP_BANK_SDC=...).

include tools/pnr.mk

FLOW_PARTITIONS := lookup_bank chunk_fill
FLOW_LEVELS     := $(FLOW_PARTITIONS) route_lookup
FLOW_COMMON     := $(addprefix flow/common/,setup.tcl lefs.tcl floorplan.tcl scan.tcl scan_pdn.tcl grid.tcl place.tcl spares.tcl report.tcl)
FLOW_TIMED      := flow/common/setup.tcl flow/common/lefs.tcl flow/common/report.tcl flow/common/timing.tcl \
                   flow/common/extract.tcl

LOOKUP_BANK_NETLIST  ?= build/lookup_bank/synth/netlist.v
CHUNK_FILL_NETLIST   ?= build/chunk_fill/synth/netlist.v
ROUTE_LOOKUP_NETLIST ?= build/route_lookup/synth/netlist.v
LOOKUP_BANK_SDC      ?= constraints/lookup_bank_func.sdc
CHUNK_FILL_SDC       ?= constraints/chunk_fill_func.sdc
ROUTE_LOOKUP_SDC     ?= constraints/route_lookup_func.sdc

flow_upper    = $(shell echo $(1) | tr a-z A-Z)
flow_netlist  = $($(call flow_upper,$(1))_NETLIST)
flow_sdc      = $($(call flow_upper,$(1))_SDC)
flow_settings = flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $(wildcard constraints/$(1)_layout.sdc)
flow_env      = FLOW_LEVEL=$(1) FLOW_LAYOUT_DIR=build/$(1)/layout FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=$(call flow_sdc,$(1))

# CONTENT STAMPS
# Each stage depends on a stamp that holds the sha256 of its own sources and is rewritten only when they
# change, so that a fresh checkout beside a kept build folder redoes only the stages whose sources
# changed. Build products (databases, netlists, views) pass between stages by date as usual.
# $(call flow_stamp,FILES)
define flow_stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(PNR_VERSION)' 'threads $(PNR_THREADS) $(ROUTE_THREADS)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The top holds the routed partitions as hardened blocks.
FLOW_VIEWS := $(foreach p,$(FLOW_PARTITIONS),build/$(p)/views/$(p).lef build/$(p)/views/$(p)_ss.lib build/$(p)/views/$(p)_ff.lib)

.PHONY: $(foreach l,$(FLOW_LEVELS),floorplan-$(l) place-$(l) cts-$(l) grt-$(l) route-$(l) eco-$(l) final-$(l) gds-$(l) views-$(l) \
          check-floorplan-$(l) picture-$(l) picture-grt-$(l)) \
        layout check-floorplan check-floorplan-cases pictures

# Every stage's database is kept for the stages that restart from it.
.SECONDARY: $(foreach l,$(FLOW_LEVELS),$(foreach s,1_floorplan 2_scan_pdn 3_place 4_cts 5_1_grt 5_route 5_2_eco 6_final,build/$(l)/layout/$(s).odb build/$(l)/layout/$(s).sources))

layout: $(foreach l,$(FLOW_LEVELS),build/$(l)/layout/3_place.odb)

# FLOORPLAN
$(foreach l,$(FLOW_LEVELS),$(eval floorplan-$(l): build/$(l)/layout/1_floorplan.odb))
build/%/layout/1_floorplan.sources: FORCE
	$(call flow_stamp,$(call flow_sdc,$*) $(call flow_settings,$*) $(FLOW_COMMON) tools/pnr.mk tools/pnr_hooks.tcl)

$(foreach p,$(FLOW_PARTITIONS),$(eval build/$(p)/layout/1_floorplan.odb: $(call flow_netlist,$(p)) build/$(p)/layout/1_floorplan.sources))
build/route_lookup/layout/1_floorplan.odb: $(ROUTE_LOOKUP_NETLIST) build/route_lookup/layout/1_floorplan.sources $(FLOW_VIEWS)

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

# CLOCK TREE AND TIMING REPAIR
$(foreach l,$(FLOW_LEVELS),$(eval cts-$(l): build/$(l)/layout/4_cts.odb))
build/%/layout/4_cts.sources: FORCE
	$(call flow_stamp,flow/common/cts.tcl flow/common/scan.tcl $(FLOW_TIMED) flow/$*/route_settings.tcl)

build/%/layout/4_cts.odb: build/%/layout/3_place.odb build/%/layout/4_cts.sources
	$(call flow_env,$*) $(PNR_RUN) -log $(@D)/4_cts.log flow/common/cts.tcl

# GLOBAL ROUTE
# Its congestion report and picture are read before detailed routing starts.
$(foreach l,$(FLOW_LEVELS),$(eval grt-$(l): build/$(l)/layout/5_1_grt.odb))
build/%/layout/5_1_grt.sources: FORCE
	$(call flow_stamp,flow/common/global_route.tcl $(FLOW_TIMED) flow/$*/route_settings.tcl)

build/%/layout/5_1_grt.odb: build/%/layout/4_cts.odb build/%/layout/5_1_grt.sources
	$(call flow_env,$*) $(ROUTE_RUN) -log $(@D)/5_1_grt.log flow/common/global_route.tcl

# DETAILED ROUTE
$(foreach l,$(FLOW_LEVELS),$(eval route-$(l): build/$(l)/layout/5_route.odb))
build/%/layout/5_route.sources: FORCE
	$(call flow_stamp,flow/common/route.tcl $(FLOW_TIMED))

build/%/layout/5_route.odb: build/%/layout/5_1_grt.odb build/%/layout/5_route.sources
	$(call flow_env,$*) $(ROUTE_RUN) -log $(@D)/5_route.log flow/common/route.tcl

# ECO ON THE ROUTED DATABASE
# Hold cells come out of paths that miss the level's setup margin, and out of the top's paths from a
# partition's output to the die's pins, and the changed nets are routed again. A level with no such
# path passes through unchanged.
$(foreach l,$(FLOW_LEVELS),$(eval eco-$(l): build/$(l)/layout/5_2_eco.odb))
build/%/layout/5_2_eco.sources: FORCE
	$(call flow_stamp,flow/common/eco.tcl $(FLOW_TIMED) flow/$*/route_settings.tcl)

build/%/layout/5_2_eco.odb: build/%/layout/5_route.odb build/%/layout/5_2_eco.sources
	$(call flow_env,$*) $(ROUTE_RUN) -log $(@D)/5_2_eco.log flow/common/eco.tcl

# FILL AND FINAL DATABASE
$(foreach l,$(FLOW_LEVELS),$(eval final-$(l): build/$(l)/layout/6_final.odb))
build/%/layout/6_final.sources: FORCE
	$(call flow_stamp,flow/common/finish.tcl $(FLOW_TIMED))

build/%/layout/6_final.odb: build/%/layout/5_2_eco.odb build/%/layout/6_final.sources
	$(call flow_env,$*) $(PNR_RUN) -log $(@D)/6_final.log flow/common/finish.tcl

# GDS
# The platform's cells and the partitions' own GDS are drawn into the routed DEF. The SRAMs have no
# GDS and stay empty cells.
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
FLOW_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeram7_256x32
GDS_LEFS    := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach v,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
               $(foreach m,$(FLOW_MACROS),$(ASAP7_DIR)/lef/$(m).lef)
GDS_CELLS   := $(foreach v,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
gds_partitions = $(if $(filter route_lookup,$(1)),$(FLOW_PARTITIONS))

$(foreach l,$(FLOW_LEVELS),$(eval gds-$(l): build/$(l)/layout/6_final.gds))
build/%/layout/6_final.gds.sources: FORCE
	$(call flow_stamp,flow/common/gds.py $(GDS_LEFS) $(GDS_CELLS))

build/%/layout/6_final.gds: build/%/layout/6_final.odb build/%/layout/6_final.gds.sources \
    $$(foreach p,$$(call gds_partitions,$$*),build/$$(p)/layout/6_final.gds build/$$(p)/views/$$(p).lef)
	$(PYTHON_EXE) flow/common/gds.py --def $(@D)/6_final.def $(addprefix --lef ,$(GDS_LEFS)) \
	  $(foreach p,$(call gds_partitions,$*),--lef build/$(p)/views/$(p).lef) \
	  $(addprefix --gds ,$(GDS_CELLS)) $(foreach p,$(call gds_partitions,$*),--gds build/$(p)/layout/6_final.gds) \
	  --empty 'fakeram*' --output $@.new > $(@D)/6_final.gds.log 2>&1 || { cat $(@D)/6_final.gds.log; exit 1; }
	mv $@.new $@

# PARTITION VIEWS
# From the routed partition, one session a corner: with both corners loaded the fast view would take
# the slow clock-to-output. Each corner's clock table gives the insertion to the port registers. The
# typical view serves sign-off at the top, which layout does not read.
define flow_views
views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_tt.lib build/$(1)/views/$(1)_ff.lib
build/$(1)/views/sources: FORCE
	$$(call flow_stamp,flow/common/views.tcl $(FLOW_TIMED) $(call flow_sdc,$(1)))

build/$(1)/views/$(1).lef: build/$(1)/layout/6_final.odb build/$(1)/views/sources
	mkdir -p $$(@D)
	$(call flow_env,$(1)) FLOW_CORNERS=ss FLOW_VIEW=lef $$(PNR_RUN) -log $$(@D)/lef.log flow/common/views.tcl
build/$(1)/views/$(1)_%.lib: build/$(1)/layout/6_final.odb build/$(1)/views/sources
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
# The placement, the global route (read before detailed routing) and the final layout.
$(foreach l,$(FLOW_LEVELS),$(eval picture-$(l): runs/$(l)_place.png runs/$(l)_final.png))
$(foreach l,$(FLOW_LEVELS),$(eval picture-grt-$(l): build/$(l)/layout/5_1_grt.png))
pictures: $(foreach l,$(FLOW_LEVELS),runs/$(l)_place.png)

runs/%_place.png: build/%/layout/3_place.odb flow/common/picture.tcl
	rm -f $@
	FLOW_LEVEL=$* FLOW_LAYOUT_DIR=build/$*/layout FLOW_STAGE=3_place FLOW_PICTURE=$@ $(PICTURE_RUN) flow/common/picture.tcl
	test -s $@

runs/%_final.png: build/%/layout/6_final.odb flow/common/picture.tcl
	rm -f $@
	FLOW_LEVEL=$* FLOW_LAYOUT_DIR=build/$*/layout FLOW_STAGE=6_final FLOW_PICTURE=$@ $(PICTURE_RUN) flow/common/picture.tcl
	test -s $@

build/%/layout/5_1_grt.png: build/%/layout/5_1_grt.odb flow/common/picture.tcl
	rm -f $@
	FLOW_LEVEL=$* FLOW_LAYOUT_DIR=build/$*/layout FLOW_STAGE=5_1_grt FLOW_PICTURE=$@ $(PICTURE_RUN) flow/common/picture.tcl
	test -s $@
