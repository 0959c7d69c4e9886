# HAND-OFF VIEWS
# Everything is taken from the final database and the flow's own extraction.
VIEWS := $(BUILD)/views
VIEW_CHECKS := $(BUILD)/checks
VIEW_SDC := constraints/sce_func.sdc
FINAL := $(BUILD)/$(FINAL_NAME)
VIEW_FILES := sce.lef sce_ss.lib sce_tt.lib sce_ff.lib sce.v sce.spef sce.sdc sce.gds sce_pins.csv

.PHONY: views check-views check-views-bad

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(FINAL).v $(FINAL).spef $(FINAL).def: $(FINAL).odb ;

$(VIEWS)/sce.v: $(FINAL).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sce.spef: $(FINAL).spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sce.gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sce.sdc: $(VIEW_SDC)
	mkdir -p $(@D)
	cp $< $@

# The timing models are timed from a copy of the SDC without its driving
# cell, because the chip puts its own driver on every pin of the model.
UNDRIVEN_SDC := $(BUILD)/sce_func_undriven.sdc
$(UNDRIVEN_SDC): $(VIEW_SDC)
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/sce_%.lib: $(FINAL).odb $(FINAL).spef $(UNDRIVEN_SDC) flow/views_timing.tcl flow/views_libraries.tcl | $(LOGS)
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(FINAL).odb VIEW_SPEF=$(FINAL).spef VIEW_SDC=$(UNDRIVEN_SDC) VIEW_DIR=$(VIEWS) \
	  $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

$(VIEWS)/sce.lef: $(FINAL).odb flow/views_abstract.tcl | $(LOGS)
	mkdir -p $(@D)
	VIEW_DB=$(FINAL).odb VIEW_DIR=$(VIEWS) $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(LOGS)/7_views_lef.log

$(VIEWS)/sce_pins.csv: $(FINAL).odb scripts/pin_order.py
	openroad -python -exit scripts/pin_order.py $< $@

# MODEL AGREEMENT
# Every port's setup and hold slack from each model in an empty wrapper
# against the flat block, at SS, TT and FF, and the abstract against the
# netlist and the pin-order file.
check-views: views
	mkdir -p $(VIEW_CHECKS)
	python3 scripts/check_views.py --views $(VIEWS) --netlist $(VIEWS)/sce.v --spef $(VIEWS)/sce.spef \
	  --sdc $(VIEWS)/sce.sdc --out $(VIEW_CHECKS)/views --threads $(THREADS) 2>&1 | tee $(VIEW_CHECKS)/views.txt

# The bad case delays the latest clock-to-output arc of one SS output and
# advances the earliest arcs of another by 20 ps, drops a pin from the
# abstract and closes a feeder band. Each listed failure must
# be absent from the check on the views as built and present on the broken
# copy. The views as built need not pass here.
VIEWS_BAD := tests/cases/views_bad
VIEWS_BAD_OUT := $(VIEW_CHECKS)/views_bad
VIEW_CHECK_ARGUMENTS = --netlist $(VIEWS)/sce.v --spef $(VIEWS)/sce.spef --sdc $(VIEWS)/sce.sdc --corners ss --threads $(THREADS)

check-views-bad: views
	rm -rf $(VIEWS_BAD_OUT)
	mkdir -p $(VIEWS_BAD_OUT)
	python3 $(VIEWS_BAD)/break_views.py $(VIEWS) $(VIEWS_BAD_OUT)/views
	python3 scripts/check_views.py --views $(VIEWS) --out $(VIEWS_BAD_OUT)/reference $(VIEW_CHECK_ARGUMENTS) \
	  > $(VIEWS_BAD_OUT)/reference.txt 2>&1; test $$? -le 1 || { tail -5 $(VIEWS_BAD_OUT)/reference.txt; exit 1; }
	python3 scripts/check_views.py --views $(VIEWS_BAD_OUT)/views --out $(VIEWS_BAD_OUT)/broken \
	  --block-from $(VIEWS_BAD_OUT)/reference $(VIEW_CHECK_ARGUMENTS) > $(VIEWS_BAD_OUT)/broken.txt 2>&1; \
	  test $$? -eq 1 || { tail -5 $(VIEWS_BAD_OUT)/broken.txt; exit 1; }
	grep '^FAIL' $(VIEWS_BAD_OUT)/broken.txt
	while read -r item; do \
	  grep -qF "$$item" $(VIEWS_BAD_OUT)/broken/failures.txt || { echo "bad case: '$$item' did not fail"; exit 1; }; \
	  ! grep -qF "$$item" $(VIEWS_BAD_OUT)/reference/failures.txt || { echo "bad case: '$$item' fails without the break"; exit 1; }; \
	  grep -F "$$item" $(VIEWS_BAD_OUT)/broken/failures.txt; \
	done < $(VIEWS_BAD)/expected_failures.txt
	@echo "bad case: every expected check failed"
