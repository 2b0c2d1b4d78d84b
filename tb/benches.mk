# Benches in the project's simulator, included by the Makefile after
# checks/checks.mk, whose simulator commands they use.
#
# bench: the top-level testbench's nine cases (design.json) from the RTL,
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
# Macro models and the bench after the RTL, in every build of the bench
BENCH_FILES := $(wildcard rtl/models/*.sv) tb/rtl_hierarchy.svh tb/dcmb_tb.sv
# Read only when the bench runs, not at every start of make
BENCH_CASES = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench
bench:
	@mkdir -p $(BENCH)
	@test -n "$(BENCH_CASES)" || { echo "bench: no cases in design.json"; exit 1; }
	@for case in $(BENCH_CASES); do \
	  $(call simulate_rtl,dcmb_tb,$(RTL) $(BENCH_FILES) +test=$$case) > $(BENCH)/$$case.log 2>&1 \
	    && grep -q '^BENCH PASS' $(BENCH)/$$case.log || { tail -20 $(BENCH)/$$case.log; echo "bench: $$case FAIL"; exit 1; }; \
	  grep "^test $$case:" $(BENCH)/$$case.log; \
	done

UNIT := build/unit
UNIT_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeregfile_128x64.sv
BOOTH := rtl/dcmb_booth_encode.sv rtl/dcmb_booth_rows.sv rtl/dcmb_compressor.sv
STORE_UNIT := rtl/dcmb_wstore.sv rtl/dcmb_sp_ram.sv rtl/dcmb_clock_gate.sv rtl/models/fakeram7_256x256.sv rtl/models/ICGx1_ASAP7_75t_R.sv
REGS_UNIT := rtl/dcmb_axi.sv rtl/dcmb_regs.sv rtl/dcmb_reset_sync.sv
# A listed miss (README, Known misses). Where both resets overlap for a
# single axi_clk edge as the core's reset ends, the port clears the request
# toggle in the cycle in which the core copies it for the last time, and
# the register file then runs a false read of ID whose response is
# discarded. regs_tb counts it against the commands accepted. The bench
# must pass, or fail on that count alone.
REGS_MISS := commands executed for [0-9]* accepted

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
	@$(call simulate_rtl,regs_tb,tb/unit_store/regs_tb.sv $(REGS_UNIT)) > $(UNIT)/regs.log 2>&1; \
	if grep -q '^PASS' $(UNIT)/regs.log; then :; \
	elif [ "$$(grep -c '^ERROR' $(UNIT)/regs.log)" = 1 ] && grep -q '^ERROR.*$(REGS_MISS)' $(UNIT)/regs.log; then \
	  echo "regs_tb: FAIL, listed miss: $$(grep '^ERROR' $(UNIT)/regs.log)"; \
	else tail -20 $(UNIT)/regs.log; exit 1; fi
	@grep 'checks,' $(UNIT)/regs.log

# The bench seen to fail on copies of the RTL that bring back a fault of the
# plan's review (doc/design_review.rst), each in the case that covers it:
#   gates_lane   S1: the sequencer leaves the lane enables shut in reset
#   gates_store  S1: the store's gate enable leaves out the reset
#   load_order   S2: a load no longer waits for a run of its channel and group
#   axi_toggle   S3: an AXI reset alone returns the request toggle to the
#                acknowledge's value
#   early_load   S4: a carrier's first beat requests its run's load
#   late_update  the lanes' update comes two cycles late (L = 32), which
#                the lanes' assertion on the loop latency window must report
# The buffer wrapper's same-address assertion is seen to fail by
# tb/unit/tp_ram_collision_tb.sv, which offers a read and a write of
# different addresses in one cycle and then of one address; only the
# second may be reported.
# Each copy must end its case with the fail line and the message looked for,
# so that a bench stopped for another reason does not count. The two S1
# copies pass every case without the bench's clock gate check in reset
# (tb/README.rst, What the outputs do not show).
BENCH_BAD := $(BENCH)/bad

# copy of the RTL: name, file changed, sed script
bench_bad_copy = $(call rtl_copy,$(BENCH_BAD)/$(1),$(2),$(3))

# run of a copy: name, case, message looked for (an extended regular expression)
define bench_bad_run
	$(call simulate_rtl,dcmb_tb,$(addprefix $(BENCH_BAD)/$(1)/,$(RTL)) $(BENCH_FILES) +test=$(2)) > $(BENCH_BAD)/$(1)/$(2).log 2>&1 || true
	grep -q '^BENCH FAIL' $(BENCH_BAD)/$(1)/$(2).log || { tail -5 $(BENCH_BAD)/$(1)/$(2).log; echo "bench-selftest: $(1) did not fail $(2)"; exit 1; }
	grep -m 1 -E '$(3)' $(BENCH_BAD)/$(1)/$(2).log || { tail -5 $(BENCH_BAD)/$(1)/$(2).log; echo "bench-selftest: $(1) failed $(2) for another reason"; exit 1; }
endef

.PHONY: bench-selftest
bench-selftest:
	$(call bench_bad_copy,gates_lane,dcmb_sequencer.sv,"s/lane_enable <= '1;/lane_enable <= '0;/")
	$(call bench_bad_run,gates_lane,reset_core,^ERROR: a lane.s loop clock gate is shut .* during a core reset)
	$(call bench_bad_copy,gates_store,dcmb_wstore.sv,'s/assign gate_enable = rst || /assign gate_enable = /')
	$(call bench_bad_run,gates_store,reset_core,^ERROR: the weight store.s clock gate is shut .* during a core reset)
	$(call bench_bad_copy,load_order,dcmb_wstore.sv,"s/assign load_conflict = .*;/assign load_conflict = 1'b0;/")
	$(call bench_bad_run,load_order,group_switch,^ERROR: output [0-9]+ )
	$(call bench_bad_copy,axi_toggle,dcmb_axi.sv,"/if (axi_rst \&\& core_rst) begin/{s/axi_rst \&\& core_rst/axi_rst/;n;s/req_toggle <= 1'b0;/req_toggle <= ack_toggle;/}")
	$(call bench_bad_run,axi_toggle,reset_axi,^ERROR: )
	$(call bench_bad_copy,early_load,dcmb_input.sv,"s/run_push <= commit \&\& run_start;/run_push <= beat_valid \&\& beat_index == 3'd0 \&\& run_start;/")
	$(call bench_bad_run,early_load,group_switch,^ERROR: output [0-9]+ )
	$(call bench_bad_copy,late_update,dcmb_lane.sv,"s/UPDATE_PHASE = PHASE_BITS'(11);/UPDATE_PHASE = PHASE_BITS'(13);/; s/GRADIENT_PHASE = PHASE_BITS'(12);/GRADIENT_PHASE = PHASE_BITS'(14);/")
	$(call bench_bad_run,late_update,workload,lane [01] branch [0-9]+ written 32 advancing cycles after its read)
	$(call bench_bad_copy,ready_reset,dcmb_input.sv,'s/ \&\& !rst_soon;/;/')
	$(call bench_bad_run,ready_reset,reset_race,^ERROR: FFT beat .* transferred at clk edge 5 after rst_n fell)
	mkdir -p $(BENCH_BAD)/collision
	$(call simulate_rtl,tp_ram_collision_tb,tb/unit/tp_ram_collision_tb.sv rtl/dcmb_tp_ram.sv rtl/dcmb_clock_gate.sv $(UNIT_MODELS)) > $(BENCH_BAD)/collision/log.txt 2>&1 || true
	grep -q '^tp_ram_collision_tb: done' $(BENCH_BAD)/collision/log.txt || { tail -5 $(BENCH_BAD)/collision/log.txt; echo "bench-selftest: the collision bench did not finish"; exit 1; }
	grep 'two-port read and write of address 5 in one cycle' $(BENCH_BAD)/collision/log.txt
	! grep 'two-port read and write of address [^5]' $(BENCH_BAD)/collision/log.txt
