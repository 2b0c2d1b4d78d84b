# Implementation flow of dcmb. Each stage keeps its database in $(BUILD)/STAGE
# and is redone when the content of its inputs changes.

BUILD ?= build/flow
TOP ?= dcmb
LANES ?= 2
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS TOP

include tools/flow.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Copy of the RTL with one file changed, for the self-tests that must see a
# check fail: folder, file changed, sed script. The copy must differ.
define rtl_copy
	rm -rf $(1) && mkdir -p $(1)/rtl && cp $(RTL) $(1)/rtl/
	sed -i $(3) $(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(1)/rtl/$(2)
endef
FUNC_SDC := constraints/dcmb_func.sdc
FLOW_SDC := constraints/dcmb_flow.sdc
SDC_FILES := $(FUNC_SDC) $(FLOW_SDC) constraints/dcmb_shift.sdc constraints/dcmb_ports.sdc
# A level other than dcmb adds its own settings on top of dcmb's
LEVEL_SETTINGS := $(if $(filter-out dcmb,$(TOP)),flow/settings_$(TOP).tcl)
SETTINGS := flow/settings.tcl flow/libraries.tcl $(LEVEL_SETTINGS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x256.lef \
  $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: all synth floorplan pdn place cts route finish eco recover handoff signoff check early picture pictures ci clean FORCE
all: finish

# A stage's inputs.sha is rewritten only when the hashes of its inputs
# change, so the stage behind it runs again only then.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) tools/synth.tcl $(SDC_FILES),TOP=$(TOP) LANES=$(LANES))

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

# Clock tree, with setup and hold repair at both corners
$(BUILD)/cts/inputs.sha: $(BUILD)/place/dcmb.odb FORCE
	$(call hash_inputs,$(BUILD)/place/dcmb.odb flow/cts.tcl flow/corners.tcl flow/global_connect.tcl flow/stage_reports.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/cts/dcmb.odb: $(BUILD)/cts/inputs.sha
	IN=$(BUILD)/place/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def SDC=$(FLOW_SDC) REPORTS=$(@D)/reports \
	  $(LAYOUT) flow/cts.tcl > $(@D)/log.txt 2>&1

# The stage's check keeps its own mark, so that a failed check fails again
# on the next call and stops the stages behind it.
$(BUILD)/cts/checked: $(BUILD)/cts/dcmb.odb signoff/pending
	python3 flow/check_stage.py --name $(TOP) $(@D)/reports --log $(@D)/log.txt
	touch $@

cts: $(BUILD)/cts/checked

# Global and detailed routing
# The stage reads signoff/pending only to learn whether the global route's
# overflow is listed there, so only that answer is among its inputs, and
# editing the row's text does not route the block again.
OVERFLOW_LISTED = $(shell grep -c '^global-route-overflow' signoff/pending 2>/dev/null)
$(BUILD)/route/inputs.sha: $(BUILD)/cts/checked FORCE
	$(call hash_inputs,$(BUILD)/cts/dcmb.odb flow/route.tcl flow/global_route.tcl flow/corners.tcl flow/global_connect.tcl flow/stage_reports.tcl $(SETTINGS) $(SDC_FILES),overflow_listed=$(OVERFLOW_LISTED))

$(BUILD)/route/dcmb.odb: $(BUILD)/route/inputs.sha
	IN=$(BUILD)/cts/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def SDC=$(FLOW_SDC) REPORTS=$(@D)/reports \
	  $(LAYOUT) flow/route.tcl > $(@D)/log.txt 2>&1

$(BUILD)/route/checked: $(BUILD)/route/dcmb.odb signoff/pending
	$(ROUTE_OVERFLOW) $(@D)/log.txt > $(@D)/reports/overflow.txt
	python3 flow/check_stage.py --name $(TOP) $(@D)/reports --log $(@D)/log.txt --routed --global-route
	touch $@

route: $(BUILD)/route/checked

# Fill, final database, DEF, netlist, parasitics and GDS
$(BUILD)/finish/inputs.sha: $(BUILD)/route/checked FORCE
	$(call hash_inputs,$(BUILD)/route/dcmb.odb flow/finish.tcl flow/gds.py flow/corners.tcl flow/logic_netlist.tcl flow/global_connect.tcl flow/stage_reports.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/finish/dcmb.odb: $(BUILD)/finish/inputs.sha
	IN=$(BUILD)/route/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def NETLIST=$(@D)/dcmb.v SPEF=$(@D)/dcmb.spef \
	  SDC=$(FLOW_SDC) REPORTS=$(@D)/reports $(LAYOUT) flow/finish.tcl > $(@D)/log.txt 2>&1

$(BUILD)/finish/checked: $(BUILD)/finish/dcmb.odb signoff/pending
	python3 flow/check_stage.py --name $(TOP) $(@D)/reports --log $(@D)/log.txt --routed
	$(GDS_MERGE) flow/gds.py -rd routed=$(@D)/dcmb.def -rd out=$(@D)/dcmb.gds > $(@D)/gds.log 2>&1
	touch $@

finish: $(BUILD)/finish/checked

# Hold ECO on the finished database. A buffer goes in front of every listed
# pin whatever its slack, so the layout rebuilds from committed files. The
# slack reports use the flow's own extraction, or sign-off's FF parasitics
# of this same layout when given as ECO_PARASITICS=FILE; a default taken
# from build/signoff could belong to another layout.
ECO_PINS := $(if $(filter-out dcmb,$(TOP)),flow/eco_hold_pins_$(TOP).txt,flow/eco_hold_pins.txt)
ECO_PARASITICS ?=

$(BUILD)/eco/inputs.sha: $(BUILD)/finish/checked FORCE
	$(call hash_inputs,$(BUILD)/finish/dcmb.odb $(ECO_PINS) $(ECO_PARASITICS) flow/eco.tcl flow/corners.tcl flow/logic_netlist.tcl flow/global_connect.tcl flow/stage_reports.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD)/eco/dcmb.odb: $(BUILD)/eco/inputs.sha
	STEP=edit CORNER=fast IN=$(BUILD)/finish/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def NETLIST=$(@D)/dcmb.v \
	  PINS=$(ECO_PINS) PARASITICS=$(ECO_PARASITICS) SDC=$(FUNC_SDC) REPORTS=$(@D)/reports \
	  $(LAYOUT) flow/eco.tcl > $(@D)/log.txt 2>&1
	STEP=reports IN=$@ SDC=$(FLOW_SDC) REPORTS=$(@D)/reports $(LAYOUT) flow/eco.tcl > $(@D)/reports.log 2>&1

$(BUILD)/eco/checked: $(BUILD)/eco/dcmb.odb signoff/pending
	python3 flow/check_stage.py --name $(TOP) $(@D)/reports --log $(@D)/reports.log --routed
	$(GDS_MERGE) flow/gds.py -rd routed=$(@D)/dcmb.def -rd out=$(@D)/dcmb.gds > $(@D)/gds.log 2>&1
	touch $@

eco: $(BUILD)/eco/checked

# Leakage recovery on the hold ECO's layout: cells of the faster flavors
# move to slower ones where setup slack allows (flow/recover.tcl). Slack is
# read with the flow's SDC, whose scan_en is free, so the scan enable tree
# and the scan paths keep the speed that the stage check asks of them. The
# stage's reports and check are those of the ECO.
$(BUILD)/recover/inputs.sha: $(BUILD)/eco/checked FORCE
	$(call hash_inputs,$(BUILD)/eco/dcmb.odb flow/recover.tcl flow/eco.tcl flow/corners.tcl flow/logic_netlist.tcl flow/global_connect.tcl flow/stage_reports.tcl $(SETTINGS) $(SDC_FILES),SDC=$(FLOW_SDC))

$(BUILD)/recover/dcmb.odb: $(BUILD)/recover/inputs.sha
	IN=$(BUILD)/eco/dcmb.odb OUT=$@ DEF=$(@D)/dcmb.def NETLIST=$(@D)/dcmb.v SPEF=$(@D)/dcmb.spef SDC=$(FLOW_SDC) \
	  REPORTS=$(@D)/reports $(LAYOUT) flow/recover.tcl > $(@D)/log.txt 2>&1
	@grep '^recover:' $(@D)/log.txt
	STEP=reports IN=$@ SDC=$(FLOW_SDC) REPORTS=$(@D)/reports $(LAYOUT) flow/eco.tcl > $(@D)/reports.log 2>&1

$(BUILD)/recover/checked: $(BUILD)/recover/dcmb.odb signoff/pending
	python3 flow/check_stage.py --name $(TOP) $(@D)/reports --log $(@D)/reports.log --routed
	$(GDS_MERGE) flow/gds.py -rd routed=$(@D)/dcmb.def -rd out=$(@D)/dcmb.gds > $(@D)/gds.log 2>&1
	touch $@

recover: $(BUILD)/recover/checked

# Hand-off views of a signed-off layout: GDS, LEF abstract, Liberty at SS
# and FF (one session a corner), netlist, SPEF, SDC as written and resolved
# for each mode and corner, and the Vt mix and leakage against the layout
# before. Arguments: stage folder, output folder, make targets of the Vt
# mix and leakage.
define write_views
	@mkdir -p $(2)
	grep -v '^set_driving_cell' $(FUNC_SDC) | sed 's|constraints/dcmb_ports.sdc|$(2)/dcmb_ports.sdc|' > $(2)/dcmb_views.sdc
	grep -v '^set_driving_cell' constraints/dcmb_ports.sdc > $(2)/dcmb_ports.sdc
	for corner in slow fast; do \
	  IN=$(1)/dcmb.odb SPEF=$(1)/dcmb.spef SDC=$(2)/dcmb_views.sdc CORNER=$$corner \
	    OUT=$(2) $(LAYOUT) flow/views.tcl > $(2)/$$corner.log 2>&1 || exit 1; \
	done
	python3 checks/views.py $(2)/$(TOP)_slow.lib $(2)/$(TOP)_fast.lib --sdc $(FUNC_SDC) > $(2)/views.txt; status=$$?; cat $(2)/views.txt; exit $$status
	for kind in gds v spef; do cp $(1)/dcmb.$$kind $(2)/$(TOP).$$kind; done
	cp $(FUNC_SDC) constraints/dcmb_ports.sdc $(2)/
	for corner in slow fast; do for mode in func shift; do \
	  IN=$(1)/dcmb.odb SPEF=$(1)/dcmb.spef SDC=constraints/dcmb_$$mode.sdc CORNER=$$corner \
	    OUT=$(2)/dcmb_$${mode}_$$corner.sdc $(LAYOUT) flow/resolve_sdc.tcl > $(2)/sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	  if grep -q '^source' $(2)/dcmb_$${mode}_$$corner.sdc || ! grep -q -- '-reference_pin' $(2)/dcmb_$${mode}_$$corner.sdc; then \
	    echo "handoff: dcmb_$${mode}_$$corner.sdc still sources a file or has no port budget against a register"; exit 1; fi; \
	done; done
	$(MAKE) -s --no-print-directory $(3) > $(2)/vt_mix.txt; status=$$?; cat $(2)/vt_mix.txt; exit $$status
	ls -l $(2)
endef

# Release 1.0's views from the recovered layout, and release 1.1's beside
# them from the ECO's layout; dcmb8's (release 1.2) from its own recovered
# layout, as make dcmb8-handoff
HANDOFF := $(BUILD)/handoff
ifeq ($(TOP),dcmb)
handoff: $(BUILD)/recover/checked $(BUILD)/eco_saturated/checked
	$(call write_views,$(BUILD)/recover,$(HANDOFF)/1.0,vt-mix leakage)
	$(call write_views,$(BUILD)/eco_saturated,$(HANDOFF)/1.1,eco-vt-mix)
else
handoff: $(BUILD)/recover/checked
	$(call write_views,$(BUILD)/recover,$(HANDOFF)/1.2,vt-mix leakage)
endif

# Checks of the placed design
check: $(BUILD)/place/dcmb.odb
	python3 flow/check_floorplan.py $(BUILD)/place/dcmb.def flow/settings.tcl $(LEVEL_SETTINGS) $(LEFS)

EARLY_OUT ?= build/signoff_early
early: $(BUILD)/place/dcmb.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/place/dcmb.def --out $(EARLY_OUT)

# Placement picture of a stage under work. It is drawn fine enough to show
# every cell, then cut to 16 colours (pngquant, from Debian) to stay small.
picture: $(BUILD)/place/dcmb.odb
	DEF=$(BUILD)/place/dcmb.def PNG=$(BUILD)/place/placement_full.png $(VIEWER) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	pngquant --force --output $(BUILD)/place/placement.png 16 $(BUILD)/place/placement_full.png

# The README's pictures, drawn in the same way from the recovered layout;
# dcmb8's (make dcmb8-pictures) carry its name
PICTURES := doc/$(if $(filter-out dcmb,$(TOP)),$(TOP)_)
pictures: $(BUILD)/recover/checked
	DEF=$(BUILD)/recover/dcmb.def PNG=$(BUILD)/recover/placement_full.png $(VIEWER) flow/picture.tcl > $(BUILD)/recover/picture.log 2>&1
	pngquant --force --output $(PICTURES)placement.png 16 $(BUILD)/recover/placement_full.png
	WIRES=1 DEF=$(BUILD)/recover/dcmb.def PNG=$(BUILD)/recover/layout_full.png $(VIEWER) flow/picture.tcl >> $(BUILD)/recover/picture.log 2>&1
	pngquant --force --output $(PICTURES)layout.png 16 $(BUILD)/recover/layout_full.png

# Continuous integration: sign-off's source checks, the flow as far as it
# goes, the floorplan check, the early sign-off run, and release 1.1's ECO
# on the recovered layout, with the scan shift of both hand-off netlists,
# beside dcmb8's checks, flow, equivalence and scan shift of its recovered
# netlist in a second make. dcmb8's log is printed at the end.
.PHONY: ci-dcmb ci-dcmb8
ci:
	$(MAKE) dcmb8-copy
	@mkdir -p build
	$(MAKE) ci-dcmb8 > build/ci_dcmb8.log 2>&1 & derivative=$$!; \
	status=0; $(MAKE) ci-dcmb || status=1; \
	wait $$derivative || { status=1; echo "ci: dcmb8 failed"; }; \
	echo "ci: dcmb8 (build/ci_dcmb8.log)"; cat build/ci_dcmb8.log; exit $$status

ci-dcmb:
	$(SIGNOFF) run signoff/dcmb.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci
	$(MAKE) bench
	$(MAKE) bench-selftest
	$(MAKE) unit
	$(MAKE) place
	$(MAKE) check
	$(MAKE) early
	$(MAKE) route
	$(MAKE) equivalence
	$(MAKE) eco-copy
	$(SIGNOFF) run signoff/dcmb_eco.toml --only lock,design,bench --out build/signoff_ci_eco
	$(MAKE) eco-saturated
	$(MAKE) scan
	$(MAKE) check-selftest
	$(MAKE) eco-bench
	$(MAKE) eco-scan
	$(MAKE) equivalence-eco

ci-dcmb8:
	$(SIGNOFF) run signoff/dcmb8.toml --only lock,design,bench,mutants,coverage --out build/signoff8_ci
	$(MAKE) dcmb8-bench
	$(MAKE) dcmb8-place
	$(MAKE) dcmb8-check
	$(MAKE) dcmb8-picture
	$(MAKE) dcmb8-early
	$(MAKE) dcmb8-route
	$(MAKE) dcmb8-equivalence
	$(MAKE) dcmb8-scan

# Sign-off: the whole flow from a clean build to GDS with the hold ECO and
# the leakage recovery for dcmb and, in a second make beside it, for dcmb8.
# Then the sign-off command in both modes on dcmb's recovered layout
# (release 1.0), release 1.1's ECO on that layout with its own sign-off
# run, the comparison of both releases with their recorded checksums, and
# dcmb8's sign-off run (release 1.2), each with the project's own checks
# and the hand-off views. Every part runs, and the target fails at the end
# if any part failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv. The
# sign-off command runs on four cores, since a run on eight ran out of
# memory beside other jobs.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
DCMB8_SIGNOFF_CHECKS := xprop scan utilization vt-mix leakage clock-tree functional-timing functional-timing-selftest equivalence handoff
signoff:
	rm -rf $(BUILD) $(ECO_COPY) $(DCMB8_COPY) $(DCMB8_BUILD)
	$(MAKE) dcmb8-copy
	@mkdir -p build
	$(MAKE) dcmb8-recover > build/signoff_dcmb8_flow.log 2>&1 & derivative=$$!; \
	status=0; $(MAKE) recover || status=1; \
	wait $$derivative || { status=1; echo "signoff: dcmb8's flow failed (build/signoff_dcmb8_flow.log)"; }; \
	tail -5 build/signoff_dcmb8_flow.log; \
	$(SIGNOFF) run signoff/dcmb.toml -j $(SIGNOFF_CORES) -D flow=$(BUILD) -D stage=recover $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	for check in xprop scan utilization vt-mix leakage clock-tree functional-timing functional-timing-selftest; do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco-saturated eco-copy eco-synth || status=1; \
	$(SIGNOFF) run signoff/dcmb_eco.toml -j $(SIGNOFF_CORES) -D flow=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff_eco || status=1; \
	$(MAKE) functional-timing FUNCTIONAL_STAGE=$(BUILD)/eco_saturated FUNCTIONAL_SPEF=build/signoff_eco/parasitics FUNCTIONAL=$(CHECKS)/functional_eco || status=1; \
	for check in eco-bench eco-scan eco-vt-mix equivalence-eco equivalence-eco-selftest handoff release-compare release-compare-selftest; do $(MAKE) $$check || status=1; done; \
	$(SIGNOFF) run signoff/dcmb8.toml -j $(SIGNOFF_CORES) -D flow=$(DCMB8_BUILD) $(SIGNOFF_FLAGS) --out build/signoff8 || status=1; \
	for check in $(DCMB8_SIGNOFF_CHECKS); do $(MAKE) dcmb8-$$check || status=1; done; \
	$(MAKE) dcmb8-bench || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# The dcmb8 level, the one-lane derivative: every stage and check above runs
# for it as dcmb8-STAGE (dcmb8-place, dcmb8-route, dcmb8-recover, dcmb8-check,
# dcmb8-picture, dcmb8-early and so on) in its own build folder, with its own
# settings and its RTL files from its design file. Its checks and proofs
# write to folders of their own, and its functional timing reads the
# parasitics of its own sign-off run.
DCMB8_BUILD ?= build/flow8
DCMB8_CHECKS ?= build/checks8
DCMB8_EQCHECK ?= build/eqcheck8
DCMB8_PARASITICS ?= build/signoff8/parasitics
DCMB8_DESIGN ?= build/dcmb8/design.json
DCMB8_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DCMB8_DESIGN))

dcmb8-%: $(DCMB8_DESIGN) FORCE
	@test -n "$(strip $(DCMB8_RTL))" || { echo "dcmb8: no RTL files in $(DCMB8_DESIGN)"; exit 1; }
	$(MAKE) --no-print-directory $* TOP=dcmb8 LANES=1 BUILD=$(DCMB8_BUILD) RTL="$(DCMB8_RTL)" \
	  CHECKS=$(DCMB8_CHECKS) EQCHECK_DIR=$(DCMB8_EQCHECK) FUNCTIONAL_SPEF=$(DCMB8_PARASITICS) EARLY_OUT=build/signoff8_early

include checks/checks.mk
include tb/benches.mk
include eco/saturated.mk
include tools/equivalence.mk
include eco/dcmb8.mk
