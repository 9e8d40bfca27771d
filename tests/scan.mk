# ============================================================================
# scan.mk
# Scan shift simulation of the stitched netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SCAN_OUT            ?= build/scan
SCAN_THREADS        ?= 2
SCAN_MARGIN         ?= 64
SCAN_TIMEOUT        ?= 3600
SCAN_SEED           ?= 1
SCAN_TIE_HIGH       ?= scan_en test_mode rst_n hresetn
SCAN_MACRO_MODEL    ?= rtl/macro/fakeregfile_128x64.sv

# Cell functions come from the Liberty that the flow reads, at typical.
SCAN_LIB_DIR        ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY        ?= $(foreach vt,LVT RVT SLVT, \
  $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# Slice
SCAN_SLICE_NETLIST  ?= build/hz_slice/final/hz_slice.v
SCAN_SLICE_ORDER    ?= build/hz_slice/reports/route_scan_order.txt
SCAN_SLICE_SUMMARY  ?= $(subst scan_order,scan_chains,$(SCAN_SLICE_ORDER))
SCAN_SLICE_CHAINS   ?= 4
SCAN_SLICE_SDC      ?= sdc/hz_slice.shift.sdc

# Top, whose chains pass the slices' chains as the slice reports give them
SCAN_TOP_NETLIST    ?= build/hz_top/final/hz_top.v
SCAN_TOP_ORDER      ?= build/hz_top/reports/route_scan_order.txt
SCAN_TOP_SUMMARY    ?= $(subst scan_order,scan_chains,$(SCAN_TOP_ORDER))
SCAN_TOP_CHAINS     ?= 8
SCAN_TOP_SDC        ?= sdc/hz_top.shift.sdc

# A stitched database whose netlist scan-netlist writes
SCAN_ODB            ?= build/hz_slice/4_scan.odb

# Planted faults, each in a copy of the slice netlist
SCAN_FAULTS         ?= invert swap
SCAN_FAULT_CHAIN    ?= 1

scan_settings = TIMEOUT=$(SCAN_TIMEOUT) THREADS=$(SCAN_THREADS) MARGIN=$(SCAN_MARGIN) \
  SEED=$(SCAN_SEED) TIE_HIGH="$(SCAN_TIE_HIGH)" MACRO_MODEL=$(SCAN_MACRO_MODEL) \
  LIBERTY="$(strip $(SCAN_LIBERTY))"

scan_slice = TOP=hz_slice CHAINS=$(SCAN_SLICE_CHAINS) SDC=$(SCAN_SLICE_SDC) \
  ORDER=$(SCAN_SLICE_ORDER) SUMMARY=$(SCAN_SLICE_SUMMARY)

.PHONY: scan-sim-slice scan-sim-top scan-sim-fault scan-netlist

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
scan-sim-slice:
	@echo "scan-sim-slice: $(SCAN_SLICE_NETLIST)"
	@$(scan_settings) $(scan_slice) OUT=$(SCAN_OUT)/hz_slice \
	  NETLISTS="$(SCAN_SLICE_NETLIST)" bash tests/scan/scan_sim.sh

scan-sim-top:
	@echo "scan-sim-top: $(SCAN_TOP_NETLIST) with $(SCAN_SLICE_NETLIST)"
	@$(scan_settings) TOP=hz_top CHAINS=$(SCAN_TOP_CHAINS) SDC=$(SCAN_TOP_SDC) \
	  ORDER=$(SCAN_TOP_ORDER) SUMMARY=$(SCAN_TOP_SUMMARY) \
	  BLOCK_ORDER=$(SCAN_SLICE_ORDER) BLOCK_SUMMARY=$(SCAN_SLICE_SUMMARY) \
	  BLOCK_CHAINS=$(SCAN_SLICE_CHAINS) OUT=$(SCAN_OUT)/hz_top \
	  NETLISTS="$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)" bash tests/scan/scan_sim.sh

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault must fail its chain alone, or this target fails.
scan-sim-fault:
	@[ -s $(SCAN_SLICE_NETLIST) ] || { echo "SCAN FAIL: missing input $(SCAN_SLICE_NETLIST)"; exit 1; }
	@for fault in $(SCAN_FAULTS); do \
	  mkdir -p $(SCAN_OUT)/fault_$$fault && \
	  python3 tests/scan/plant_fault.py --kind $$fault --chain $(SCAN_FAULT_CHAIN) \
	    --netlist $(SCAN_SLICE_NETLIST) --order $(SCAN_SLICE_ORDER) \
	    --out $(SCAN_OUT)/fault_$$fault/hz_slice.v > $(SCAN_OUT)/fault_$$fault/run.log 2>&1 && \
	  $(scan_settings) $(scan_slice) OUT=$(SCAN_OUT)/fault_$$fault/sim \
	    NETLISTS=$(SCAN_OUT)/fault_$$fault/hz_slice.v EXPECT_FAIL_CHAIN=$(SCAN_FAULT_CHAIN) \
	    bash tests/scan/scan_sim.sh >> $(SCAN_OUT)/fault_$$fault/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(fault:|chain [0-9]+: (length|bit|flop|walking|FAIL|pass)|FAULT SEEN|SCAN FAIL)' $(SCAN_OUT)/fault_$$fault/run.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Netlist of a stitched database
# ----------------------------------------------------------------------------
scan_netlist = $(SCAN_OUT)/netlists/$(notdir $(patsubst %/,%,$(dir $(SCAN_ODB))))_$(notdir $(basename $(SCAN_ODB))).v

scan-netlist:
	@mkdir -p $(SCAN_OUT)/netlists
	ODB=$(SCAN_ODB) NETLIST=$(scan_netlist) \
	  openroad -threads 1 -no_init -no_splash -exit tests/scan/write_netlist.tcl
