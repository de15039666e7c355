SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
DIGESTS := $(BUILD)/digests
NETLIST := $(SYNTH_DIR)/pascoite_ntb.v
SDC := constraints/func.sdc
CONFIG := signoff/pascoite_ntb.toml

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
STA = sta -no_splash -exit
SIGNOFF = signoff
PYTHON_EXE ?= python3

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC=$(SDC) LAYOUT_DIR=$(LAYOUT_DIR)

# Each stage waits on a digest of its inputs' contents, which is rewritten only when that content changes,
# so a touched or regenerated file with the same content reruns nothing.
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) flow/outline.py flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/tapcells.tcl flow/pdn.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(SDC) flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
TIMING_INPUTS := constraints/func.sdc constraints/shift.sdc flow/libraries.tcl flow/scenes.tcl flow/modes.tcl \
  flow/schedule.tcl flow/clock_arrivals.tcl flow/timing_report.tcl
CTS_INPUTS := $(LAYOUT_DIR)/place.odb $(TIMING_INPUTS) flow/cts.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/cts.odb $(TIMING_INPUTS) flow/route.tcl
FINISH_INPUTS := $(LAYOUT_DIR)/route.odb $(TIMING_INPUTS) flow/finish.tcl
GDS_INPUTS := $(LAYOUT_DIR)/final.def flow/gds.py
FINAL_PICTURE_INPUTS := $(LAYOUT_DIR)/final.def flow/libraries.tcl flow/final_picture.tcl
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE_INPUTS := $(LAYOUT_DIR)/place.def flow/libraries.tcl flow/picture.tcl

.SECONDEXPANSION:
$(DIGESTS)/%.sha256: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $($(*)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(NETLIST)

$(NETLIST): $(DIGESTS)/SYNTH.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $@ 2>&1 | tee $(SYNTH_DIR)/synth.log

floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.odb: $(DIGESTS)/FLOORPLAN.sha256
	@mkdir -p $(LAYOUT_DIR)
	python3 flow/outline.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --utilization 0.53 --aspect 1.4 --core-sites 3801 --core-rows 543 --output $(LAYOUT_DIR)/outline.txt
	$(LAYOUT_ENV) $(call LAYOUT_STAGE,floorplan) 2>&1 | tee $(LAYOUT_DIR)/floorplan.log

place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/place.odb: $(DIGESTS)/PLACE.sha256
	$(LAYOUT_ENV) $(call LAYOUT_STAGE,place) 2>&1 | tee $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.odb

cts: $(LAYOUT_DIR)/cts.odb

$(LAYOUT_DIR)/cts.odb: $(DIGESTS)/CTS.sha256
	$(LAYOUT_ENV) $(call LAYOUT_STAGE,cts) 2>&1 | tee $(LAYOUT_DIR)/cts.log

route: $(LAYOUT_DIR)/route.odb

$(LAYOUT_DIR)/route.odb: $(DIGESTS)/ROUTE.sha256
	$(LAYOUT_ENV) $(call LAYOUT_STAGE,route) 2>&1 | tee $(LAYOUT_DIR)/route.log

finish: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/final.odb: $(DIGESTS)/FINISH.sha256
	$(LAYOUT_ENV) $(call LAYOUT_STAGE,finish) 2>&1 | tee $(LAYOUT_DIR)/finish.log

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_slow.spef $(LAYOUT_DIR)/final_fast.spef: $(LAYOUT_DIR)/final.odb

# the SRAMs have no drawn layout in the kit and stay abstract
gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(DIGESTS)/GDS.sha256
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  $(foreach macro,$(MACROS),--black-box $(macro)) --top pascoite_ntb --output $@

final-picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(DIGESTS)/FINAL_PICTURE.sha256
	$(LAYOUT_ENV) $(PICTURE) flow/final_picture.tcl 2>&1 | tee $(LAYOUT_DIR)/final_picture.log
	convert $(LAYOUT_DIR)/final.png -resize 640x -colors 32 $(LAYOUT_DIR)/final_small.png

# ECO 1 on release 1.0's routed database. The RTL and bench patches apply to a copy under the build folder, which
# synthesis reads, and the change is taken from that netlist into the released layout.
ECO1_DIR := $(BUILD)/eco1
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_NETLIST := $(ECO1_DIR)/synth/pascoite_ntb.v
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_CONFIG := signoff/pascoite_ntb_eco1.toml
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO1_SOURCE_INPUTS := design.json $(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) eco/apply.py
ECO1_SYNTH_INPUTS := $(ECO1_SOURCE_INPUTS) tools/synth.tcl constraints/func.sdc
ECO1_INPUTS := $(ECO1_NETLIST) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(TIMING_INPUTS) flow/eco.tcl \
  flow/eco_patch.py flow/eco_check.py flow/netlist.py
ECO1_GDS_INPUTS := $(ECO1_LAYOUT_DIR)/final.def flow/gds.py
ECO1_PICTURE_INPUTS := $(ECO1_LAYOUT_DIR)/final.def flow/libraries.tcl flow/eco_picture.tcl
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(DIGESTS)/ECO1_SOURCE.sha256
	@mkdir -p $(@D)
	python3 eco/apply.py $(foreach patch,$(ECO1_PATCHES),--patch $(patch)) --copy $(ECO1_DIR)/source --design $@

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(DIGESTS)/ECO1_SYNTH.sha256 $(ECO1_DESIGN)
	@mkdir -p $(@D)
	RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))" \
	  $(SYNTHESIS) $@ 2>&1 | tee $(@D)/synth.log

