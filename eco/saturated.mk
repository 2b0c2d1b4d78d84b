# Release 1.1: the SATURATED register as a functional ECO on release 1.0's
# recovered layout, included by the Makefile. Release 1.0's RTL and scripts
# stay as they are. eco/saturated.patch changes the RTL, the model, the
# benches and the design file in a copy of the project, where the test
# cases are written again by the patched model.

ECO_PATCH := eco/saturated.patch
ECO_COPY := build/eco_saturated
ECO_COPIED := Makefile design.json rtl model tb tests checks tools eco
ECO_RTL := $(addprefix $(ECO_COPY)/tree/,$(RTL))
ECO_STAGE := $(BUILD)/eco_saturated
ECO_SYNTH := $(BUILD)/eco_synth

.PHONY: eco-copy eco-bench eco-synth eco-saturated eco-scan eco-vt-mix eco-checks

# Patched copy, and its design file for sign-off with paths from here
$(ECO_COPY)/inputs.sha: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(sort $(shell find $(filter-out tests,$(ECO_COPIED)) -type f -not -path "*/__pycache__/*")))

$(ECO_COPY)/design.json: $(ECO_COPY)/inputs.sha
	rm -rf $(ECO_COPY)/tree && mkdir -p $(ECO_COPY)/tree
	cp -r $(ECO_COPIED) $(ECO_COPY)/tree/
	patch -d $(ECO_COPY)/tree -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_COPY)/tree && python3 model/check_model.py > ../model.log && python3 model/gen_cases.py --out tests/cases > ../cases.log
	python3 eco/design_json.py $(ECO_COPY)/tree/design.json $(ECO_COPY)/tree > $@

eco-copy: $(ECO_COPY)/design.json

# Benches of the patched RTL, run in the copy
eco-bench: $(ECO_COPY)/design.json
	$(MAKE) -C $(ECO_COPY)/tree bench unit bench-selftest

# Synthesis of the patched RTL: the netlist that the ECO's layout is proved
# against, with the same script and settings as release 1.0
$(ECO_SYNTH)/inputs.sha: $(ECO_COPY)/design.json FORCE
	$(call hash_inputs,$(ECO_RTL) tools/synth.tcl $(SDC_FILES),LANES=$(LANES))

$(ECO_SYNTH)/dcmb.v: $(ECO_SYNTH)/inputs.sha
	$(call synthesize,$(@D),$(LANES),$(FUNC_SDC),$(ECO_RTL)) > $(@D)/log.txt 2>&1
	python3 flow/unit_cells.py $@ $(LEFS) > $(@D)/units.txt
	@cat $(@D)/units.txt

eco-synth: $(ECO_SYNTH)/dcmb.v

# The ECO stage on the recovered layout
$(ECO_STAGE)/inputs.sha: $(BUILD)/recover/checked FORCE
	$(call hash_inputs,$(BUILD)/recover/dcmb.odb $(BUILD)/place/scan_chains.txt flow/eco_saturated.tcl flow/corners.tcl flow/logic_netlist.tcl flow/global_connect.tcl flow/stage_reports.tcl $(SETTINGS) $(SDC_FILES))

$(ECO_STAGE)/dcmb.odb: $(ECO_STAGE)/inputs.sha
	STEP=edit IN=$(BUILD)/recover/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def NETLIST=$(@D)/dcmb.v SPEF=$(@D)/dcmb.spef \
	  SDC=$(FLOW_SDC) REPORTS=$(@D)/reports SCAN_CHAINS_IN=$(BUILD)/place/scan_chains.txt SCAN_CHAINS=$(@D)/scan_chains.txt \
	  $(LAYOUT) flow/eco_saturated.tcl > $(@D)/log.txt 2>&1
	@grep '^eco: [0-9]* cells\|^eco: .*worst' $(@D)/log.txt
	STEP=reports IN=$@ SDC=$(FLOW_SDC) REPORTS=$(@D)/reports $(LAYOUT) flow/eco_saturated.tcl > $(@D)/reports.log 2>&1

$(ECO_STAGE)/checked: $(ECO_STAGE)/dcmb.odb signoff/pending
	python3 flow/check_stage.py $(@D)/reports --log $(@D)/reports.log --routed
	$(GDS_MERGE) flow/gds.py -rd routed=$(@D)/dcmb.def -rd out=$(@D)/dcmb.gds > $(@D)/gds.log 2>&1
	touch $@

eco-saturated: $(ECO_STAGE)/checked

# Scan shift through every chain of the ECO's netlist, the one handed off,
# new flops included
ECO_SCAN := $(CHECKS)/eco_scan
$(ECO_SCAN)/chains.txt: $(ECO_STAGE)/checked
	@mkdir -p $(@D)
	python3 checks/scan_chains.py $(ECO_STAGE)/dcmb.v --listing $(ECO_STAGE)/scan_chains.txt --out $@

eco-scan: $(ECO_SCAN)/chains.txt $(CELL_MODELS)
	$(call scan_shift,$(ECO_STAGE)/dcmb.v,$<) > $(ECO_SCAN)/log.txt 2>&1 || { tail -20 $(ECO_SCAN)/log.txt; exit 1; }
	@grep ' PASS$$' $(ECO_SCAN)/log.txt

# Vt mix and leakage of release 1.0's layout and of the ECO's
eco-vt-mix: $(ECO_STAGE)/checked
	@echo "vt mix before the ECO (release 1.0, recover stage)"
	python3 checks/vt_mix.py $(BUILD)/recover/dcmb.def --report-only
	@echo "vt mix after the ECO"
	python3 checks/vt_mix.py $(ECO_STAGE)/dcmb.def
	@echo "leakage before the ECO"
	python3 checks/leakage.py $(BUILD)/recover/dcmb.def
	@echo "leakage after the ECO"
	python3 checks/leakage.py $(ECO_STAGE)/dcmb.def

eco-checks: eco-bench eco-scan eco-vt-mix equivalence-eco
