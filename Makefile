SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/sce
NETLIST ?= $(BUILD)/1_synth.v
SDC ?= constraints/sce_func.sdc
THREADS ?= 4

# The post-layout checks, the views and sign-off read this database: the
# routed and finished database after the ECO stage.
FINAL_NAME := 7_eco
export BUILD NETLIST SDC THREADS FINAL_NAME

OPENROAD := openroad -no_splash -exit
CHECK := openroad -python -exit scripts/check_floorplan.py
STAMP := python3 scripts/stamp.py
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: synth floorplan place place-report cts route final eco signoff
.PHONY: check-floorplan check-floorplan-bad signoff-early ci-bench ci-flow ci clean-flow FORCE

# A stage is redone when the content of its inputs changes. Each stamp is
# refreshed on every run but rewritten only when the hash of its inputs moves.
$(STAMPS) $(LOGS):
	mkdir -p $@

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.stamp: FORCE | $(STAMPS)
	$(STAMP) $@ $(RTL) flow/synth.tcl

$(BUILD)/1_synth.v: $(STAMPS)/synth.stamp | $(LOGS)
	TMPDIR=/tmp yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

# FLOORPLAN AND GRID
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan.stamp: $(NETLIST) FORCE | $(STAMPS)
	$(STAMP) $@ $(NETLIST) flow/floorplan.tcl flow/scan.tcl flow/platform.tcl

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.stamp | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(STAMPS)/pdn.stamp: $(BUILD)/2_1_floorplan.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/platform.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/pdn.stamp | $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_2_pdn.log

# PLACEMENT
place: $(BUILD)/3_place.odb

$(STAMPS)/place.stamp: $(BUILD)/2_floorplan.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/2_floorplan.odb $(SDC) flow/place.tcl flow/timing.tcl flow/scan.tcl flow/figures.tcl flow/platform.tcl

$(BUILD)/3_place.odb: $(STAMPS)/place.stamp | $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

place-report: $(BUILD)/reports/place_summary.txt

$(STAMPS)/place_report.stamp: $(BUILD)/3_place.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/3_place.odb $(SDC) flow/report.tcl flow/timing.tcl flow/platform.tcl

$(BUILD)/reports/place_summary.txt: $(STAMPS)/place_report.stamp | $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_report.log

# CLOCK TREE, ROUTING AND FINAL
# From the tree onwards every stage times the slow and fast corners.
LATE_STAGE_TCL := flow/timing.tcl flow/platform.tcl flow/corners.tcl flow/figures.tcl

cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts.stamp: $(BUILD)/3_place.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/3_place.odb $(SDC) flow/cts.tcl $(LATE_STAGE_TCL)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.stamp | $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

route: $(BUILD)/5_route.odb

$(STAMPS)/route.stamp: $(BUILD)/4_cts.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/4_cts.odb $(SDC) flow/route.tcl $(LATE_STAGE_TCL)

