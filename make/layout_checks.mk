# POST-LAYOUT CHECKS
# These targets read the final database as it stands and never build it, so
# a missing file makes the check fail instead of starting the flow.
CHECKS = $(BUILD)/checks
FINAL_ODB ?= $(BUILD)/$(FINAL_NAME).odb
FINAL_SPEF ?= $(BUILD)/$(FINAL_NAME).spef
FINAL_NETLIST ?= $(BUILD)/$(FINAL_NAME).v
SIGNOFF_OUT ?= build/signoff/sce
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
CHECK_TARGETS = openroad -python -exit scripts/check_targets.py
FLAT_COMPARE = python3 scripts/flat_timing_compare.py
FLAT_CORNERS = SS FF

.PHONY: check-targets check-targets-bad flat-timing flat-timing-bad

# TARGETS
check-targets:
	mkdir -p $(CHECKS)
	$(CHECK_TARGETS) $(FINAL_ODB) --spef $(FINAL_SPEF) --sdc $(SDC) --out $(CHECKS)/targets.txt

# The bad case breaks a copy of the final database, and the check must fail
# on every item that it lists. A run without parasitics must fail too.
TARGETS_BAD = tests/cases/targets_bad
check-targets-bad:
	mkdir -p $(CHECKS)
	FINAL_ODB=$(FINAL_ODB) BAD_ODB=$(CHECKS)/targets_bad.odb \
	  $(OPENROAD) $(TARGETS_BAD)/break.tcl 2>&1 | tee $(CHECKS)/targets_bad_break.log
	! $(CHECK_TARGETS) $(CHECKS)/targets_bad.odb --spef $(FINAL_SPEF) --sdc $(SDC) \
	  --out $(CHECKS)/targets_bad.txt 2>&1 | tee $(CHECKS)/targets_bad.log
	while read -r item; do \
	  grep -q "^FAIL $$item " $(CHECKS)/targets_bad.txt || { echo "bad case: $$item did not fail"; exit 1; }; \
	done < $(TARGETS_BAD)/expected_failures.txt
	! $(CHECK_TARGETS) $(FINAL_ODB) --spef $(CHECKS)/absent.spef --sdc $(SDC) \
	  --out $(CHECKS)/targets_no_spef.txt 2>&1 | tee $(CHECKS)/targets_no_spef.log
	grep -q "^FAIL parasitics missing" $(CHECKS)/targets_no_spef.txt
	grep -q "^FAIL clock_skew_ps missing" $(CHECKS)/targets_no_spef.txt
	@echo "bad case: every expected item failed"

# FLAT TIMING
# Each corner is timed in a session of its own, on sign-off's parasitics of
# that corner where they exist and on the flow's otherwise. A session that
# fails leaves no figures, which the comparison counts as a failure.
flat-timing:
	mkdir -p $(CHECKS)
	for corner in $(FLAT_CORNERS); do \
	  parasitics=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  if [ ! -f $$parasitics ]; then \
	    echo "flat timing: no $$parasitics, the $$corner corner reads $(FINAL_SPEF)"; \
	    parasitics=$(FINAL_SPEF); \
	  fi; \
	  CORNER=$$corner PARASITICS=$$parasitics FINAL_NETLIST=$(FINAL_NETLIST) \
	    FIGURES=$(CHECKS)/flat_timing_$$corner.txt \
	    $(OPENROAD) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$$corner.log 2>&1 || \
	    echo "flat timing: the $$corner session failed, see $(CHECKS)/flat_timing_$$corner.log"; \
	done
	$(FLAT_COMPARE) --report $(SIGNOFF_REPORT) --out $(CHECKS)/flat_timing.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing_$(corner).txt)

# The bad case compares the figures of the last flat-timing run with a copy
# of report.json whose slacks were moved, and with no report at all.
FLAT_BAD = tests/cases/flat_timing_bad
flat-timing-bad:
	mkdir -p $(CHECKS)
	@for corner in $(FLAT_CORNERS); do \
	  test -f $(CHECKS)/flat_timing_$$corner.txt || { echo "run make flat-timing first"; exit 1; }; \
	done
	python3 $(FLAT_BAD)/doctor.py $(SIGNOFF_REPORT) $(CHECKS)/report_doctored.json
	! $(FLAT_COMPARE) --report $(CHECKS)/report_doctored.json --out $(CHECKS)/flat_timing_bad.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing_$(corner).txt)
	while read -r item; do \
	  grep -q "^FAIL $$item " $(CHECKS)/flat_timing_bad.txt || { echo "bad case: $$item did not fail"; exit 1; }; \
	done < $(FLAT_BAD)/expected_failures.txt
	! $(FLAT_COMPARE) --report $(CHECKS)/absent.json --out $(CHECKS)/flat_timing_no_report.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing_$(corner).txt)
	grep -q "^FAIL setup_wns_SS .* signoff=missing" $(CHECKS)/flat_timing_no_report.txt
	@echo "bad case: every expected item failed"