# the changed cones from the new netlist and the released layout's, then the scripted change on the released database
$(ECO1_LAYOUT_DIR)/final.odb: $(DIGESTS)/ECO1.sha256
	@mkdir -p $(@D)
	python3 flow/eco_patch.py --old $(LAYOUT_DIR)/final.v --new $(ECO1_NETLIST) --ignore-port scan_out \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(CELL_LIBERTY),--liberty $(lib)) \
	  --output $(@D)/patch.json 2>&1 | tee $(@D)/patch.log
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) LAYOUT_DIR=$(ECO1_LAYOUT_DIR) ECO_START=$(LAYOUT_DIR) \
	  ECO_PATCH=$(@D)/patch.tcl ECO_PREFIX=eco1 $(call LAYOUT_STAGE,eco) 2>&1 | tee $(@D)/eco.log
	python3 flow/eco_check.py --netlist $(ECO1_NETLIST) --layout $(@D)/final.v --ignore-port scan_out \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(CELL_LIBERTY),--liberty $(lib)) \
	  2>&1 | tee $(@D)/eco_check.log

$(ECO1_LAYOUT_DIR)/final.def $(ECO1_LAYOUT_DIR)/final.v $(ECO1_LAYOUT_DIR)/final_slow.spef \
  $(ECO1_LAYOUT_DIR)/final_fast.spef: $(ECO1_LAYOUT_DIR)/final.odb

$(ECO1_LAYOUT_DIR)/final.gds: $(DIGESTS)/ECO1_GDS.sha256
	$(PYTHON_EXE) flow/gds.py --def $(ECO1_LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  $(foreach macro,$(MACROS),--black-box $(macro)) --top pascoite_ntb --output $@

$(ECO1_LAYOUT_DIR)/final.png: $(DIGESTS)/ECO1_PICTURE.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO1_LAYOUT_DIR) $(PICTURE) flow/eco_picture.tcl 2>&1 \
	  | tee $(ECO1_LAYOUT_DIR)/picture.log
	convert $(ECO1_LAYOUT_DIR)/final.png -resize 640x -colors 32 $(ECO1_LAYOUT_DIR)/final_small.png

eco1: $(ECO1_LAYOUT_DIR)/final.gds $(ECO1_LAYOUT_DIR)/final.png

