# Benches in the project's simulator, included by the Makefile after
# checks/checks.mk, whose simulator commands they use.
#
# bench: the top-level testbench's eight cases (design.json) from the RTL,
# in four states. Sign-off runs the same cases in its own simulator. Each
# case fails unless its log holds the bench's pass line. tb/rtl_hierarchy.svh
# goes ahead of the bench so that it also checks the weight store's clock
# gate. Sign-off builds the bench without it, since its netlists have no
# such path.
#
# unit: the Booth multiplier, the whole block with two lanes and with one
# against tb/unit/loop_case.py's model cases, the weight store with two lanes
# and with one, and the AXI front end with the register file. A run fails
# when the simulator fails or stops on an error; the store and register
# benches also fail unless their log holds their PASS line.

BENCH := build/bench
# Read only when the bench runs, not at every start of make
BENCH_CASES = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench
bench:
	@mkdir -p $(BENCH)
	@test -n "$(BENCH_CASES)" || { echo "bench: no cases in design.json"; exit 1; }
	@for case in $(BENCH_CASES); do \
	  $(call simulate_rtl,dcmb_tb,$(RTL) $(wildcard rtl/models/*.sv) tb/rtl_hierarchy.svh tb/dcmb_tb.sv +test=$$case) > $(BENCH)/$$case.log 2>&1 \
	    && grep -q '^BENCH PASS' $(BENCH)/$$case.log || { tail -20 $(BENCH)/$$case.log; echo "bench: $$case FAIL"; exit 1; }; \
	  grep "^test $$case:" $(BENCH)/$$case.log; \
	done

UNIT := build/unit
UNIT_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeregfile_128x64.sv
BOOTH := rtl/dcmb_booth_encode.sv rtl/dcmb_booth_rows.sv rtl/dcmb_compressor.sv
STORE_UNIT := rtl/dcmb_wstore.sv rtl/dcmb_sp_ram.sv rtl/dcmb_clock_gate.sv rtl/models/fakeram7_256x256.sv rtl/models/ICGx1_ASAP7_75t_R.sv
REGS_UNIT := rtl/dcmb_axi.sv rtl/dcmb_regs.sv rtl/dcmb_reset_sync.sv

.PHONY: unit
unit:
	@mkdir -p $(UNIT)
	$(call simulate_rtl,multiply_tb,tb/unit/multiply_tb.sv $(BOOTH)) > $(UNIT)/multiply.log 2>&1 || { tail -20 $(UNIT)/multiply.log; exit 1; }
	@grep '^multiply_tb:' $(UNIT)/multiply.log
	@for lanes in 2 1; do \
	  python3 tb/unit/loop_case.py --lanes $$lanes --out $(UNIT)/loop$$lanes > $(UNIT)/loop$$lanes.case.log || exit 1; \
	  $(call simulate_rtl,loop_tb,-GLANES=$$lanes $(UNIT_MODELS) $(sort $(RTL) $(BOOTH)) tb/unit/loop_tb.sv \
	    +stim=$(UNIT)/loop$$lanes.stim +exp=$(UNIT)/loop$$lanes.exp) > $(UNIT)/loop$$lanes.log 2>&1 \
	    || { tail -20 $(UNIT)/loop$$lanes.log; exit 1; }; \
	  grep '^loop_tb:' $(UNIT)/loop$$lanes.log; \
	done
	@for lanes in 2 1; do \
	  $(call simulate_rtl,wstore_tb,-GLANES=$$lanes tb/unit_store/wstore_tb.sv $(STORE_UNIT)) > $(UNIT)/wstore$$lanes.log 2>&1 \
	    && grep -q '^PASS' $(UNIT)/wstore$$lanes.log || { tail -20 $(UNIT)/wstore$$lanes.log; exit 1; }; \
	  echo "LANES=$$lanes $$(grep 'checks,' $(UNIT)/wstore$$lanes.log)"; \
	done
	@$(call simulate_rtl,regs_tb,tb/unit_store/regs_tb.sv $(REGS_UNIT)) > $(UNIT)/regs.log 2>&1 \
	  && grep -q '^PASS' $(UNIT)/regs.log || { tail -20 $(UNIT)/regs.log; exit 1; }
	@grep 'checks,' $(UNIT)/regs.log

# The bench's clock gate check in reset, seen to fail on two copies of the
# RTL: one whose sequencer leaves the lane enables shut during a core reset,
# and one whose weight store gate enable leaves out the reset. Each copy
# must end reset_core with the check's message and the fail line, so that a
# bench stopped for another reason does not count as the expected failure.
GATES_BAD := $(BENCH)/gates_bad

.PHONY: bench-selftest
bench-selftest:
	rm -rf $(GATES_BAD) && mkdir -p $(GATES_BAD)/lane/rtl $(GATES_BAD)/store/rtl
	cp $(RTL) $(GATES_BAD)/lane/rtl/
	cp $(RTL) $(GATES_BAD)/store/rtl/
	sed -i "s/lane_enable <= '1;/lane_enable <= '0;/" $(GATES_BAD)/lane/rtl/dcmb_sequencer.sv
	! cmp -s rtl/dcmb_sequencer.sv $(GATES_BAD)/lane/rtl/dcmb_sequencer.sv
	sed -i 's/assign gate_enable = rst || /assign gate_enable = /' $(GATES_BAD)/store/rtl/dcmb_wstore.sv
	! cmp -s rtl/dcmb_wstore.sv $(GATES_BAD)/store/rtl/dcmb_wstore.sv
	@for variant in lane store; do \
	  $(call simulate_rtl,dcmb_tb,$(addprefix $(GATES_BAD)/$$variant/,$(RTL)) $(wildcard rtl/models/*.sv) tb/rtl_hierarchy.svh tb/dcmb_tb.sv +test=reset_core) > $(GATES_BAD)/$$variant.log 2>&1; \
	  grep -q '^BENCH FAIL' $(GATES_BAD)/$$variant.log || { tail -5 $(GATES_BAD)/$$variant.log; echo "bench-selftest: the $$variant copy did not fail"; exit 1; }; \
	  grep "^ERROR: .* clock gate is shut .* during a core reset" $(GATES_BAD)/$$variant.log || { tail -5 $(GATES_BAD)/$$variant.log; echo "bench-selftest: the $$variant copy failed for another reason"; exit 1; }; \
	done
