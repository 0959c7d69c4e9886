# POST-LAYOUT SIMULATION
FINAL_NETLIST ?= $(BUILD)/$(FINAL_NAME).v
CHECKS := $(BUILD)/checks

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

$(CHECKS):
	mkdir -p $@

scan-shift: | $(CHECKS)
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --out $(CHECKS)/scan_shift 2>&1 | tee $(CHECKS)/scan_shift.txt

four-state: | $(CHECKS)
	python3 scripts/four_state.py $(FINAL_NETLIST) --out $(CHECKS)/four_state 2>&1 | tee $(CHECKS)/four_state.txt

# BAD CASES
# Each breaks a copy of the final netlist. The run passes only when the check
# fails on every copy and prints every line listed in the case's expected.txt.
SCAN_BAD := tests/cases/scan_bad
scan-shift-bad: | $(CHECKS)
	python3 $(SCAN_BAD)/break.py $(FINAL_NETLIST) $(CHECKS)/scan_bad 2>&1 | tee $(CHECKS)/scan_bad.txt
	for variant in swapped_si cut_si closed_gate; do \
	  if python3 scripts/scan_shift.py $(CHECKS)/scan_bad/$$variant.v --out $(CHECKS)/scan_bad/$$variant \
	      > $(CHECKS)/scan_bad/$$variant.txt 2>&1; then \
	    echo "bad case: the scan check passed on $$variant"; exit 1; \
	  fi; \
	  cat $(CHECKS)/scan_bad/$$variant.txt; \
	done
	while read -r variant pattern; do \
	  grep -Eq "$$pattern" $(CHECKS)/scan_bad/$$variant.txt || { echo "bad case: $$variant lacks '$$pattern'"; exit 1; }; \
	done < $(SCAN_BAD)/expected.txt
	@echo "bad case: the scan check failed on every broken netlist"

FOUR_STATE_BAD := tests/cases/four_state_bad
four-state-bad: | $(CHECKS)
	python3 $(FOUR_STATE_BAD)/break.py $(FINAL_NETLIST) $(CHECKS)/four_state_bad/unknown_ready.v
	if python3 scripts/four_state.py $(CHECKS)/four_state_bad/unknown_ready.v --out $(CHECKS)/four_state_bad \
	    > $(CHECKS)/four_state_bad.txt 2>&1; then \
	  echo "bad case: the four-state check passed on unknown_ready"; exit 1; \
	fi
	cat $(CHECKS)/four_state_bad.txt
	while read -r pattern; do \
	  grep -Eq "$$pattern" $(CHECKS)/four_state_bad.txt || { echo "bad case: no line '$$pattern'"; exit 1; }; \
	done < $(FOUR_STATE_BAD)/expected.txt
	@echo "bad case: the four-state check failed on the broken netlist"
