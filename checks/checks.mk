# Checks of the targets that sign-off does not measure

include tools/sim.mk

CHECKS := build/checks
MACRO_MODELS := rtl/models/fakeram7_256x256.sv rtl/models/fakeregfile_128x64.sv
CELL_MODELS := $(CHECKS)/cells/cells.f

.PHONY: xprop scan utilization vt-mix leakage clock-tree functional-timing functional-timing-selftest check-selftest

# LVT and SLVT cell models
$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py $(@D)

# Four-state runs, RTL and netlist
xprop: $(BUILD)/synth/dcmb.v $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xprop
	$(call simulate_rtl,xprop_tb,tb/xprop_tb.sv $(RTL) $(wildcard rtl/models/*.sv)) > $(CHECKS)/xprop/rtl.log 2>&1 || { tail -20 $(CHECKS)/xprop/rtl.log; exit 1; }
	@grep ' PASS$$' $(CHECKS)/xprop/rtl.log
	$(call simulate_netlist,xprop_tb,tb/xprop_tb.sv $< $(MACRO_MODELS),$(CELL_MODELS)) > $(CHECKS)/xprop/synth.log 2>&1 || { tail -20 $(CHECKS)/xprop/synth.log; exit 1; }
	@grep ' PASS$$' $(CHECKS)/xprop/synth.log

# Scan shift through every chain of the netlist that is handed off, the
# recovered layout's, with the hold and repair buffers of the later stages
SCAN_NETLIST := $(BUILD)/recover/dcmb.v

# Chains traced against the placement's listing
$(CHECKS)/scan/chains.txt: $(BUILD)/recover/checked $(BUILD)/place/scan_chains.txt
	@mkdir -p $(@D)
	python3 checks/scan_chains.py $(SCAN_NETLIST) --listing $(BUILD)/place/scan_chains.txt --out $@

# Scan shift simulation of a netlist through its traced chains
scan_shift = $(call simulate_netlist,scan_tb,tb/scan_tb.sv $(1) $(MACRO_MODELS),$(CELL_MODELS),+chains=$(2))

scan: $(CHECKS)/scan/chains.txt $(CELL_MODELS)
	$(call scan_shift,$(SCAN_NETLIST),$<) > $(CHECKS)/scan/log.txt 2>&1 || { tail -20 $(CHECKS)/scan/log.txt; exit 1; }
	@grep ' PASS$$' $(CHECKS)/scan/log.txt

# Starting and placed utilization
# dcmb's outline was sized at 63%; dcmb8's is set by its macro row at
# 63% or less
UTILIZATION_BAR := $(if $(filter-out dcmb,$(TOP)),--max 63.0,--min 62.5 --max 63.5)
utilization: $(BUILD)/floorplan/dcmb.odb $(BUILD)/place/dcmb.odb
	python3 checks/utilization.py $(BUILD)/floorplan/dcmb.def $(UTILIZATION_BAR)
	python3 checks/utilization.py $(BUILD)/place/dcmb.def --report-only

# Vt mix and leakage, before and after recovery
vt-mix: $(BUILD)/recover/checked
	@echo "vt mix before recovery (finish stage)"
	python3 checks/vt_mix.py $(BUILD)/finish/dcmb.def --report-only
	@echo "vt mix after recovery (recover stage, handed off)"
	python3 checks/vt_mix.py $(BUILD)/recover/dcmb.def

leakage: $(BUILD)/recover/checked
	@echo "leakage before recovery (finish stage)"
	python3 checks/leakage.py $(BUILD)/finish/dcmb.def
	@echo "leakage after recovery (recover stage, handed off)"
	python3 checks/leakage.py $(BUILD)/recover/dcmb.def

# Clock tree of the handed-off layout
clock-tree: $(BUILD)/recover/checked
	@mkdir -p $(CHECKS)/clock_tree
	for corner in slow fast; do \
	  DEF=$(BUILD)/recover/dcmb.def SPEF=$(BUILD)/recover/dcmb.spef SDC=$(FUNC_SDC) CORNER=$$corner $(LAYOUT) checks/clock_tree.tcl > $(CHECKS)/clock_tree/$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS)/clock_tree/$$corner.log; exit 1; }; \
	  grep '^clock_tree' $(CHECKS)/clock_tree/$$corner.log || exit 1; \
	done

# Functional timing of the recovered layout, or of FUNCTIONAL_STAGE, on
# sign-off's parasitics of the same build, as make signoff leaves them in
# build/signoff, or from FUNCTIONAL_SPEF=FOLDER. Setup at SS also covers
# the ends listed at FF.
FUNCTIONAL_SPEF ?= build/signoff/parasitics
FUNCTIONAL ?= $(CHECKS)/functional
FUNCTIONAL_STAGE ?= $(BUILD)/recover
functional_timing = CORNER=$(1) IN=$(FUNCTIONAL_STAGE)/dcmb.odb SPEF=$(FUNCTIONAL_SPEF)/$(2).spef SDC=$(3) \
	  ENDS=$(4) OUT=$(5) $(LAYOUT) checks/functional_timing.tcl > $(5:.txt=.log) 2>&1

functional-timing: $(BUILD)/recover/checked
	@mkdir -p $(FUNCTIONAL)
	test -s $(FUNCTIONAL_SPEF)/FF.spef && test -s $(FUNCTIONAL_SPEF)/SS.spef
	status=0; \
	$(call functional_timing,fast,FF,$(FUNC_SDC),,$(FUNCTIONAL)/hold_ff.txt) || status=1; \
	grep '^functional_timing' $(FUNCTIONAL)/hold_ff.log || { tail -5 $(FUNCTIONAL)/hold_ff.log; status=1; }; \
	$(call functional_timing,slow,SS,$(FUNC_SDC),$(FUNCTIONAL)/hold_ff.txt,$(FUNCTIONAL)/setup_ss.txt) || status=1; \
	grep '^functional_timing' $(FUNCTIONAL)/setup_ss.log || { tail -5 $(FUNCTIONAL)/setup_ss.log; status=1; }; \
	cat $(FUNCTIONAL)/hold_ff.txt $(FUNCTIONAL)/setup_ss.txt; \
	exit $$status

# Seen to fail with extra clk uncertainty
functional-timing-selftest: $(BUILD)/recover/checked
	@mkdir -p $(FUNCTIONAL)/bad
	{ cat $(FUNC_SDC); echo 'set_clock_uncertainty -hold 30 [get_clocks clk]'; \
	  echo 'set_clock_uncertainty -setup 60 [get_clocks clk]'; } > $(FUNCTIONAL)/bad/dcmb_func.sdc
	! $(call functional_timing,fast,FF,$(FUNCTIONAL)/bad/dcmb_func.sdc,,$(FUNCTIONAL)/bad/hold_ff.txt)
	grep '^functional_timing corner=fast hold_between_registers_ps=-.* FAIL$$' $(FUNCTIONAL)/bad/hold_ff.log
	! $(call functional_timing,slow,SS,$(FUNCTIONAL)/bad/dcmb_func.sdc,,$(FUNCTIONAL)/bad/setup_ss.txt)
	grep '^functional_timing corner=slow setup_ps=-.* FAIL$$' $(FUNCTIONAL)/bad/setup_ss.log

# Each check seen to fail
# The bad RTL's AXI reset no longer clears busy. The failures are matched on
# the benches' result lines, so that a bench stopped by a missing file does
# not count as the expected failure.
XPROP_BAD_SED = "/if (axi_rst) begin/,/end else begin/{/busy <= 1'b0;/d}"

check-selftest: $(CHECKS)/scan/chains.txt $(CELL_MODELS)
	python3 checks/vt_mix.py --selftest
	python3 checks/utilization.py --selftest
	python3 checks/leakage.py --selftest
	python3 checks/scan_chains.py --selftest
	python3 checks/views.py --selftest
	sed 's/scan_in\[2\]/SWAP_MARK/g; s/scan_in\[5\]/scan_in[2]/g; s/SWAP_MARK/scan_in[5]/g' $(SCAN_NETLIST) > $(CHECKS)/scan/crossed.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS)/scan/crossed.v
	! $(call scan_shift,$(CHECKS)/scan/crossed.v,$(CHECKS)/scan/chains.txt) > $(CHECKS)/scan/crossed.log 2>&1
	grep '^scan_shift chains=.* mismatches=[1-9][0-9]* FAIL$$' $(CHECKS)/scan/crossed.log
	$(call rtl_copy,$(CHECKS)/xprop_bad,dcmb_axi.sv,$(XPROP_BAD_SED))
	! $(call simulate_rtl,xprop_tb,tb/xprop_tb.sv $(addprefix $(CHECKS)/xprop_bad/,$(RTL)) $(wildcard rtl/models/*.sv)) > $(CHECKS)/xprop_bad/log.txt 2>&1
	grep '^xprop edges_checked=.* unknown=[1-9][0-9]* FAIL$$' $(CHECKS)/xprop_bad/log.txt