# Hand-off views of the routed block, release 1.1's by default. HANDOFF_LAYOUT names another layout folder to take
# them from, which is only read: HANDOFF_LAYOUT=build/layout gives release 1.0's.
HANDOFF_LAYOUT ?= $(ECO1_LAYOUT_DIR)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := func_ss func_ff shift_ss shift_ff
HANDOFF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/pascoite_ntb,.gds .lef .v _ss.spef _ff.spef) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/pascoite_ntb_$(view).sdc $(HANDOFF_DIR)/pascoite_ntb_$(view).lib)
HANDOFF_SDC_INPUTS := $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final_slow.spef $(HANDOFF_LAYOUT)/final_fast.spef \
  constraints/func.sdc constraints/shift.sdc flow/libraries.tcl flow/handoff_corner.tcl flow/handoff_sdc.tcl

handoff: $(HANDOFF_FILES)
	$(HANDOFF_ENV) python3 flow/check_handoff.py --handoff $(HANDOFF_DIR) --layout $(HANDOFF_LAYOUT) --sta '$(STA)' --jobs 4

# the SRAMs have no drawn layout in the kit and stay abstract in the GDS
$(HANDOFF_DIR)/pascoite_ntb.gds: $(HANDOFF_LAYOUT)/final.gds
$(HANDOFF_DIR)/pascoite_ntb.v: $(HANDOFF_LAYOUT)/final.v
$(HANDOFF_DIR)/pascoite_ntb_ss.spef: $(HANDOFF_LAYOUT)/final_slow.spef
$(HANDOFF_DIR)/pascoite_ntb_ff.spef: $(HANDOFF_LAYOUT)/final_fast.spef
$(addprefix $(HANDOFF_DIR)/pascoite_ntb,.gds .v _ss.spef _ff.spef):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pascoite_ntb.lef: $(HANDOFF_LAYOUT)/final.odb flow/handoff_lef.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) $(call HANDOFF_STAGE,handoff_lef) 2>&1 | tee $(HANDOFF_DIR)/lef.log

# One session for each mode and corner. The SDC is written by the timer that sign-off uses, since the router's own
# takes another reference register and reads an output delay against its early arrival, which moved a scan port's
# slack by 35 ps.
$(HANDOFF_DIR)/pascoite_ntb_%.sdc: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/$*_sdc.log

$(HANDOFF_DIR)/pascoite_ntb_%.lib: $(HANDOFF_DIR)/pascoite_ntb_%.sdc $(HANDOFF_LAYOUT)/final.odb flow/handoff_corner.tcl \
  flow/handoff_liberty.tcl
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call HANDOFF_STAGE,handoff_liberty) 2>&1 | tee $(HANDOFF_DIR)/$*_liberty.log

# targets that sign-off does not measure: skew schedule, insertion and skew, hold-buffer area and Vt mix, on release
# 1.0's layout and on the ECO's
check-clocks: finish
	python3 flow/check_clocks.py --arrivals $(LAYOUT_DIR)/final_arrivals.tsv --spec doc/spec.rst

check-cells: finish
	python3 flow/check_cells.py --def $(LAYOUT_DIR)/final.def $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --hold-cells $(LAYOUT_DIR)/route_hold_cells.txt

scan-shift: finish
	$(SCAN_SHIFT) $(LAYOUT_DIR)/final.v

four-state:
	$(FOUR_STATE)

random-start:
	$(RANDOM_START)

# the window table's two surviving mutants, proved equal at the ports
window-mutants:
	python3 tests/cases/window_mutants/prove.py $(BUILD)/mutant_proofs

check-clocks-eco1: $(ECO1_LAYOUT_DIR)/final.odb
	python3 flow/check_clocks.py --arrivals $(ECO1_LAYOUT_DIR)/final_arrivals.tsv --spec doc/spec.rst

