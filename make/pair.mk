# TWO ABUTTED COPIES
# The halo links between two copies in one row are timed from the models and
# flat from the final netlist and parasitics, one corner a session. Like the
# post-layout checks, these targets read the views and the final database as
# they stand and never build them. A session that fails leaves no figures,
# which the comparison counts as a failure.
PAIR := $(BUILD)/pair
PAIR_VIEWS := $(BUILD)/views
PAIR_CORNERS := ss tt ff
PAIR_BLOCK_NETLIST = $(BUILD)/$(FINAL_NAME).v
PAIR_BLOCK_SPEF = $(BUILD)/$(FINAL_NAME).spef
PAIR_STA := sta -no_splash -threads $(THREADS) -exit scripts/pair_timing.tcl
PAIR_COMPARE := python3 scripts/pair_compare.py

# The copies' clk pins may arrive up to 35 ps apart, the hold margin that the
# halo port budgets leave between sender and receiver.
PAIR_SKEW := 35

PAIR_SESSION = PAIR_CORNER=$$corner PAIR_SKEW=$(PAIR_SKEW) PAIR_NETLIST=$(PAIR)/sce_pair.v
PAIR_MODEL_SESSION = $(PAIR_SESSION) PAIR_SIDE=model
PAIR_FLAT_SESSION = $(PAIR_SESSION) PAIR_SIDE=flat PAIR_BLOCK_NETLIST=$(PAIR_BLOCK_NETLIST) \
  PAIR_SPEF=$(PAIR_BLOCK_SPEF) PAIR_JOINED_SPEF=$(PAIR)/joined.spef

.PHONY: pair-timing pair-timing-bad

pair-timing:
	rm -rf $(PAIR)
	mkdir -p $(PAIR)
	python3 scripts/pair_netlist.py --netlist $(PAIR_BLOCK_NETLIST) --pins $(PAIR_VIEWS)/sce_pins.csv --out $(PAIR)/sce_pair.v
	python3 scripts/pair_spef.py --spef $(PAIR_BLOCK_SPEF) --out $(PAIR)/joined.spef
	for corner in $(PAIR_CORNERS); do \
	  $(PAIR_MODEL_SESSION) PAIR_MODEL=$(PAIR_VIEWS)/sce_$$corner.lib PAIR_FIGURES=$(PAIR)/model_$$corner.txt \
	    $(PAIR_STA) > $(PAIR)/model_$$corner.log 2>&1 || \
	    echo "pair timing: the $$corner model session failed, see $(PAIR)/model_$$corner.log"; \
	  $(PAIR_FLAT_SESSION) PAIR_FIGURES=$(PAIR)/flat_$$corner.txt \
	    $(PAIR_STA) > $(PAIR)/flat_$$corner.log 2>&1 || \
	    echo "pair timing: the $$corner flat session failed, see $(PAIR)/flat_$$corner.log"; \
	done
	$(PAIR_COMPARE) --out $(PAIR)/pair_timing.txt \
	  $(foreach corner,$(PAIR_CORNERS),--corner $(corner) $(PAIR)/model_$(corner).txt $(PAIR)/flat_$(corner).txt)

# The bad case times a copy of the FF model whose east clock-to-output arcs
# were shortened against the flat figures of the last pair-timing run, and
# then an FF model that does not exist. Each listed failure must appear on
# the broken model and not in the last run.
PAIR_BAD := tests/cases/pair_bad
PAIR_BAD_OUT := $(PAIR)/bad

pair-timing-bad:
	@test -f $(PAIR)/flat_ff.txt -a -f $(PAIR)/pair_timing.txt || { echo "run make pair-timing first"; exit 1; }
	rm -rf $(PAIR_BAD_OUT)
	mkdir -p $(PAIR_BAD_OUT)
	python3 $(PAIR_BAD)/shorten_arcs.py $(PAIR_VIEWS)/sce_ff.lib $(PAIR_BAD_OUT)/sce_ff.lib
	corner=ff; $(PAIR_MODEL_SESSION) PAIR_MODEL=$(PAIR_BAD_OUT)/sce_ff.lib PAIR_FIGURES=$(PAIR_BAD_OUT)/model_ff.txt \
	  $(PAIR_STA) > $(PAIR_BAD_OUT)/model_ff.log 2>&1
	! $(PAIR_COMPARE) --corner ff $(PAIR_BAD_OUT)/model_ff.txt $(PAIR)/flat_ff.txt --out $(PAIR_BAD_OUT)/pair_timing.txt
	while read -r item; do \
	  grep -q "^FAIL $$item" $(PAIR_BAD_OUT)/pair_timing.txt || { echo "bad case: $$item did not fail"; exit 1; }; \
	  ! grep -q "^FAIL $$item" $(PAIR)/pair_timing.txt || { echo "bad case: $$item fails without the break"; exit 1; }; \
	  grep "^FAIL $$item" $(PAIR_BAD_OUT)/pair_timing.txt; \
	done < $(PAIR_BAD)/expected_failures.txt
	corner=ff; ! $(PAIR_MODEL_SESSION) PAIR_MODEL=$(PAIR_BAD_OUT)/absent.lib PAIR_FIGURES=$(PAIR_BAD_OUT)/absent_ff.txt \
	  $(PAIR_STA) > $(PAIR_BAD_OUT)/absent_ff.log 2>&1
	! $(PAIR_COMPARE) --corner ff $(PAIR_BAD_OUT)/absent_ff.txt $(PAIR)/flat_ff.txt --out $(PAIR_BAD_OUT)/pair_timing_absent.txt
	grep "^FAIL figures model FF missing" $(PAIR_BAD_OUT)/pair_timing_absent.txt
	@echo "bad case: every expected item failed"
