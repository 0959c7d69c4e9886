# ECO 1: BLOCK TIMER
# The new logic goes into release 1.1's signed-off database, which the frozen
# flow above rebuilds. The RTL change lives as patches in eco/, applied to a
# copy of the repository, whose synthesis is the ECO's netlist for sign-off.
# Each stage writes a checkpoint and reruns only when the content of its
# inputs changes.
ECO1 := build/sce_eco1
ECO1_SRC := $(ECO1)/src
ECO1_STAMPS := $(ECO1)/stamps
ECO1_LOGS := $(ECO1)/logs
ECO1_START := build/sce/7_eco
ECO1_MODULE := sce_block_timer
ECO1_INSTANCE := u_timer
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb model doc flow tests
ECO1_FINAL := 8_eco1
ECO1_VARS := BUILD=$(ECO1) FINAL_NAME=$(ECO1_FINAL) SIGNOFF_OUT=build/signoff/sce-eco1
ECO1_LATE_TCL := flow/timing.tcl flow/platform.tcl flow/corners.tcl flow/figures.tcl
ECO1_ENV = BUILD=$(ECO1) ECO_MODULE=$(ECO1_MODULE) ECO_INSTANCE=$(ECO1_INSTANCE) SDC=$(SDC) THREADS=$(THREADS)

.PHONY: eco1 eco1-source eco1-synth eco1-names eco1-names-bad eco1-insert eco1-route

eco1: $(ECO1)/8_eco1.gds $(ECO1)/reports/eco1.png

$(ECO1_STAMPS) $(ECO1_LOGS):
	mkdir -p $@

# PATCHED COPY
# The sources that the patches touch, and the flow that synthesises them,
# are copied and patched. The patches must apply exactly (no fuzz), so that
# a change of a frozen file that they do not expect stops here.
eco1-source: $(ECO1)/design.json

$(ECO1_STAMPS)/source.stamp: FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1_PATCHES) scripts/eco_design.py design.json \
	  $(shell find $(ECO1_COPIED) -type f | sort)

$(ECO1)/design.json: $(ECO1_STAMPS)/source.stamp
	test -n "$(ECO1_PATCHES)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -a $(ECO1_COPIED) design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $@

# SYNTHESIS
# The patched RTL through the frozen synthesis script gives the netlist that
# sign-off compares with. The new module alone, with the same libraries and
# settings, gives the cells that go into the database.
eco1-synth: $(ECO1)/1_synth.v $(ECO1)/eco1_module.json

