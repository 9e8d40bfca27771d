# ============================================================================
# views.mk
# Hand-off views of both levels and their read-back
# ============================================================================

VIEW_LEVELS  := hz_slice hz_top
VIEW_MODES   := func shift mbist
VIEWS        ?= build

# Hand-off files of a level under a build folder, as build/views.txt lists them
views_of = $(2)/$(1)/6_final.gds \
  $(addprefix $(2)/$(1)/final/$(1),.def .lef _ss.lib _tt.lib _ff.lib .v .physical.v \
    _ss.spef _tt.spef _ff.spef $(VIEW_MODES:%=.%.sdc))

TOP_HANDOFF_VIEWS := $(addprefix build/hz_top/final/hz_top,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: views views-check

views: build/views.txt
	@cat $<

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
build/hz_top/stamps/views: build/hz_top/6_final.odb $(filter %.spef,$(call handoff,hz_top)) \
  build/hz_top/reports/power_sources.toml $(SLICE_HANDOFF_VIEWS) flow/abstract.tcl flow/setup.tcl \
  $(SDC_DIR)/hz_top.flow.sdc FORCE
	$(hash)

# The grid stage writes the bump feed points beside its database.
ifneq ($(KEEP_FINAL),1)
build/hz_top/reports/power_sources.toml: build/hz_top/3_pdn.odb ;
endif

# mode_sdc_rule LEVEL, MODE
define mode_sdc_rule
build/$(1)/stamps/sdc_$(2): build/$(1)/6_final.odb $(filter %.spef,$(call handoff,$(1))) \
  $(if $(filter hz_top,$(1)),$(SLICE_HANDOFF_VIEWS)) $(SDC_DIR)/$(1).$(2).sdc flow/mode_sdc.tcl flow/setup.tcl FORCE
	$$(hash)

build/$(1)/final/$(1).$(2).sdc: build/$(1)/stamps/sdc_$(2)
	$$(call run,$(1),sdc_$(2),LEVEL=$(1) MODE=$(2) SDC=$(SDC_DIR)/$(1).$(2).sdc CORNERS="ss tt ff" \
	  ABSTRACT_SOURCE=6_final.odb openroad -no_init -no_splash -exit flow/mode_sdc.tcl)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc_rule,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The slice's abstract and timing views are those of final.mk. The top's
# come from the same script, one corner a session.
$(TOP_HANDOFF_VIEWS) &: build/hz_top/stamps/views
	$(call run,hz_top,views_ss,LEVEL=hz_top SDC=$(SDC_DIR)/hz_top.flow.sdc CORNERS=ss \
	  ABSTRACT_SOURCE=6_final.odb openroad -no_init -no_splash -exit flow/abstract.tcl)
	$(call run,hz_top,views_tt,LEVEL=hz_top SDC=$(SDC_DIR)/hz_top.flow.sdc CORNERS=tt \
	  ABSTRACT_SOURCE=6_final.odb openroad -no_init -no_splash -exit flow/abstract.tcl)
	$(call run,hz_top,views_ff,LEVEL=hz_top SDC=$(SDC_DIR)/hz_top.flow.sdc CORNERS=ff \
	  ABSTRACT_SOURCE=6_final.odb openroad -no_init -no_splash -exit flow/abstract.tcl)

build/views.txt: $(foreach level,$(VIEW_LEVELS),$(call views_of,$(level),build))
	@{ echo "Hand-off views, written by make views"; \
	  printf '%-44s %14s\n' File Bytes; \
	  for file in $^; do printf '%-44s %14d\n' $$file $$(stat -c %s $$file); done; } > $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each view is read once by the tool that takes it. Every step runs, and the
# target fails if any step found a missing file or a read error or warning.
# check_openroad LEVEL, part
check_openroad = LEVEL=$(1) PART=$(2) VIEWS=$(VIEWS) CORNERS="ss tt ff" \
  ABSTRACT_SOURCE=6_final.odb openroad -no_init -no_splash -exit flow/check_views.tcl

# check_yosys LEVEL, netlist
check_yosys = file=$(VIEWS)/$(1)/final/$(2); \
  if [ ! -f $$file ]; then printf 'FAIL  %-28s %s\n' "$(2) in Yosys" "$$file is missing"; exit 1; fi; \
  log=$$(yosys -q -p "read_verilog $$file; hierarchy -top $(1); tee -o /dev/stdout stat" 2>&1); status=$$?; \
  problem=$$(grep -m1 -iE '^(error|warning)' <<< "$$log"); \
  if [ $$status -ne 0 ] || [ -n "$$problem" ]; then \
    printf 'FAIL  %-28s %s\n' "$(2) in Yosys" "$${problem:-$$(tail -1 <<< "$$log")}"; exit 1; \
  fi; \
  printf 'PASS  %-28s %s\n' "$(2) in Yosys" "$$(grep -m1 -E '^ +[0-9]+ +cells' <<< "$$log" | xargs)"

views-check:
	@failed=0; \
	for level in $(VIEW_LEVELS); do \
	  echo "$$level"; \
	  mkdir -p $(VIEWS)/$$level/logs; \
	  for part in layout netlist physical; do \
	    log=$(VIEWS)/$$level/logs/check_views_$$part.log; \
	    status=0; \
	    $(call check_openroad,$$level,$$part) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)  ' $$log; \
	    if [ $$status -ne 0 ]; then \
	      failed=1; \
	      grep -q '^FAIL  ' $$log || printf 'FAIL  %-28s %s\n' "$$level $$part session" "$$(tail -1 $$log)"; \
	    fi; \
	  done; \
	  LEVEL=$$level VIEWS=$(VIEWS) sta -no_init -no_splash -exit flow/check_liberty.tcl || failed=1; \
	  ( $(call check_yosys,$$level,$$level.v) ) || failed=1; \
	  ( $(call check_yosys,$$level,$$level.physical.v) ) || failed=1; \
	  $(PYTHON_EXE) flow/check_gds.py --gds $(VIEWS)/$$level/6_final.gds --top $$level || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "VIEWS CHECK FAIL"; exit 1; fi; \
	echo "VIEWS CHECK PASS"
