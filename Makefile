# Implementation flow of dcmb. Each stage keeps its database in $(BUILD)/STAGE
# and is redone when the content of its inputs changes.

BUILD ?= build/flow
LANES ?= 2
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS

include tools/flow.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/dcmb_func.sdc
FLOW_SDC := constraints/dcmb_flow.sdc
SDC_FILES := $(FUNC_SDC) $(FLOW_SDC) constraints/dcmb_shift.sdc constraints/dcmb_ports.sdc
SETTINGS := flow/settings.tcl flow/libraries.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x256.lef \
  $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: all synth floorplan pdn place check early picture ci clean FORCE
all: place

# A stage's inputs.sha is rewritten only when the hashes of its inputs
# change, so the stage behind it runs again only then.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) tools/synth.tcl $(SDC_FILES),LANES=$(LANES))

$(BUILD)/synth/dcmb.v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(@D),$(LANES),$(FUNC_SDC),$(RTL)) > $(@D)/log.txt 2>&1
	python3 flow/unit_cells.py $@ $(LEFS) > $(@D)/units.txt
	@cat $(@D)/units.txt

synth: $(BUILD)/synth/dcmb.v

# Floorplan
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/dcmb.v FORCE
	$(call hash_inputs,$(BUILD)/synth/dcmb.v flow/floorplan.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/floorplan/dcmb.odb: $(BUILD)/floorplan/inputs.sha
	NETLIST=$(BUILD)/synth/dcmb.v SDC=$(FLOW_SDC) OUT=$@ DEF=$(@D)/dcmb.def $(LAYOUT) flow/floorplan.tcl > $(@D)/log.txt 2>&1
	@grep '^floorplan:' $(@D)/log.txt

floorplan: $(BUILD)/floorplan/dcmb.odb

# Power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/dcmb.odb FORCE
	$(call hash_inputs,$(BUILD)/floorplan/dcmb.odb flow/pdn.tcl $(SETTINGS))

$(BUILD)/pdn/dcmb.odb: $(BUILD)/pdn/inputs.sha
	IN=$(BUILD)/floorplan/dcmb.odb OUT=$@ $(LAYOUT) flow/pdn.tcl > $(@D)/log.txt 2>&1

pdn: $(BUILD)/pdn/dcmb.odb

# Placement with scan swap and stitching, then the functional reports
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/dcmb.odb FORCE
	$(call hash_inputs,$(BUILD)/pdn/dcmb.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/place/dcmb.odb: $(BUILD)/place/inputs.sha
	IN=$(BUILD)/pdn/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def SDC=$(FLOW_SDC) SCAN_CHAINS=$(@D)/scan_chains.txt \
	  $(LAYOUT) flow/place.tcl > $(@D)/log.txt 2>&1
	@mkdir -p $(@D)/func
	IN=$@ SDC=$(FUNC_SDC) REPORTS=$(@D)/func $(LAYOUT) flow/report.tcl > $(@D)/func/log.txt 2>&1
	@cat $(@D)/func/setup.txt $(@D)/func/tns.txt $(@D)/func/hold.txt $(@D)/func/vt_mix.txt
	python3 flow/paths.py $(@D)/func/setup_paths.txt 20 > $(@D)/func/setup_summary.txt

place: $(BUILD)/place/dcmb.odb

# Checks of the placed design
check: $(BUILD)/place/dcmb.odb
	python3 flow/check_floorplan.py $(BUILD)/place/dcmb.def flow/settings.tcl $(LEFS)

early: $(BUILD)/place/dcmb.odb
	$(SIGNOFF) run signoff/dcmb.toml --early $(BUILD)/place/dcmb.def --out build/signoff_early

# The picture is drawn fine enough to show every cell, then cut to 16
# colours (pngquant, from Debian) to stay small.
picture: $(BUILD)/place/dcmb.odb
	DEF=$(BUILD)/place/dcmb.def PNG=$(BUILD)/place/placement_full.png $(VIEWER) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	pngquant --force --output $(BUILD)/place/placement.png 16 $(BUILD)/place/placement_full.png

# Continuous integration: sign-off's source checks, the flow as far as it
# goes, the floorplan and scan check, and the early sign-off run
ci:
	$(SIGNOFF) run signoff/dcmb.toml --only lock,design,bench --out build/signoff_ci
	$(MAKE) place
	$(MAKE) check
	$(MAKE) early

clean:
	rm -rf $(BUILD)

include checks/checks.mk
