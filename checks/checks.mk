# ============================================================================
# checks.mk  Four-state and scan shift simulations, proofs
# ============================================================================
# Neither target builds its inputs. A missing netlist, database or chain
# file fails the check, so run the flow first.
CHECKS_BUILD   := build/checks
CHECKS_PYTHON  := $(or $(PYTHON),python3)
CHECKS_THREADS := $(or $(THREADS),4)

.PHONY: four-state four-state-fault scan-shift scan-shift-top scan-shift-fault proof proof-fault \
        proof-reference proof-reference-fault

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
four-state:
	$(CHECKS_PYTHON) checks/four_state.py --build $(CHECKS_BUILD)/four_state

# res_valid without its reset must fail the check
four-state-fault:
	@if $(CHECKS_PYTHON) checks/four_state.py --fault reset --build $(CHECKS_BUILD)/four_state_fault; then \
	  echo "four-state-fault: the missing reset passed the check"; exit 1; \
	fi
	@echo "four-state-fault: missing reset caught"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The partition's chains are flushed twice their length. At the top each
# chain runs through a partition netlist as well, so the flush is shortened
# to 64 cycles beyond the longest chain. It takes about half an hour.
scan-shift:
	$(CHECKS_PYTHON) checks/scan_shift.py --level acq_part --threads $(CHECKS_THREADS) \
	  --build $(CHECKS_BUILD)/scan_shift

scan-shift-top:
	$(CHECKS_PYTHON) checks/scan_shift.py --level acq_top --unload 64 --timeout 3600 \
	  --threads $(CHECKS_THREADS) --build $(CHECKS_BUILD)/scan_shift

# Two swapped scan inputs in chain 0 must fail the check
scan-shift-fault:
	@if $(CHECKS_PYTHON) checks/scan_shift.py --level acq_part --fault swap --unload 64 \
	  --threads $(CHECKS_THREADS) --build $(CHECKS_BUILD)/scan_shift_fault; then \
	  echo "scan-shift-fault: the swapped scan inputs passed the check"; exit 1; \
	fi
	@echo "scan-shift-fault: swapped scan inputs caught"

# ----------------------------------------------------------------------------
# Proofs of timing exceptions
# ----------------------------------------------------------------------------
# The read register's two-cycle select path. With the phase taken from a
# free input the proof must fail.
PROOF_BUILD := $(abspath $(CHECKS_BUILD))/proof

proof:
	@mkdir -p $(PROOF_BUILD)
	cd checks/formal && sby -f -d $(PROOF_BUILD)/readout_select readout_select.sby proof > $(PROOF_BUILD)/readout_select.log 2>&1 \
	  || { tail -20 $(PROOF_BUILD)/readout_select.log; exit 1; }
	@grep -q "DONE (PASS" $(PROOF_BUILD)/readout_select.log
	@echo "proof: readout_select passed"

proof-fault:
	@mkdir -p $(PROOF_BUILD)
	@if (cd checks/formal && sby -f -d $(PROOF_BUILD)/readout_select_fault readout_select.sby fault \
	    > $(PROOF_BUILD)/readout_select_fault.log 2>&1); then \
	  echo "proof-fault: the free phase passed the proof"; exit 1; \
	fi
	@grep -q "DONE (FAIL" $(PROOF_BUILD)/readout_select_fault.log \
	  || { echo "proof-fault: the proof did not run"; tail -20 $(PROOF_BUILD)/readout_select_fault.log; exit 1; }
	@echo "proof-fault: free phase caught"

# The reference words into the fine correlator, static by the write lock.
# With the correlator on a free enable the bounded search must find a write.
proof-reference:
	@mkdir -p $(PROOF_BUILD)
	cd checks/formal && sby -f -d $(PROOF_BUILD)/reference_crossing reference_crossing.sby proof > $(PROOF_BUILD)/reference_crossing.log 2>&1 \
	  || { tail -20 $(PROOF_BUILD)/reference_crossing.log; exit 1; }
	@grep -q "DONE (PASS" $(PROOF_BUILD)/reference_crossing.log
	@echo "proof-reference: reference_crossing passed"

proof-reference-fault:
	@mkdir -p $(PROOF_BUILD)
	@if (cd checks/formal && sby -f -d $(PROOF_BUILD)/reference_crossing_fault reference_crossing.sby fault \
	    > $(PROOF_BUILD)/reference_crossing_fault.log 2>&1); then \
	  echo "proof-reference-fault: the free enable passed the proof"; exit 1; \
	fi
	@grep -q "DONE (FAIL" $(PROOF_BUILD)/reference_crossing_fault.log \
	  || { echo "proof-reference-fault: the proof did not run"; tail -20 $(PROOF_BUILD)/reference_crossing_fault.log; exit 1; }
	@echo "proof-reference-fault: free enable caught"
