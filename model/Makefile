# ============================================================================
# Makefile
# Murphi models of the ordering rules
# ============================================================================

BUILD   := ../build/model
THREADS := 4
LIMIT   := 300
RUMUR   := rumur --quiet --threads $(THREADS) --deadlock-detection off
CC      := gcc
CFLAGS  := -O2 -mcx16

# Forwarding priority size: one tile of three pixels and three entries
PRIORITY_SIZE := -e 's/^  TILES            : 2;/  TILES            : 1;/' \
                 -e 's/^  PIXELS           : 2;/  PIXELS           : 3;/' \
                 -e 's/^  ENTRIES          : 2;/  ENTRIES          : 3;/'

MODELS := messages pipeline pipeline_priority
FAULTS := messages_fault pipeline_fault

.PHONY: model model-faults
.DELETE_ON_ERROR:
.SECONDARY:

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A verifier passes when it ends with no error inside LIMIT seconds.
define expect_pass
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$(1): $$(grep -E 'states, .* rules fired' $(BUILD)/$(1).log | tr -s ' \t' ' ') wall $$((end - start)) s"; \
	if [ $$status -ne 0 ]; then \
	  grep -A2 -E 'error trace|violated|^Status' $(BUILD)/$(1).log | head -20; \
	  echo "$(1): FAIL (exit $$status, 124 is the $(LIMIT) s limit)"; \
	  exit 1; \
	fi
endef

# A fault run passes when the verifier reports an error before the limit.
define expect_fail
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'error(s) found' $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL (the fault was not found, exit $$status)"; \
	  exit 1; \
	fi; \
	echo "$(1): counterexample found, as expected"; \
	grep -A2 'error trace for the error' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*/  /'
endef

model: $(MODELS:%=$(BUILD)/%)
	$(call expect_pass,messages)
	$(call expect_pass,pipeline)
	$(call expect_pass,pipeline_priority)

model-faults: $(FAULTS:%=$(BUILD)/%)
	$(call expect_fail,messages_fault)
	$(call expect_fail,pipeline_fault)

# ----------------------------------------------------------------------------
# Sources in the build folder
# ----------------------------------------------------------------------------
$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_priority.m: pipeline.m | $(BUILD)
	sed $(PRIORITY_SIZE) $< > $@
	test $$(grep -c -E '^  (TILES +: 1|PIXELS +: 3|ENTRIES +: 3);' $@) -eq 3

$(BUILD)/messages_fault.m: messages.m | $(BUILD)
	sed 's/^  BUG_AGE_HEADS_ONLY : false;/  BUG_AGE_HEADS_ONLY : true;/' $< > $@
	grep -q '^  BUG_AGE_HEADS_ONLY : true;' $@

$(BUILD)/pipeline_fault.m: pipeline.m | $(BUILD)
	sed 's/^  BUG_NO_S1_BYPASS : false;/  BUG_NO_S1_BYPASS : true;/' $< > $@
	grep -q '^  BUG_NO_S1_BYPASS : true;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread
