# ============================================================================
# final.mk
# Slice ECO, final database, GDS and hand-off views
# ============================================================================

# make slice-eco, slice-final and slice-gds, through the slice-STAGE rule
checkpoint_eco   := 6_eco.odb
checkpoint_final := 6_final.odb
checkpoint_gds   := 6_final.gds

PYTHON_EXE      ?= python3
ASAP7           := $(FLOW_HOME)/platforms/asap7
SLICE_FINAL     := build/hz_slice/final
SLICE_SPEF      := $(addprefix $(SLICE_FINAL)/hz_slice_,ss.spef tt.spef ff.spef)
SLICE_HANDOFF   := $(addprefix $(SLICE_FINAL)/hz_slice,.def .v .physical.v .sdc) $(SLICE_SPEF)

# Kit views for the GDS. The table macro has no layout in the kit, so its
# cell stays empty in the GDS, as the platform's own flow allows it.
GDS_LEFS        := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                   $(addprefix $(ASAP7)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) \
                   $(ASAP7)/lef/fakeregfile_128x64.lef
GDS_CELLS       := $(addprefix $(ASAP7)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_128x64

.PHONY: slice-views slice-gds-faults

slice-views: $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
build/hz_slice/stamps/eco: build/hz_slice/6_route.odb build/hz_slice/6_route_ss.spef build/hz_slice/6_route_ff.spef flow/eco.tcl flow/setup.tcl $(SDC_DIR)/hz_slice.flow.sdc FORCE
	$(hash)

build/hz_slice/stamps/final: build/hz_slice/6_eco.odb flow/final.tcl flow/clock_report.tcl flow/setup.tcl $(SDC_DIR)/hz_slice.flow.sdc FORCE
	$(hash)

build/hz_slice/stamps/gds: $(SLICE_FINAL)/hz_slice.def flow/gds.py FORCE
	$(hash)

# Views of the final slice are timed on its extracted SPEF.
ifeq ($(SLICE_ABSTRACT_SOURCE),6_final.odb)
build/hz_slice/stamps/abstract: $(SLICE_SPEF)
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The routed stage extracts its SS and FF parasitics along with the database.
build/hz_slice/6_route_ss.spef build/hz_slice/6_route_ff.spef: build/hz_slice/6_route.odb ;

# Setup is repaired at SS and hold at FF in one session.
build/hz_slice/6_eco.odb: build/hz_slice/stamps/eco
	$(call openroad,hz_slice,eco,ss ff,6_eco)

build/hz_slice/6_final.odb $(SLICE_HANDOFF) &: build/hz_slice/stamps/final
	$(call openroad,hz_slice,final,ss tt ff,6_final)

# gds_stream LEF files, GDS files, report, output
gds_stream = $(PYTHON_EXE) flow/gds.py --def $(SLICE_FINAL)/hz_slice.def --tech $(ASAP7)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(1)) $(addprefix --gds ,$(2)) --allow-empty '$(GDS_ALLOW_EMPTY)' --report $(3) --out $(4)

build/hz_slice/6_final.gds: build/hz_slice/stamps/gds
	$(call run,hz_slice,6_final_gds,$(call gds_stream,$(GDS_LEFS),$(GDS_CELLS),build/hz_slice/reports/gds.txt,$@))

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault streams the final DEF with one kit file left out, and must
# fail the GDS check with the named kind of error.
# gds_fault name, LEF files, GDS files, expected error
define gds_fault
	@if $(call gds_stream,$(2),$(3),build/hz_slice/faults/$(1).txt,build/hz_slice/faults/$(1).gds) \
	    > build/hz_slice/faults/$(1).log 2>&1; then \
	  echo "missed    $(1)"; exit 1; \
	elif grep -q '^ERROR $(4) ' build/hz_slice/faults/$(1).txt; then \
	  echo "caught    $(1): $$(grep -c '^ERROR $(4) ' build/hz_slice/faults/$(1).txt) $(4) errors"; \
	else \
	  echo "wrong     $(1): no $(4) error"; exit 1; \
	fi
endef

slice-gds-faults: $(SLICE_FINAL)/hz_slice.def
	@mkdir -p build/hz_slice/faults
	$(call gds_fault,no_technology_lef,$(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS)),$(GDS_CELLS),via)
	$(call gds_fault,no_slvt_gds,$(GDS_LEFS),$(filter-out %_SL_220121a.gds,$(GDS_CELLS)),cell)