$(BUILD)/5_route.odb: $(STAMPS)/route.stamp | $(LOGS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

final: $(BUILD)/7_eco.gds $(BUILD)/reports/final.png

$(STAMPS)/final.stamp: $(BUILD)/5_route.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/5_route.odb $(SDC) flow/final.tcl $(LATE_STAGE_TCL)

$(BUILD)/6_final.odb: $(STAMPS)/final.stamp | $(LOGS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(STAMPS)/gds.stamp: $(BUILD)/6_final.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/6_final.def scripts/stream_gds.py

$(BUILD)/6_final.gds: $(STAMPS)/gds.stamp | $(LOGS)
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log

# Sign-off runs every check of the signoff command, then the project's own
# post-layout checks and their bad inputs. Every step runs even after a
# failure, and the target fails if any of them failed.
OWN_CHECKS := scan-shift scan-shift-bad four-state four-state-bad check-targets check-targets-bad \
  flat-timing flat-timing-bad check-views check-views-bad pair-timing pair-timing-bad

# ECO
# The last hold misses are repaired on the routed and extracted database, and
# the result is finished again by the final stage under the name 7_eco, which
# the checks, the views and sign-off read. The router can stop on a pin
# without an access point (DRT-1231) on a net next to the new buffers; the
# stage then starts again from 6_final with that pin's net listed for
# rerouting, up to four tries, and fails if a try names no new pin. The
# pins found stay listed while 6_final keeps its content, so that a stage
# started again after a change to the ECO script does not first repeat the
# tries that found them; a listed pin costs only the reroute of its net.
#
# Pins found so on a 6_final are kept in flow/eco_pins.txt, in the order in
# which the tries found them, so that a rebuild of the same 6_final starts
# from that list and its first try runs as the last try of that build. Release
# 1.1's 6_final had the first four (runs/functional_eco1.rst), release 1.3's
# stopped on the next two as well (runs/run10.rst), and release 1.4's on the
# last two (runs/run12.rst).
eco: $(BUILD)/7_eco.gds

$(STAMPS)/eco.stamp: $(BUILD)/6_final.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC) flow/eco.tcl $(LATE_STAGE_TCL)

$(BUILD)/6_1_eco.odb: $(STAMPS)/eco.stamp | $(LOGS)
	key=$$(sha256sum $(BUILD)/6_final.odb | cut -d' ' -f1); \
	if [ "$$(cat $(BUILD)/eco_pins.key 2>/dev/null)" != "$$key" ]; then \
	  cp flow/eco_pins.txt $(BUILD)/eco_pins.txt; echo "$$key" > $(BUILD)/eco_pins.key; \
	else echo "eco: pins kept from earlier tries on the same 6_final: $$(tr '\n' ' ' < $(BUILD)/eco_pins.txt)"; fi; \
	for try in 1 2 3 4; do \
	  ECO_PINS=$(BUILD)/eco_pins.txt $(OPENROAD) flow/eco.tcl > $(LOGS)/6_1_eco_$$try.log 2>&1 && \
	    { cp $(LOGS)/6_1_eco_$$try.log $(LOGS)/6_1_eco.log; exit 0; }; \
	  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(LOGS)/6_1_eco_$$try.log | awk '{print $$3}' | sort -u); \
	  new=$$(comm -23 <(echo "$$pins" | sort -u) <(sort -u $(BUILD)/eco_pins.txt) | grep . || true); \
	  if [ -z "$$new" ]; then echo "eco: try $$try failed without a new DRT-1231 pin"; tail -5 $(LOGS)/6_1_eco_$$try.log; exit 1; fi; \
	  echo "eco: try $$try stopped on $$new"; echo "$$new" >> $(BUILD)/eco_pins.txt; \
	done; echo "eco: four tries failed"; exit 1

$(STAMPS)/eco_def.stamp: $(BUILD)/6_1_eco.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/6_1_eco.odb flow/eco_def.tcl flow/platform.tcl

$(BUILD)/6_2_eco.odb: $(STAMPS)/eco_def.stamp | $(LOGS)
	ECO_DEF_STEP=write $(OPENROAD) flow/eco_def.tcl 2>&1 | tee $(LOGS)/6_2_eco_def.log
	ECO_DEF_STEP=read $(OPENROAD) flow/eco_def.tcl 2>&1 | tee -a $(LOGS)/6_2_eco_def.log

$(STAMPS)/eco_final.stamp: $(BUILD)/6_2_eco.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/6_2_eco.odb $(SDC) flow/final.tcl $(LATE_STAGE_TCL)

$(BUILD)/7_eco.odb: $(STAMPS)/eco_final.stamp | $(LOGS)
	FINAL_SOURCE=6_2_eco FINAL_RESULT=7_eco $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/7_eco.log

$(STAMPS)/eco_gds.stamp: $(BUILD)/7_eco.odb FORCE | $(STAMPS)
	$(STAMP) $@ $(BUILD)/7_eco.def scripts/stream_gds.py

$(BUILD)/7_eco.gds: $(STAMPS)/eco_gds.stamp | $(LOGS)
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/7_eco.def $@ 2>&1 | tee $(LOGS)/7_gds.log

$(BUILD)/reports/final.png: $(BUILD)/$(FINAL_NAME).odb flow/picture.tcl | $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LOGS)/6_picture.log

