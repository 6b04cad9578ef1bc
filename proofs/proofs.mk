# PROOFS
# Each proof backs a timing exception. proofs-bad runs it on a broken copy of the RTL and must fail.
PROOF_BUILD ?= $(BUILD)/proofs

.PHONY: proofs proofs-bad

proofs: $(PROOF_BUILD)/csr_port_reset.pass

$(PROOF_BUILD)/csr_port_reset.pass: proofs/csr_port_reset.sby proofs/csr_port_reset_check.sv rtl/top_csr_clock.sv
	mkdir -p $(PROOF_BUILD)
	sed -e 's#RTL_FILE#$(abspath rtl/top_csr_clock.sv)#' -e 's#PROOF_DIR#$(abspath proofs)#' $< > $(PROOF_BUILD)/csr_port_reset.sby
	sby -f -d $(PROOF_BUILD)/csr_port_reset $(PROOF_BUILD)/csr_port_reset.sby > $(PROOF_BUILD)/csr_port_reset.log 2>&1 || { tail -n 20 $(PROOF_BUILD)/csr_port_reset.log; exit 1; }
	grep -q 'DONE (PASS' $(PROOF_BUILD)/csr_port_reset.log
	touch $@

proofs-bad: proofs/csr_port_reset.sby proofs/csr_port_reset_check.sv rtl/top_csr_clock.sv
	mkdir -p $(PROOF_BUILD)
	sed -f tests/cases/proofs/port_update_inverted.sed rtl/top_csr_clock.sv > $(PROOF_BUILD)/bad_top_csr_clock.sv
	! cmp -s rtl/top_csr_clock.sv $(PROOF_BUILD)/bad_top_csr_clock.sv
	sed -e 's#RTL_FILE#$(abspath $(PROOF_BUILD))/bad_top_csr_clock.sv#' -e 's#PROOF_DIR#$(abspath proofs)#' $< > $(PROOF_BUILD)/bad.sby
	if sby -f -d $(PROOF_BUILD)/bad $(PROOF_BUILD)/bad.sby > $(PROOF_BUILD)/bad.log 2>&1; then echo 'proof passed on a broken copy'; exit 1; fi
	grep -q 'DONE (FAIL' $(PROOF_BUILD)/bad.log
	@echo 'proof fails on the broken copy, as it must'