# Only the patched RTL and the synthesis files decide the netlists, so a
# change of the bench or the documents does not start the ECO again.
ECO1_SYNTH_INPUTS = $$(ls $(ECO1_SRC)/rtl/*.sv | sort) $(ECO1_SRC)/flow/synth.tcl $(ECO1_SRC)/flow/lcu_map.v

$(ECO1_STAMPS)/synth.stamp: $(ECO1)/design.json FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1_SYNTH_INPUTS) $(ECO1_SRC)/flow/synth_cells.py

$(ECO1)/1_synth.v: $(ECO1_STAMPS)/synth.stamp | $(ECO1_LOGS)
	cd $(ECO1_SRC) && BUILD=$(abspath $(ECO1)) TMPDIR=/tmp yosys -c flow/synth.tcl -l $(abspath $(ECO1_LOGS))/1_synth.log > /dev/null

$(ECO1_STAMPS)/module.stamp: $(ECO1)/design.json FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1_SYNTH_INPUTS) flow/eco1_synth.tcl --value module=$(ECO1_MODULE)

$(ECO1)/eco1_module.v $(ECO1)/eco1_module.json &: $(ECO1_STAMPS)/module.stamp | $(ECO1_LOGS)
	cd $(ECO1_SRC) && BUILD=$(abspath $(ECO1)) ECO_MODULE=$(ECO1_MODULE) TMPDIR=/tmp \
	  yosys -c $(abspath flow/eco1_synth.tcl) -l $(abspath $(ECO1_LOGS))/1_module.log > /dev/null

# The module's registers and clock gates, under the instance's path, must
# carry the names that the full netlist gives them.
eco1-names: $(ECO1)/reports/eco1_names.txt

$(ECO1)/reports/eco1_names.txt: $(ECO1)/1_synth.v $(ECO1)/eco1_module.v scripts/eco1_names.py
	mkdir -p $(@D)
	python3 scripts/eco1_names.py --full $(ECO1)/1_synth.v --module $(ECO1)/eco1_module.v \
	  --instance $(ECO1_INSTANCE) --out $@.tmp && mv $@.tmp $@

# The bad case renames one register of the module's netlist, and the check
# must fail on it and name that register.
eco1-names-bad: $(ECO1)/1_synth.v $(ECO1)/eco1_module.v
	mkdir -p $(ECO1)/checks
	sed '0,/_reg /s/_reg /_reg_renamed /' $(ECO1)/eco1_module.v > $(ECO1)/checks/eco1_module_bad.v
	! python3 scripts/eco1_names.py --full $(ECO1)/1_synth.v --module $(ECO1)/checks/eco1_module_bad.v \
	  --instance $(ECO1_INSTANCE) --out $(ECO1)/checks/eco1_names_bad.txt
	grep -q '_reg_renamed' $(ECO1)/checks/eco1_names_bad.txt
	@echo "bad case: the name check failed on the renamed register"

# INSERTION AND PLACEMENT
eco1-insert: $(ECO1)/8_1_insert.odb

$(ECO1_STAMPS)/insert.stamp: $(ECO1_START).odb $(ECO1)/eco1_module.json $(ECO1)/reports/eco1_names.txt FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1_START).odb $(ECO1)/eco1_module.json $(SDC) flow/eco1_insert.tcl flow/eco1_place.tcl \
	  flow/scan.tcl $(ECO1_LATE_TCL) --value instance=$(ECO1_INSTANCE)

$(ECO1)/8_1_insert.odb: $(ECO1_STAMPS)/insert.stamp | $(ECO1_LOGS)
	$(ECO1_ENV) ECO_START=$(ECO1_START).odb $(OPENROAD) flow/eco1_insert.tcl 2>&1 | tee $(ECO1_LOGS)/8_1_insert.log

# REPAIR AND ROUTING
# Three stages, each with its checkpoint: repair and placement of the repair
# cells (8_2_repair, whose nets to route have lost their wires), the guides
# of those nets from a global route of the whole design (8_2_guides), and
# the detailed route (8_2_route).
eco1-route: eco1-route-tries

ECO1_PINS := $(ECO1)/eco1_pins.txt
ECO1_GUIDES := build/sce/6_1_eco.odb

$(ECO1_STAMPS)/repair.stamp: $(ECO1)/8_1_insert.odb FORCE | $(ECO1_STAMPS)
	touch $(ECO1_PINS)
	$(STAMP) $@ $(ECO1)/8_1_insert.odb $(ECO1)/8_1_insert_nets.txt $(ECO1)/8_1_insert_cells.txt \
	  $(ECO1)/8_1_insert_fill.txt $(ECO1_PINS) $(SDC) flow/eco1_repair.tcl flow/eco1_place.tcl $(ECO1_LATE_TCL)

$(ECO1)/8_2_repair.odb $(ECO1)/8_2_repair_nets.txt &: $(ECO1_STAMPS)/repair.stamp | $(ECO1_LOGS)
	$(ECO1_ENV) ECO_PINS=$(ECO1_PINS) $(OPENROAD) flow/eco1_repair.tcl > $(ECO1_LOGS)/8_2_repair.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/8_2_repair.log; exit 1; }

$(ECO1_STAMPS)/guides.stamp: $(ECO1)/8_2_repair.odb $(ECO1_GUIDES) FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_2_repair.odb $(ECO1)/8_2_repair_nets.txt $(ECO1_GUIDES) flow/eco1_guides.tcl flow/platform.tcl flow/figures.tcl

$(ECO1)/8_2_guides.odb: $(ECO1_STAMPS)/guides.stamp | $(ECO1_LOGS)
	THREADS=$(THREADS) BUILD=$(ECO1) ECO_STAGE_IN=8_2_repair ECO_STAGE_OUT=8_2_guides ECO_GUIDES=$(ECO1_GUIDES) \
	  $(OPENROAD) flow/eco1_guides.tcl > $(ECO1_LOGS)/8_2_guides.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/8_2_guides.log; exit 1; }

$(ECO1_STAMPS)/route.stamp: $(ECO1)/8_2_guides.odb FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_2_guides.odb flow/eco1_route.tcl flow/platform.tcl flow/figures.tcl

# As in the frozen eco stage, a try that stops on a pin without an access
# point (DRT-1231) is started again from the repair stage with that pin's
# net listed for rerouting, up to four tries. The pins found stay listed
# while the inserted database keeps its content.
$(ECO1)/8_2_route.odb: $(ECO1_STAMPS)/route.stamp | $(ECO1_LOGS)
	THREADS=$(THREADS) BUILD=$(ECO1) ECO_STAGE_IN=8_2_guides ECO_STAGE_OUT=8_2_route \
	  $(OPENROAD) flow/eco1_route.tcl > $(ECO1_LOGS)/8_2_route.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/8_2_route.log; exit 1; }

# Tries of a route: $(1) the database whose content keys the pins list,
# $(2) the pins list, $(3) the route stage, $(4) the name in messages.
define eco1_route_tries
key=$$(sha256sum $(1) | cut -d' ' -f1); \
if [ "$$(cat $(2).key 2>/dev/null)" != "$$key" ]; then \
  : > $(2); echo "$$key" > $(2).key; \
else echo "eco1: $(4) pins kept from earlier tries: $$(tr '\n' ' ' < $(2))"; fi; \
for try in 1 2 3 4; do \
  $(MAKE) --no-print-directory $(ECO1)/$(3).odb && exit 0; \
  cp $(ECO1_LOGS)/$(3).log $(ECO1_LOGS)/$(3)_try$$try.log; \
  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(ECO1_LOGS)/$(3).log | awk '{print $$3}' | sort -u); \
  new=$$(comm -23 <(echo "$$pins" | sort -u) <(sort -u $(2)) | grep . || true); \
  if [ -z "$$new" ]; then echo "eco1: $(4) try $$try failed without a new DRT-1231 pin"; exit 1; fi; \
  echo "eco1: $(4) try $$try stopped on $$new"; echo "$$new" >> $(2); \
done; echo "eco1: four $(4) tries failed"; exit 1
endef

.PHONY: eco1-route-tries
eco1-route-tries:
	$(call eco1_route_tries,$(ECO1)/8_1_insert.odb,$(ECO1_PINS),8_2_route,route)

# FILL, EXTRACTION AND THE TIMING ECO
# The routed database passes through DEF, and the frozen final stage fills
# the empty sites and extracts it (8_3_final). The timing ECO repairs that
# database with its extracted wires and moves the new clock gates up a
# level (8_4_fix), its changed nets take guides and are routed as before
# (8_4_guides, 8_4_route), and the result passes through DEF and the final
# stage again under the ECO's name.
ECO1_DEF = BUILD=$(ECO1) THREADS=$(THREADS) $(OPENROAD) flow/eco1_def.tcl

$(ECO1_STAMPS)/def.stamp: eco1-route-tries FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_2_route.odb flow/eco1_def.tcl flow/platform.tcl

$(ECO1)/8_3_route.odb: $(ECO1_STAMPS)/def.stamp | $(ECO1_LOGS)
	ECO_STAGE_IN=8_2_route ECO_STAGE_OUT=8_3_route ECO_DEF_STEP=write $(ECO1_DEF) > $(ECO1_LOGS)/8_3_def.log 2>&1
	ECO_STAGE_IN=8_2_route ECO_STAGE_OUT=8_3_route ECO_DEF_STEP=read $(ECO1_DEF) >> $(ECO1_LOGS)/8_3_def.log 2>&1

$(ECO1_STAMPS)/final_first.stamp: $(ECO1)/8_3_route.odb FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_3_route.odb $(SDC) flow/final.tcl $(ECO1_LATE_TCL)

$(ECO1)/8_3_final.odb: $(ECO1_STAMPS)/final_first.stamp | $(ECO1_LOGS)
	BUILD=$(ECO1) FINAL_SOURCE=8_3_route FINAL_RESULT=8_3_final $(OPENROAD) flow/final.tcl > $(ECO1_LOGS)/8_3_final.log 2>&1

$(ECO1_STAMPS)/fix.stamp: $(ECO1)/8_3_final.odb FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_3_final.odb $(ECO1)/8_3_final.spef $(ECO1_START).odb $(SDC) \
	  flow/eco1_fix.tcl flow/eco1_place.tcl $(ECO1_LATE_TCL)

$(ECO1)/8_4_fix.odb $(ECO1)/8_4_fix_nets.txt &: $(ECO1_STAMPS)/fix.stamp | $(ECO1_LOGS)
	$(ECO1_ENV) ECO_START=$(ECO1_START).odb $(OPENROAD) flow/eco1_fix.tcl > $(ECO1_LOGS)/8_4_fix.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/8_4_fix.log; exit 1; }

# A try of the second route that stops on a pin without an access point
# (DRT-1231) is started again from the guide stage, which takes that pin's
# net off and routes it with the changed nets, up to four tries. The pins
# found stay listed while the fix stage's database keeps its content.
ECO1_FIX_PINS := $(ECO1)/eco1_fix_pins.txt

$(ECO1_STAMPS)/fix_guides.stamp: $(ECO1)/8_4_fix.odb FORCE | $(ECO1_STAMPS)
	touch $(ECO1_FIX_PINS)
	$(STAMP) $@ $(ECO1)/8_4_fix.odb $(ECO1)/8_4_fix_nets.txt $(ECO1)/8_2_route.odb $(ECO1_FIX_PINS) \
	  flow/eco1_guides.tcl flow/platform.tcl flow/figures.tcl

$(ECO1)/8_4_guides.odb: $(ECO1_STAMPS)/fix_guides.stamp | $(ECO1_LOGS)
	THREADS=$(THREADS) BUILD=$(ECO1) ECO_STAGE_IN=8_4_fix ECO_STAGE_OUT=8_4_guides ECO_GUIDES=$(ECO1)/8_2_route.odb \
	  ECO_PINS=$(ECO1_FIX_PINS) $(OPENROAD) flow/eco1_guides.tcl > $(ECO1_LOGS)/8_4_guides.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/8_4_guides.log; exit 1; }

$(ECO1_STAMPS)/fix_route.stamp: $(ECO1)/8_4_guides.odb FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_4_guides.odb flow/eco1_route.tcl flow/platform.tcl flow/figures.tcl

$(ECO1)/8_4_route.odb: $(ECO1_STAMPS)/fix_route.stamp | $(ECO1_LOGS)
	THREADS=$(THREADS) BUILD=$(ECO1) ECO_STAGE_IN=8_4_guides ECO_STAGE_OUT=8_4_route \
	  $(OPENROAD) flow/eco1_route.tcl > $(ECO1_LOGS)/8_4_route.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/8_4_route.log; exit 1; }

.PHONY: eco1-fix-route-tries
eco1-fix-route-tries: $(ECO1)/8_4_fix.odb
	$(call eco1_route_tries,$(ECO1)/8_4_fix.odb,$(ECO1_FIX_PINS),8_4_route,fix-route)

$(ECO1_STAMPS)/fix_def.stamp: eco1-fix-route-tries FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_4_route.odb flow/eco1_def.tcl flow/platform.tcl

$(ECO1)/8_5_route.odb: $(ECO1_STAMPS)/fix_def.stamp | $(ECO1_LOGS)
	ECO_STAGE_IN=8_4_route ECO_STAGE_OUT=8_5_route ECO_DEF_STEP=write $(ECO1_DEF) > $(ECO1_LOGS)/8_5_def.log 2>&1
	ECO_STAGE_IN=8_4_route ECO_STAGE_OUT=8_5_route ECO_DEF_STEP=read $(ECO1_DEF) >> $(ECO1_LOGS)/8_5_def.log 2>&1

$(ECO1_STAMPS)/final.stamp: $(ECO1)/8_5_route.odb FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_5_route.odb $(SDC) flow/final.tcl $(ECO1_LATE_TCL)

$(ECO1)/8_eco1.odb: $(ECO1_STAMPS)/final.stamp | $(ECO1_LOGS)
	BUILD=$(ECO1) FINAL_SOURCE=8_5_route FINAL_RESULT=8_eco1 $(OPENROAD) flow/final.tcl > $(ECO1_LOGS)/8_eco1.log 2>&1

$(ECO1)/8_eco1.def $(ECO1)/8_eco1.v $(ECO1)/8_eco1.spef: $(ECO1)/8_eco1.odb ;

$(ECO1_STAMPS)/gds.stamp: $(ECO1)/8_eco1.odb FORCE | $(ECO1_STAMPS)
	$(STAMP) $@ $(ECO1)/8_eco1.def scripts/stream_gds.py

$(ECO1)/8_eco1.gds: $(ECO1_STAMPS)/gds.stamp | $(ECO1_LOGS)
	$(PYTHON_EXE) scripts/stream_gds.py $(ECO1)/8_eco1.def $@ 2>&1 | tee $(ECO1_LOGS)/8_gds.log

# The layout picture marks every cell that the start database lacks.
$(ECO1)/reports/eco1.png: $(ECO1)/8_eco1.odb flow/eco1_picture.tcl | $(ECO1_LOGS)
	ECO_START=$(ECO1_START).odb BUILD=$(ECO1) FINAL_NAME=8_eco1 THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/eco1_picture.tcl 2>&1 | tee $(ECO1_LOGS)/8_picture.log
	test -f $@

# SIGN-OFF
# The ECO's sign-off starts after the frozen database's, so that the two runs
# never rewrite runs/signoff.csv together. The own checks read the ECO's
# database, views and sign-off parasitics through ECO1_VARS.
signoff-sce-eco1-run: eco1 signoff-sce-run
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/sce_eco1.toml -j $(THREADS) --record && : > $(SIGNOFF_STATUS)/sce-eco1-run.txt || \
	  echo "sce-eco1" > $(SIGNOFF_STATUS)/sce-eco1-run.txt

# With BUILD pointing at the ECO's folder, the frozen flow's rules name the
# ECO's files too, so the checks take the finished database as it is and
# never build it again.
ECO1_HELD := $(foreach file,odb gds def v spef,-o $(ECO1)/$(ECO1_FINAL).$(file))

signoff-sce-eco1-checks: signoff-sce-eco1-run
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO1_VARS) $(ECO1_HELD) $$check || failed="$$failed sce-eco1:$$check"; \
	done; \
	echo "$$failed" > $(SIGNOFF_STATUS)/sce-eco1-checks.txt

# CI
# The patched copy's model self-checks and the ECO's bench on its RTL.
.PHONY: ci-eco1
ci-eco1: eco1-source
	python3 $(ECO1_SRC)/model/test_model.py
	signoff run signoff/sce_eco1.toml --only design,bench -j $(THREADS) --out build/signoff-ci-eco1
