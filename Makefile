LEVELS := route_lookup lookup_bank chunk_fill
BUILD := build
SHELL := /bin/bash
SIGNOFF := signoff run -j 4

# The top is built with its partitions as black boxes until their views exist.
SYNTH_BLACKBOX_route_lookup := lookup_bank chunk_fill

# CI places only the bank; the other levels are judged on their synthesized netlists.
# The placed DEF and netlist are written beside the database.
PLACED_lookup_bank := $(BUILD)/lookup_bank/layout/3_place.odb
BENCH_CHECKS := lock,design,bench,mutants,coverage

# CI never builds the partitions' views, so its runs of the top take the partitions by their RTL ports.
CI_VARS_route_lookup := -D views=unplaced

all: $(addprefix synth-,$(LEVELS))

.PHONY: all ci bench bench-parallel signoff FORCE
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
design_resets = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); \
  print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))')

# CONTENT STAMPS
# A stamp is rewritten only when the sha256 of its inputs changes, so that a fresh checkout beside a kept
# build folder redoes only the stages whose inputs changed. Dates are never compared.
# $(call stamp,FILES,WORDS)
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include proofs/proofs.mk

# SYNTHESIS
synth-%: $(BUILD)/%/synth/netlist.v
	@grep -h -E '^(cells|registers|area|worst slack)' $(BUILD)/$*/synth/results.txt

$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call stamp,$(call design_files,$*) constraints/$*_func.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,\
	  $(SYNTH_VERSION) threads=$(SYNTH_THREADS) blackbox=$(SYNTH_BLACKBOX_$*))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha256
	$(call synthesize,$*,$(call design_files,$*),$(SYNTH_BLACKBOX_$*))
	cp constraints/$*_func.sdc $(BUILD)/$*/synth/constraints.sdc

# BENCH
# The three levels' bench, mutant and coverage runs are independent, so CI runs them side by side.
bench: $(addprefix bench-,$(LEVELS))

bench-parallel:
	$(MAKE) --no-print-directory -j 3 --output-sync=target bench

bench-%: FORCE
	$(SIGNOFF) signoff/$*.toml $(CI_VARS_$*) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/$*.bench

# EQUIVALENCE
# The last netlist of the CI flow against the RTL: the placed one where CI places the level.
checked_netlist = $(if $(PLACED_$(1)),$(PLACED_$(1):.odb=.v),$(BUILD)/$(1)/synth/netlist.v)

equivalence-%: $(BUILD)/%/equivalence/pass
	@echo "$* equals its RTL"

$(BUILD)/%/equivalence/inputs.sha256: $$(or $$(PLACED_$$*),$(BUILD)/%/synth/netlist.v) $(BUILD)/%/synth/netlist.v FORCE
	$(call stamp,$(call checked_netlist,$*) $(BUILD)/$*/synth/netlist.v $(call design_files,$*) tools/tools.mk,\
	  $(SYNTH_VERSION) $(EQUIV_VERSION))

$(BUILD)/%/equivalence/pass: $(BUILD)/%/equivalence/inputs.sha256
	rm -f $@
	$(call equivalence_check,$*,$(call checked_netlist,$*),$(SYNTH_BLACKBOX_$*),$(call design_files,$*),\
	  $(call design_resets,$*))
	touch $@

# EARLY SIGN-OFF
# Constraints and taps on the placed DEF, or on the synthesized netlist of a level that CI does not place.
early-%: $$(or $$(PLACED_$$*),$(BUILD)/%/synth/netlist.v) FORCE
	$(SIGNOFF) signoff/$*.toml $(CI_VARS_$*) --early $(<:.odb=.def)

# CI
# Every check runs, whatever failed before it, and the last line counts them.
CI_CHECKS := bench-parallel place-lookup_bank equivalence-lookup_bank \
  $(addprefix early-,$(LEVELS)) check-floorplan-lookup_bank proofs four-state four-state-cases

ci:
	@passed=0; failed=0; begin=$$SECONDS; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "PASS $$check ($$((SECONDS - start)) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$check ($$((SECONDS - start)) s)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "CI took $$((SECONDS - begin)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from its sources to GDS, the two partitions side by side and then the top, which reads
# their views and their sign-off reports. Then the project's own checks, every one of them whatever failed
# before it. Outside CI. SIGNOFF_FLAGS passes --release or --record to every level's run.
SIGNOFF_PARTITIONS := lookup_bank chunk_fill
SIGNOFF_FLAGS ?=

# files.synth is named beside the layout, since the layout's make does not ask for it by that name.
signoff-level-%: FORCE
	$(MAKE) --no-print-directory gds-$* $(BUILD)/$*/synth/netlist.v $(if $(filter $*,$(SIGNOFF_PARTITIONS)),views-$*)
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$*.toml --out $(BUILD)/signoff/$*

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(addprefix signoff-level-,$(SIGNOFF_PARTITIONS)) || status=1; \
	$(MAKE) --no-print-directory signoff-level-route_lookup || status=1; \
	$(MAKE) --no-print-directory -k checks proofs || status=1; \
	exit $$status