check-cells-eco1: $(ECO1_LAYOUT_DIR)/final.odb
	python3 flow/check_cells.py --def $(ECO1_LAYOUT_DIR)/final.def $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --hold-cells $(ECO1_LAYOUT_DIR)/route_hold_cells.txt

scan-shift-eco1: $(ECO1_LAYOUT_DIR)/final.odb
	SCAN_REPORT=$(ECO1_LAYOUT_DIR)/eco.log SCAN_SHIFT_BUILD=$(ECO1_DIR)/scan_shift $(SCAN_SHIFT) $(ECO1_LAYOUT_DIR)/final.v

four-state-eco1: $(ECO1_DESIGN)
	DESIGN=$(ECO1_DESIGN) FOUR_STATE_BUILD=$(ECO1_DIR)/four_state $(FOUR_STATE)

random-start-eco1: $(ECO1_DESIGN)
	DESIGN=$(ECO1_DESIGN) RANDOM_START_BUILD=$(ECO1_DIR)/random_start $(RANDOM_START)

# the project's own checks beside the sign-off command, for both configurations
own-checks: check-clocks check-cells scan-shift four-state random-start window-mutants check-clocks-eco1 \
  check-cells-eco1 scan-shift-eco1 four-state-eco1 random-start-eco1

# drop map of the placed grid, the specification's SRAM powers and the cells' share by area, before routing
IR_CELL_MW ?= 21
ir-map: place
	$(LAYOUT_ENV) IR_DB=$(LAYOUT_DIR)/place.odb IR_CELL_MW=$(IR_CELL_MW) $(call LAYOUT_STAGE,ir_map) 2>&1 | tee $(LAYOUT_DIR)/ir_map.log
	python3 flow/ir_table.py --voltages VDD=$(LAYOUT_DIR)/ir_VDD.csv --voltages VSS=$(LAYOUT_DIR)/ir_VSS.csv \
	  | tee $(LAYOUT_DIR)/ir_map.txt

picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(DIGESTS)/PICTURE.sha256
	$(LAYOUT_ENV) $(PICTURE) flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log
	convert $(LAYOUT_DIR)/place.png -resize 640x -colors 32 $(LAYOUT_DIR)/place_small.png

layout: gds picture final-picture

equiv: place
	$(EQUIVALENCE) $(LAYOUT_DIR)/place.v $(SYNTH_DIR)/stages

model:
	model/run.sh

test:
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test

bench:
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --only design,bench --out $(BUILD)/signoff/bench

early: place
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/place.def

check: place
	python3 flow/check_layout.py --def $(LAYOUT_DIR)/place.def --floorplan-def $(LAYOUT_DIR)/floorplan.def \
	  --scan-report $(LAYOUT_DIR)/scan_unswapped.txt --flow flow $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

ci:
	.ci/run

# Both configurations, release 1.0's layout and the ECO's, are signed off side by side, since most of each run is
# one thread's audit of the clocks and constraints. The own checks follow.
signoff:
	status=0; $(MAKE) --no-print-directory -k -j2 signoff-release signoff-eco1 || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, as the run of record does
SIGNOFF_FLAGS ?=

signoff-release: layout
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pascoite_ntb

signoff-eco1: eco1
	$(SIGNOFF) run $(ECO1_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pascoite_ntb_eco1

# the ECO configuration's front checks on the patched copy, as CI runs them
test-eco1: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) -D build=$(BUILD) --only lock,design,bench,mutants --out $(BUILD)/signoff/test-eco1

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(DIGESTS) $(ECO1_DIR)

FORCE:

.PHONY: synth floorplan place ir-map cts route finish gds final-picture eco1-source eco1-synth eco1 handoff check-clocks check-cells\
  scan-shift four-state random-start window-mutants check-clocks-eco1 check-cells-eco1 scan-shift-eco1 four-state-eco1\
  random-start-eco1 own-checks test-eco1 signoff-release signoff-eco1 picture layout equiv model test bench early check ci signoff clean FORCE
