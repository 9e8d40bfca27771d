# ============================================================================
# ci.mk
# Landing checks and the faults that prove them
# ============================================================================

CI_THREADS   ?= 8
CI_OUT       ?= build/ci
CI_CHECKS    ?= lock,design,bench,coverage,mutants
CI_PLACED    ?= build/hz_slice/4_place.odb
CI_TOP_SYNTH ?= build/hz_top/1_synth.v

openroad_check = LEVEL=hz_slice THREADS=$(CI_THREADS) CORNERS=ss \
  openroad -no_init -no_splash -exit flow/check_floorplan.tcl

.PHONY: ci ci-signoff ci-place ci-early ci-floorplan ci-faults

# ----------------------------------------------------------------------------
# Landing
# ----------------------------------------------------------------------------
ci: ci-signoff ci-early ci-floorplan

# The bench and its mutants run at both levels, since each level's design
# and pending list are judged on their own.
ci-signoff:
	signoff run signoff/hz_slice.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/signoff_hz_slice
	signoff run signoff/hz_top.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/signoff_hz_top

# The slice is placed, and its stages stop on a constraint that names
# nothing, an illegal cell or macro, an unconstrained endpoint or an open
# supply. The top is judged on its synthesized netlist.
ci-place:
	$(MAKE) THREADS=$(CI_THREADS) $(CI_PLACED) $(CI_TOP_SYNTH)

ci-early: ci-place
	signoff run signoff/hz_slice.toml --early $(CI_PLACED) -j $(CI_THREADS) --out $(CI_OUT)/early_hz_slice
	signoff run signoff/hz_top.toml --early $(CI_TOP_SYNTH) -j $(CI_THREADS) --out $(CI_OUT)/early_hz_top

# A failed check is open, not fatal, while signoff/pending lists it as
# check_floorplan.CHECK.
ci-floorplan: ci-place
	@mkdir -p $(CI_OUT)
	@ODB=$(CI_PLACED) $(openroad_check) > $(CI_OUT)/check_floorplan.log 2>&1; \
	grep -E '^(PASS|FAIL|CHECK|Error)' $(CI_OUT)/check_floorplan.log; \
	grep -q '^CHECK ' $(CI_OUT)/check_floorplan.log || exit 1; \
	unlisted=0; \
	for check in $$(awk '/^FAIL/ {print $$2}' $(CI_OUT)/check_floorplan.log); do \
	  if grep -q "^check_floorplan\.$$check[[:space:]]" signoff/pending; then echo "open      $$check, listed in signoff/pending"; \
	  else echo "unlisted  $$check"; unlisted=1; fi; \
	done; \
	exit $$unlisted

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault is planted in a scratch copy of the placed slice, or in a copy
# of its constraints, and must fail the named check of check_floorplan.tcl.
CI_FAULTS := \
  overlapping_macro:placement \
  spine_macro:macros \
  west_facing_macro:macros \
  notch_cell:notch \
  notch_wire:notch \
  west_pin:pins \
  high_layer:layers \
  loose_supply:supplies \
  plain_flop:scan_flops \
  broken_chain:scan_chains \
  sparse:utilization

# The constraint faults are copies of the flow's SDC, one with a name that
# matches nothing and one without the event outputs' budgets.
CI_SDC_FAULTS := \
  unmatched_name:sdc_names \
  missing_output_delay:constrained

$(CI_OUT)/faults/unmatched_name.sdc: sdc/hz_slice.flow.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_false_path -from [get_ports retire_ready]'; } > $@

$(CI_OUT)/faults/missing_output_delay.sdc: sdc/hz_slice.flow.sdc
	@mkdir -p $(@D)
	sed '/set_output_delay.*evt_\*/d' $< > $@

# A fault proves a check only where the check passes on the clean database.
ci-faults: ci-place $(foreach pair,$(CI_SDC_FAULTS),$(CI_OUT)/faults/$(firstword $(subst :, ,$(pair))).sdc)
	@mkdir -p $(CI_OUT)/faults
	@ODB=$(CI_PLACED) $(openroad_check) > $(CI_OUT)/faults/clean.log 2>&1; \
	missed=0; \
	for pair in $(CI_FAULTS) $(CI_SDC_FAULTS); do \
	  check=$${pair##*:}; \
	  if ! grep -q "^PASS  $$check " $(CI_OUT)/faults/clean.log; then \
	    echo "unproven  $$check fails on the clean database"; missed=1; fi; \
	done; \
	for pair in $(CI_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair##*:}; \
	  log=$(CI_OUT)/faults/$$fault.log; \
	  FAULT=$$fault ODB_IN=$(CI_PLACED) ODB_OUT=$(CI_OUT)/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > $$log 2>&1 && \
	  ODB=$(CI_OUT)/faults/$$fault.odb $(openroad_check) >> $$log 2>&1; \
	  if grep -q "^FAIL  $$check " $$log; then echo "caught    $$fault by $$check"; \
	  else echo "missed    $$fault, $$check did not fail; see $$log"; missed=1; fi; \
	done; \
	for pair in $(CI_SDC_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair##*:}; \
	  log=$(CI_OUT)/faults/$$fault.log; \
	  ODB=$(CI_PLACED) SDC=$(CI_OUT)/faults/$$fault.sdc $(openroad_check) > $$log 2>&1; \
	  if grep -q "^FAIL  $$check " $$log; then echo "caught    $$fault by $$check"; \
	  else echo "missed    $$fault, $$check did not fail; see $$log"; missed=1; fi; \
	done; \
	exit $$missed
