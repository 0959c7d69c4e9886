RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
BUILD := ../build/formal
VARIANTS := 1 2 3 4 5 6 7 8 9

.PHONY: model halo_link variants

model: halo_link variants

$(BUILD):
	mkdir -p $@

# A run passes only on the checker's own verdict, within five minutes.
halo_link: | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/halo_link.c halo_link.m
	$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/halo_link $(BUILD)/halo_link.c -lpthread
	timeout 300 $(BUILD)/halo_link > $(BUILD)/halo_link.log 2>&1
	grep -q "No error found" $(BUILD)/halo_link.log
	grep "rules fired in" $(BUILD)/halo_link.log

# Every rule break must be rejected.
variants: | $(BUILD)
	for v in $(VARIANTS); do \
	  sed "s/^  VARIANT: 0;/  VARIANT: $$v;/" halo_link.m > $(BUILD)/halo_link_v$$v.m || exit 1; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/halo_link_v$$v.c $(BUILD)/halo_link_v$$v.m || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/halo_link_v$$v $(BUILD)/halo_link_v$$v.c -lpthread || exit 1; \
	  timeout 300 $(BUILD)/halo_link_v$$v > $(BUILD)/halo_link_v$$v.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/halo_link_v$$v.log; then \
	    echo "variant $$v not rejected (exit $$status)"; exit 1; \
	  fi; \
	  echo "variant $$v rejected: $$(grep -m1 -E 'failed|deadlock|liveness' $(BUILD)/halo_link_v$$v.log | sed 's/^[[:space:]]*//')"; \
	done
