# ============================================================================
# simulation.mk
# Four-state and memory BIST simulations of the netlists
# ============================================================================

SHELL          := /bin/bash

TOP_NETLIST    ?= build/hz_top/final/hz_top.v
SLICE_NETLIST  ?= build/hz_slice/final/hz_slice.v
MACRO_MODEL    ?= rtl/macro/fakeregfile_128x64.sv
SIM_OUT        ?= build/simulation
SIM_TIMEOUT    ?= 900
FAULT_SLICE    ?= 5
FAULT_MACRO    ?= 2

CELL_SOURCE    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES     := $(addprefix $(CELL_SOURCE)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
CELL_LEF       := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef \
                    L_1x_220121a.lef SL_1x_220121a.lef)
SIM_CELLS      := $(addprefix $(SIM_OUT)/cells/asap7_,R.v L.v SL.v) $(SIM_OUT)/cells/physical.v

.PHONY: xsim xsim-fault mbist-sim mbist-sim-pass mbist-sim-fault FORCE

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships its models for the R cells only. The L and SL copies differ
# in name alone. Every flop and latch output gets 20 ps, so that no register
# behind a clock gate, and no testbench sample, sees a value that changes at
# the same edge. With zero delay that would depend on event order.
$(SIM_OUT)/cells/asap7_%.v: $(CELL_FILES)
	@mkdir -p $(@D)
	cat $^ | sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' > $@.new
	grep -q 'buf #(0.02) (QN, int_fwire_IQN)' $@.new
	! grep -qE '^\s*buf \(QN?, int_fwire_IQN?\)' $@.new
	mv $@.new $@

# Placed netlists hold tap, filler and decap cells, which have no model
$(SIM_OUT)/cells/physical.v: $(CELL_LEF)
	@mkdir -p $(@D)
	awk '$$1 == "MACRO" && $$2 ~ /^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_(R|L|SL)$$/ \
	  { print "module " $$2 ";"; print "endmodule" }' $^ > $@.new
	grep -q '^module TAPCELL_ASAP7_75t_L;' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------
# A snapshot is compiled again when the hash of its sources changes. The
# netlists are not prerequisites, so that no flow stage runs from here.
define snapshot_hash
@for file in $(TOP_NETLIST) $(SLICE_NETLIST) $(MACRO_MODEL) $(filter-out FORCE,$^); do \
  test -f $$file || { echo "$@: missing $$file"; exit 1; }; \
done
@mkdir -p $(@D)
@sha256sum $(TOP_NETLIST) $(SLICE_NETLIST) $(MACRO_MODEL) $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The only messages allowed are the kit's three unsupported ifnone paths in
# each copy, which belong to DFFASRHQNx1 and change no function.
define compile_snapshot
@echo "iverilog: $@ from $(TOP_NETLIST) and $(SLICE_NETLIST)"
@start=$$(date +%s); \
iverilog -g2012 -Wportbind -Wimplicit -Wselect-range -o $@.new -s $(1) $(2) $(SIM_CELLS) \
  $(TOP_NETLIST) $(SLICE_NETLIST) $(MACRO_MODEL) > $(@D)/compile.log 2>&1; \
status=$$?; \
echo "iverilog: exit $$status after $$(( $$(date +%s) - start )) s"; \
unexpected=$$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' $(@D)/compile.log); \
if [ $$status -ne 0 ] || [ -n "$$unexpected" ]; then \
  echo "$$unexpected" | head -40; rm -f $@.new; exit 1; \
fi
@mv $@.new $@
endef

$(SIM_OUT)/xsim/sources.sha: tests/xsim/hz_xsim_tb.sv $(SIM_CELLS) FORCE
	$(snapshot_hash)

$(SIM_OUT)/mbist/sources.sha: tests/mbist/hz_mbist_tb.sv $(SIM_CELLS) FORCE
	$(snapshot_hash)

$(SIM_OUT)/xsim/hz_xsim_tb.vvp: $(SIM_OUT)/xsim/sources.sha
	$(call compile_snapshot,hz_xsim_tb,tests/xsim/hz_xsim_tb.sv)

$(SIM_OUT)/mbist/hz_mbist_tb.vvp: $(SIM_OUT)/mbist/sources.sha
	$(call compile_snapshot,hz_mbist_tb,tests/mbist/hz_mbist_tb.sv)

FORCE:

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# run_vvp snapshot, plusargs, log
define run_vvp
@echo "vvp: $(3)"
@start=$$(date +%s); \
timeout $(SIM_TIMEOUT) vvp -n $(1) $(2) > $(3) 2>&1; \
status=$$?; \
echo "vvp: exit $$status after $$(( $$(date +%s) - start )) s, $(3)"; \
[ $$status -eq 0 ] || { tail -20 $(3); exit 1; }
endef

xsim: $(SIM_OUT)/xsim/hz_xsim_tb.vvp
	$(call run_vvp,$<,,$(SIM_OUT)/xsim/pass.log)
	@grep -E '^XSIM (CHECK|RESET|READY|TRAFFIC|SAMPLES|UNKNOWN|ERROR|PASS|FAIL)' $(SIM_OUT)/xsim/pass.log
	@grep -qx 'XSIM PASS' $(SIM_OUT)/xsim/pass.log

# hresetn is never asserted, so the AHB slave's request register keeps its
# power-up X, which also reaches the clk domain through the register block.
# The target passes only when the check fails and names ahb_hreadyout.
xsim-fault: $(SIM_OUT)/xsim/hz_xsim_tb.vvp
	$(call run_vvp,$<,+fault_no_fabric_reset,$(SIM_OUT)/xsim/fault.log)
	@grep -E '^XSIM (FAULT|CHECK|UNKNOWN|PASS|FAIL)' $(SIM_OUT)/xsim/fault.log
	@grep -q '^XSIM FAIL' $(SIM_OUT)/xsim/fault.log
	@grep -q '^XSIM UNKNOWN ahb_hreadyout ' $(SIM_OUT)/xsim/fault.log
	@echo "xsim-fault: the check failed on the planted fault, as required"

mbist-sim: mbist-sim-pass mbist-sim-fault

mbist-sim-pass: $(SIM_OUT)/mbist/hz_mbist_tb.vvp
	$(call run_vvp,$<,,$(SIM_OUT)/mbist/pass.log)
	@grep -E '^MBIST (DONE|RESULT|EXPECTED|FAILING|ERROR|PASS|FAIL)' $(SIM_OUT)/mbist/pass.log
	@grep -qx 'MBIST PASS' $(SIM_OUT)/mbist/pass.log

# A stuck cell in one macro must show in mbist_fail and in exactly its own
# MBIST_MAP bit.
mbist-sim-fault: $(SIM_OUT)/mbist/hz_mbist_tb.vvp
	$(call run_vvp,$<,+fault +fault_slice=$(FAULT_SLICE) +fault_macro=$(FAULT_MACRO),$(SIM_OUT)/mbist/fault.log)
	@grep -E '^MBIST (FAULT|DONE|RESULT|EXPECTED|FAILING|ERROR|PASS|FAIL)' $(SIM_OUT)/mbist/fault.log
	@grep -q '^MBIST RESULT mbist_done 1 mbist_fail 1 ' $(SIM_OUT)/mbist/fault.log
	@test "$$(grep '^MBIST FAILING' $(SIM_OUT)/mbist/fault.log)" = \
	  "MBIST FAILING slice $(FAULT_SLICE) macro $(FAULT_MACRO)"
	@grep -qx 'MBIST PASS' $(SIM_OUT)/mbist/fault.log