# Sign-off runs the signoff command on the final database, then the project's
# own checks. Each step records its failures in a file of its own, and the
# own checks run even when the sign-off run failed.
SIGNOFF_STATUS := build/signoff-status
SIGNOFF_STEPS := sce-run sce-checks
.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff: $(addprefix signoff-,$(SIGNOFF_STEPS))
	failed=$$(cat $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_STATUS)/$(step).txt)); \
	if [ -n "$$failed" ]; then echo "signoff: failed:" $$failed; exit 1; fi; \
	echo "signoff: the sign-off run and every own check passed"

signoff-sce-run: final
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/sce.toml -j $(THREADS) --record && : > $(SIGNOFF_STATUS)/sce-run.txt || \
	  echo "sce" > $(SIGNOFF_STATUS)/sce-run.txt

signoff-sce-checks: signoff-sce-run
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed sce:$$check"; \
	done; \
	echo "$$failed" > $(SIGNOFF_STATUS)/sce-checks.txt

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	$(CHECK) $(BUILD)/3_place.odb --flow flow 2>&1 | tee $(BUILD)/reports/check_floorplan.txt

# The bad case breaks a copy of the placed database and names the checks that
# must fail on it. The run passes only if the check fails on every one.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad: $(BUILD)/3_place.odb
	$(OPENROAD) $(BAD_CASE)/break.tcl 2>&1 | tee $(LOGS)/check_floorplan_bad.log
	! $(CHECK) $(BUILD)/floorplan_bad.odb --flow $(BAD_CASE) 2>&1 | tee $(BUILD)/reports/check_floorplan_bad.txt
	while read -r item; do \
	  grep -q "^FAIL $$item:" $(BUILD)/reports/check_floorplan_bad.txt || { echo "bad case: $$item did not fail"; exit 1; }; \
	done < $(BAD_CASE)/expected_failures.txt
	@echo "bad case: every expected check failed"

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/sce.toml --early $(BUILD)/3_place.odb --out build/signoff-early

ci-flow: check-floorplan check-floorplan-bad signoff-early

# SIMULATION AND MODELS
SIM := build/sim
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j $(THREADS)

.PHONY: bench pair model model-test cases ci-bench ci

bench:
	mkdir -p $(SIM)
	$(VERILATOR) --top-module sce_tb --Mdir $(SIM)/bench -o bench tb/models/kit_cells.sv $(RTL_FILES) \
	  tb/sce_tb_ahb.sv tb/sce_tb_link.sv tb/sce_tb.sv > $(SIM)/bench.log 2>&1 || { tail -20 $(SIM)/bench.log; exit 1; }
	python3 -c "import json; [print(run) for run in json.load(open('design.json'))['bench']['plusargs']]" | \
	  while read -r run; do \
	    $(SIM)/bench/bench $$run +period_ns=0.941 > $(SIM)/run.log 2>&1; \
	    grep -qx "BENCH PASS" $(SIM)/run.log && ! grep -q "BENCH FAIL" $(SIM)/run.log || \
	      { echo "FAIL $$run"; tail -5 $(SIM)/run.log; exit 1; }; \
	    echo "PASS $$run"; \
	  done

pair:
	mkdir -p $(SIM)
	$(VERILATOR) --top-module sce_pair_tb --Mdir $(SIM)/pair -o pair tb/models/kit_cells.sv $(RTL_FILES) \
	  tb/sce_tb_ahb.sv tb/sce_tb_link.sv tb/sce_pair_tb.sv > $(SIM)/pair.log 2>&1 || { tail -20 $(SIM)/pair.log; exit 1; }
	for test in resets row; do \
	  $(SIM)/pair/pair +test=$$test +period_ns=0.941 | tee $(SIM)/pair_$$test.log | tail -3; \
	  grep -qx "BENCH PASS" $(SIM)/pair_$$test.log && ! grep -q "BENCH FAIL" $(SIM)/pair_$$test.log || exit 1; \
	done

model:
	$(MAKE) -C formal model

model-test:
	python3 model/test_model.py

cases:
	python3 model/cases.py

ci-bench:
	signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci

ci: model-test ci-bench ci-flow

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/[2-6]_* $(BUILD)/floorplan_bad.odb
	rm -f $(BUILD)/reports/3_place_* $(BUILD)/reports/place_* $(BUILD)/reports/check_floorplan*

FORCE:

include $(sort $(wildcard make/*.mk))
