# Equivalence of the flow's netlists with the RTL, included by the Makefile

EQCHECK_DIR ?= build/eqcheck
export EQCHECK_TOP = $(TOP)
export EQCHECK_THREADS ?= 4
export EQCHECK_WALL_S ?= 300
export EQCHECK_MEMORY_GB ?= 8

# The last stage of the flow that has left a layout
LAYOUT_STAGES := place cts route finish
LAST_STAGE ?= $(lastword place $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(stage)/dcmb.def),$(stage))))

EQCHECK_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equivalence
.PRECIOUS: $(EQCHECK_DIR)/%/layout.v $(EQCHECK_DIR)/%/in/net.v $(EQCHECK_DIR)/%/in/ref.v

equivalence: equivalence-$(LAST_STAGE)

# Reference
# scan_out is tied low in the RTL and driven by the chains after stitching,
# so it is compared on neither side.
$(EQCHECK_DIR)/reference/inputs.sha: FORCE
	$(call hash_inputs,$(RTL),TOP=$(TOP) LANES=$(LANES))

# Reference netlist of the RTL files given
define write_reference
	$(SYNTHESIS) ref --top $(TOP) $(if $(filter dcmb,$(TOP)),-G LANES=$(LANES)) --ignore-assertions --remove-port scan_out \
	  --threads $(EQCHECK_THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --findings $(@D)/findings.txt -o $@ $(1) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(@D)/findings.txt || true
endef

$(EQCHECK_DIR)/reference/dcmb.v: $(EQCHECK_DIR)/reference/inputs.sha
	$(call write_reference,$(RTL))

$(EQCHECK_DIR)/%/in/ref.v: $(EQCHECK_DIR)/reference/dcmb.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

# Netlists
$(EQCHECK_DIR)/synth/in/net.v: $(BUILD)/synth/dcmb.v tools/eqcheck/remove_ports.py
	@mkdir -p $(@D)
	python3 tools/eqcheck/remove_ports.py --top $(TOP) --port scan_out $< $@

$(EQCHECK_DIR)/%/layout.v: $(BUILD)/%/dcmb.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	DEF=$(BUILD)/$*/dcmb.def OUT=$@ $(LAYOUT) checks/write_netlist.tcl > $(@D)/layout.log 2>&1 || { tail -5 $(@D)/layout.log; exit 1; }

$(EQCHECK_DIR)/%/in/net.v: $(EQCHECK_DIR)/%/layout.v tools/eqcheck/remove_ports.py
	@mkdir -p $(@D)
	python3 tools/eqcheck/remove_ports.py --top $(TOP) --port scan_out $< $@

# Proof of one stage, with the stages of synthesis as hints
equivalence-%: $(EQCHECK_DIR)/%/in/net.v $(EQCHECK_DIR)/%/in/ref.v $(BUILD)/synth/dcmb.v
	@echo "eqcheck: $(EQCHECK_DIR)/$*/in/net.v against the RTL"
	@tools/eqcheck/prove.sh $(EQCHECK_DIR)/$* $(BUILD)/synth/stages $(EQCHECK_LIBS)

# Release 1.1: the ECO's layout against the patched RTL, with the stages of
# its synthesis as hints. The self-test proves the same netlist with the OR
# before bit 3 of the read data turned into an AND, which must not pass:
# the checker has to give a verdict other than equivalent. It reads
# INCONCLUSIVE within its budget there, not NOT-EQUIVALENT.
$(EQCHECK_DIR)/eco_reference/inputs.sha: $(ECO_COPY)/design.json FORCE
	$(call hash_inputs,$(ECO_RTL),LANES=$(LANES))

$(EQCHECK_DIR)/eco_reference/dcmb.v: $(EQCHECK_DIR)/eco_reference/inputs.sha
	$(call write_reference,$(ECO_RTL))

$(EQCHECK_DIR)/eco_saturated/in/ref.v $(EQCHECK_DIR)/eco_selftest/in/ref.v: $(EQCHECK_DIR)/eco_reference/dcmb.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

$(EQCHECK_DIR)/eco_selftest/in/net.v: $(EQCHECK_DIR)/eco_saturated/in/net.v
	@mkdir -p $(@D)
	sed -E 's/^( *)OR2x2(_ASAP7_75t_[A-Z]+ eco_sat_rdata_d_3 )/\1AND2x2\2/' $< > $@
	! cmp -s $< $@

.PHONY: equivalence-eco equivalence-eco-selftest
equivalence-eco: $(EQCHECK_DIR)/eco_saturated/in/net.v $(EQCHECK_DIR)/eco_saturated/in/ref.v $(ECO_SYNTH)/dcmb.v
	@echo "eqcheck: $(EQCHECK_DIR)/eco_saturated/in/net.v against the patched RTL"
	@tools/eqcheck/prove.sh $(EQCHECK_DIR)/eco_saturated $(ECO_SYNTH)/stages $(EQCHECK_LIBS)

equivalence-eco-selftest: $(EQCHECK_DIR)/eco_selftest/in/net.v $(EQCHECK_DIR)/eco_selftest/in/ref.v $(ECO_SYNTH)/dcmb.v
	@echo "eqcheck: the ECO's netlist with one gate changed against the patched RTL, which must not pass"
	! tools/eqcheck/prove.sh $(EQCHECK_DIR)/eco_selftest $(ECO_SYNTH)/stages $(EQCHECK_LIBS) > $(EQCHECK_DIR)/eco_selftest.log 2>&1
	grep 'Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)' $(EQCHECK_DIR)/eco_selftest.log
