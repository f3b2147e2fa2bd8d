# -----------------------------------------------------------------------------
# checks.mk: project checks beside the sign-off run
# -----------------------------------------------------------------------------

CHECKS_BUILD  ?= build/checks
CHECK_THREADS ?= 3
FLOW_HOME     ?= /opt/orfs/flow
VERILATOR     ?= verilator
IVERILOG      ?= iverilog
VVP           ?= vvp

CHECK_RTL      = rtl/beam_refine_pkg.sv $(filter-out rtl/beam_refine_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MODELS   = $(sort $(wildcard tb/models/*.sv))
KIT_SEQ_MODEL  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The routed database, else the placed one
CHECK_DB      ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
CHECK_NETLIST ?= $(CHECKS_BUILD)/$(basename $(notdir $(CHECK_DB))).v

.PHONY: checks check-iteration-latency check-xprop check-stage-slack check-fanout check-vt-mix check-scan-shift

checks: check-iteration-latency check-xprop check-stage-slack check-fanout check-vt-mix check-scan-shift

# -----------------------------------------------------------------------------
# RTL simulations
# -----------------------------------------------------------------------------

check-iteration-latency:
	mkdir -p $(CHECKS_BUILD)/iteration_latency
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --build-jobs $(CHECK_THREADS) --top-module iteration_latency_tb \
	  --Mdir $(CHECKS_BUILD)/iteration_latency -o iteration_latency \
	  $(CHECK_RTL) $(CHECK_MODELS) checks/models/ICGx1_ASAP7_75t_L.sv checks/iteration_latency_tb.sv \
	  > $(CHECKS_BUILD)/iteration_latency/build.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/iteration_latency/build.log; echo "iteration_latency: FAIL build"; exit 1)
	$(CHECKS_BUILD)/iteration_latency/iteration_latency +case=snap5_it16

check-xprop:
	mkdir -p $(CHECKS_BUILD)/xprop
	$(IVERILOG) -g2012 -s xprop_tb -o $(CHECKS_BUILD)/xprop/xprop.vvp \
	  $(CHECK_RTL) $(CHECK_MODELS) checks/models/icg_kit_alias.v $(KIT_SEQ_MODEL) checks/xprop_tb.sv \
	  > $(CHECKS_BUILD)/xprop/build.log 2>&1 \
	  || (grep -i error $(CHECKS_BUILD)/xprop/build.log | head -20; echo "xprop: FAIL build"; exit 1)
	$(VVP) -n $(CHECKS_BUILD)/xprop/xprop.vvp

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------

check-stage-slack:
	CHECK_DB=$(CHECK_DB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit checks/stage_slack.tcl

check-fanout:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit checks/fanout.tcl

$(CHECK_NETLIST): $(CHECK_DB)
	mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_NETLIST=$@ $(OPENROAD) -no_init -exit checks/write_netlist.tcl

check-vt-mix: $(CHECK_NETLIST)
	$(PYTHON) checks/vt_mix.py $<

check-scan-shift: $(CHECK_NETLIST)
	$(PYTHON) checks/scan_shift.py $< --work $(CHECKS_BUILD)/scan_shift --flow-home $(FLOW_HOME)
