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
CONFIG := signoff/pascoite_ntb_lp.toml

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
# Detailed routing waits for setup within 2% of the shortest period at global route. A first pass over known misses
# of the RTL may give a lower floor in ps, which its run record states.
ROUTE_SETUP_FLOOR ?=
# Every layout stage reads the sequential cells from copies whose ICG cells pass a rising edge with SE held.
LAYOUT_ICG_DIR := $(BUILD)/liberty
LAYOUT_ICG_LIBERTY := $(addprefix $(LAYOUT_ICG_DIR)/,$(notdir \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib)))
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC=$(SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
  ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR) ICG_LIBERTY_DIR=$(LAYOUT_ICG_DIR)

# Each stage waits on a digest of its inputs' contents, which is rewritten only when that content changes,
# so a touched or regenerated file with the same content reruns nothing.
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(LAYOUT_ICG_LIBERTY) flow/outline.py flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pin_order.tsv flow/scan_swap.tcl flow/tapcells.tcl flow/pdn.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(SDC) flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/spare_cells.tcl flow/report.tcl
TIMING_INPUTS := constraints/func.sdc constraints/shift.sdc $(LAYOUT_ICG_LIBERTY) flow/libraries.tcl flow/scenes.tcl flow/modes.tcl \
  flow/schedule.tcl flow/clock_arrivals.tcl flow/timing_report.tcl flow/spare_cells.tcl
CTS_INPUTS := $(LAYOUT_DIR)/place.odb $(TIMING_INPUTS) flow/cts.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/cts.odb $(TIMING_INPUTS) flow/route.tcl
FINISH_INPUTS := $(LAYOUT_DIR)/route.odb $(TIMING_INPUTS) flow/finish.tcl
GDS_INPUTS := $(LAYOUT_DIR)/final.def flow/gds.py
FINAL_PICTURE_INPUTS := $(LAYOUT_DIR)/final.def flow/libraries.tcl flow/final_picture.tcl
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE_INPUTS := $(LAYOUT_DIR)/place.def flow/libraries.tcl flow/picture.tcl

# The outline is frozen at RTL freeze by setting the core's sites and rows here; left empty, the floorplan derives
# them from the present netlist at the specification's utilization and aspect ratio. Release 2.2's RTL freeze, with
# clock gates of up to 32 bits, gave 7,908.4 um2 of scan-swapped cells and clock gates and 7,617.6 um2 of macros, so
# 53% at 1.4:1 is a core of 202.608 x 144.720 um. The repaired RTL's 7,929.9 um2 fill it to 53.02%.
CORE_SITES := 3752
CORE_ROWS := 536
OUTLINE_FLAGS := --utilization 0.53 --aspect 1.4 $(if $(CORE_SITES),--core-sites $(CORE_SITES) --core-rows $(CORE_ROWS))
FLOORPLAN_SETTINGS := $(OUTLINE_FLAGS)
ROUTE_SETTINGS := $(ROUTE_SETUP_FLOOR)

.SECONDEXPANSION:
$(DIGESTS)/%.sha256: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $($(*)_INPUTS) > $@.new
	@echo 'settings $($(*)_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_ICG_LIBERTY): $(LAYOUT_ICG_DIR)/%: $(PLATFORM_DIR)/lib/NLDM/% flow/icg_liberty.py
	@mkdir -p $(@D)
	python3 flow/icg_liberty.py --input $< --output $@

synth: $(NETLIST)

$(NETLIST): $(DIGESTS)/SYNTH.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $@ 2>&1 | tee $(SYNTH_DIR)/synth.log

floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.odb: $(DIGESTS)/FLOORPLAN.sha256
	@mkdir -p $(LAYOUT_DIR)
	python3 flow/outline.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(OUTLINE_FLAGS) --output $(LAYOUT_DIR)/outline.txt --settings $(LAYOUT_DIR)/outline_core.txt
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

# Hand-off views of the routed block. HANDOFF_LAYOUT names another layout folder to take them from, which is only read.
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := func_ss func_ff shift_ss shift_ff
HANDOFF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/pascoite_ntb,.gds .lef .v _ss.spef _ff.spef _schedule.rst) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/pascoite_ntb_$(view).sdc $(HANDOFF_DIR)/pascoite_ntb_$(view).lib)
HANDOFF_STAMP := $(HANDOFF_DIR)/layout.txt
HANDOFF_ICG_LIBERTY := $(addprefix $(HANDOFF_DIR)/liberty/,$(notdir \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib)))
HANDOFF_TIMER_INPUTS := $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final_slow.spef \
  $(HANDOFF_LAYOUT)/final_fast.spef flow/libraries.tcl flow/handoff_corner.tcl $(HANDOFF_ICG_LIBERTY)
HANDOFF_SDC_INPUTS := $(HANDOFF_TIMER_INPUTS) constraints/func.sdc constraints/shift.sdc flow/handoff_sdc.tcl

handoff: $(HANDOFF_FILES)
	$(HANDOFF_ENV) python3 flow/check_handoff.py --handoff $(HANDOFF_DIR) --layout $(HANDOFF_LAYOUT) --sta '$(STA)' --jobs 4

# Names, sizes and times of the layout's files, rewritten only when they change, so that views taken from another
# layout folder are written again even where its files are older.
$(HANDOFF_STAMP): $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.gds FORCE
	@mkdir -p $(@D)
	@stat -L -c '%n %s %Y' $(addprefix $(HANDOFF_LAYOUT)/,final.odb final.def final.v final.gds final_slow.spef \
	  final_fast.spef final_arrivals.tsv) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the SRAMs have no drawn layout in the kit and stay abstract in the GDS
$(HANDOFF_DIR)/pascoite_ntb.gds: $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_STAMP)
$(HANDOFF_DIR)/pascoite_ntb.v: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_STAMP)
$(HANDOFF_DIR)/pascoite_ntb_ss.spef: $(HANDOFF_LAYOUT)/final_slow.spef $(HANDOFF_STAMP)
$(HANDOFF_DIR)/pascoite_ntb_ff.spef: $(HANDOFF_LAYOUT)/final_fast.spef $(HANDOFF_STAMP)
$(addprefix $(HANDOFF_DIR)/pascoite_ntb,.gds .v _ss.spef _ff.spef):
	@mkdir -p $(@D)
	cp $< $@

# Every hand-off session reads the sequential cells from copies whose ICG cells pass a rising edge with SE held.
$(HANDOFF_ICG_LIBERTY): $(HANDOFF_DIR)/liberty/%: $(PLATFORM_DIR)/lib/NLDM/% flow/icg_liberty.py
	@mkdir -p $(@D)
	python3 flow/icg_liberty.py --input $< --output $@

$(HANDOFF_DIR)/pascoite_ntb.lef: $(HANDOFF_STAMP) $(HANDOFF_LAYOUT)/final.odb flow/handoff_lef.tcl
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
  flow/handoff_liberty.tcl $(HANDOFF_ICG_LIBERTY)
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call HANDOFF_STAGE,handoff_liberty) 2>&1 | tee $(HANDOFF_DIR)/$*_liberty.log

# The skew schedule as built: the specification's offsets and reasons, with the arrivals measured at each corner in a
# session of its own.
$(HANDOFF_DIR)/work/schedule_%.tsv: $(HANDOFF_TIMER_INPUTS) constraints/func.sdc flow/schedule.tcl flow/handoff_schedule.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(STA) flow/handoff_schedule.tcl 2>&1 | tee $(HANDOFF_DIR)/$*_schedule.log

$(HANDOFF_DIR)/pascoite_ntb_schedule.rst: $(HANDOFF_DIR)/work/schedule_ss.tsv $(HANDOFF_DIR)/work/schedule_ff.tsv \
  doc/spec.rst flow/handoff_schedule.py
	python3 flow/handoff_schedule.py --spec doc/spec.rst --arrivals $(wordlist 1,2,$^) --output $@

# targets that sign-off does not measure: skew schedule, insertion and skew, hold-buffer area and Vt mix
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

# both crossing FIFOs' reset handshakes under single and paired resets, on the RTL and on a damaged copy that must fail
reset-pairs:
	$(RESET_PAIRS) --damaged

# directed cases at the ports (held flush read across a reset or drops, request formats, register reset values),
# on the RTL and on a damaged copy for each, which must fail its case
directed:
	$(DIRECTED) --damaged

# the window table's two surviving mutants, proved equal at the ports
window-mutants:
	python3 tests/cases/window_mutants/prove.py $(BUILD)/mutant_proofs

# the segmented counter against a plain 32-bit counter, and two damaged copies that must fail
counter-proof:
	python3 tests/cases/counter_segments/prove.py $(BUILD)/counter_proof

# the scoreboard's two-level free search and the half-ID replay mark, proved equal to the forms they replace
free-search-proof:
	python3 tests/cases/free_search/prove.py $(BUILD)/free_search

# ECO 1's side-buffer drain mutant: test=link_drop +seed=282 passes on the RTL and must fail on the damaged copy,
# whose side drains into the even pair at the open write's row. The bench aims half of its drops, so seed 2 no longer
# meets the case; of seeds 1 to 460 the damaged copy fails 282, 299, 322, 324, 421 and 447.
SIDE_DRAIN_RUN := +test=link_drop +seed=282
SIDE_DRAIN_DIR := $(BUILD)/side_drain_address
side-drain-address:
	rm -rf $(SIDE_DRAIN_DIR)/rtl && mkdir -p $(SIDE_DRAIN_DIR) && cp -r rtl $(SIDE_DRAIN_DIR)/
	patch -s -d $(SIDE_DRAIN_DIR) -p1 < tests/cases/side_drain_address/side_drain_address.patch
	RANDOM_START_RUNS='$(SIDE_DRAIN_RUN)' RANDOM_START_BUILD=$(SIDE_DRAIN_DIR)/rtl_run $(RANDOM_START) 1
	if RANDOM_START_RUNS='$(SIDE_DRAIN_RUN)' RANDOM_START_BUILD=$(SIDE_DRAIN_DIR)/damaged_run \
	  $(RANDOM_START) 1 $(SIDE_DRAIN_DIR)/rtl > $(SIDE_DRAIN_DIR)/damaged_run.txt; then \
	  echo "side drain case FAILED: the damaged copy passed $(SIDE_DRAIN_RUN)"; exit 1; fi
	grep -m 2 'BENCH FAIL .*lk_tx' $(SIDE_DRAIN_DIR)/damaged_run.txt
	@echo "side drain case passed: the damaged copy fails $(SIDE_DRAIN_RUN) at the link port"

# The SRAM clock gate checks bind into the wrappers. The sign-off's design check refuses a bench that reaches inside
# the design, binds included, so the checks join the bench in a copy of design.json here, for all twelve runs. Every bench run passes with them on the RTL, and a short run that passes on the
# RTL fails on each damaged wrapper with the check's own message, naming the damaged macro.
GATING_RUN := +test=traffic +seed=11 +scale=10
GATING_DIR := $(BUILD)/gating_faults
GATING_DESIGN := $(GATING_DIR)/design.json
GATING_FAULTS := window_gate_open store_macro_ungated reorder_gate_on_write fifo_read_gate_on_write
GATING_CHECK_window_gate_open := u_window.u_table.u_clock_check: .* without access
GATING_CHECK_store_macro_ungated := u_store.u_even_low.u_clock_check: .* without access
GATING_CHECK_reorder_gate_on_write := u_reorder.u_records.u_clock_check: access without an edge
GATING_CHECK_fifo_read_gate_on_write := u_sram.u_read_clock_check: .* without access
gating-faults:
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["bench"]["files"].append(sys.argv[2]); \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(GATING_DESIGN) tests/bench/ntb_gating_checks.sv
	DESIGN=$(GATING_DESIGN) RANDOM_START_BUILD=$(GATING_DIR)/rtl_bench $(RANDOM_START) 1
	DESIGN=$(GATING_DESIGN) RANDOM_START_RUNS='$(GATING_RUN)' RANDOM_START_BUILD=$(GATING_DIR)/rtl_run $(RANDOM_START) 1
	declare -A checks=($(foreach fault,$(GATING_FAULTS),[$(fault)]='$(GATING_CHECK_$(fault))')); \
	for fault in $(GATING_FAULTS); do \
	  mkdir -p $(GATING_DIR)/$$fault && cp -r rtl $(GATING_DIR)/$$fault/ && \
	  patch -s -d $(GATING_DIR)/$$fault -p1 < tests/cases/gating_checks/$$fault.patch || exit 1; \
	  if DESIGN=$(GATING_DESIGN) RANDOM_START_RUNS='$(GATING_RUN)' RANDOM_START_BUILD=$(GATING_DIR)/$$fault/run \
	    $(RANDOM_START) 1 $(GATING_DIR)/$$fault/rtl > $(GATING_DIR)/$$fault/run.txt 2>&1; then \
	    echo "gating case $$fault FAILED: the damaged copy passed $(GATING_RUN)"; exit 1; fi; \
	  grep -m 1 "ERROR: .*SRAM clock gate .*$${checks[$$fault]}" $(GATING_DIR)/$$fault/run.txt || \
	    { echo "gating case $$fault FAILED: no clock gate check fired"; tail -n 5 $(GATING_DIR)/$$fault/run.txt; exit 1; }; \
	done
	@echo "gating cases passed: $(GATING_FAULTS) each fail $(GATING_RUN) on the clock gate check"

# the same damaged copy against the RTL at the store's ports and macro pins, where it must come out different
side-drain-proof:
	python3 tests/cases/side_drain_address/prove.py $(SIDE_DRAIN_DIR)/proof

# test=link_drop over a list of seeds in the simulator, from random start values 1, in LINK_DROP_JOBS groups side by
# side; every seed's result goes to results.tsv, and a seed without a result fails the target
LINK_DROP_SEEDS ?= 114 $(shell seq 1000 1399)
LINK_DROP_JOBS ?= 4
LINK_DROP_DIR := $(BUILD)/link_drop_seeds
link-drop-seeds:
	rm -rf $(LINK_DROP_DIR) && mkdir -p $(LINK_DROP_DIR)
	seeds=($(LINK_DROP_SEEDS)); pids=(); status=0; \
	for ((group = 0; group < $(LINK_DROP_JOBS) && group < $${#seeds[@]}; group++)); do \
	  runs=$$(for ((i = group; i < $${#seeds[@]}; i += $(LINK_DROP_JOBS))); do printf '+test=link_drop +seed=%s;' $${seeds[i]}; done); \
	  RANDOM_START_RUNS="$${runs%;}" RANDOM_START_BUILD=$(LINK_DROP_DIR)/group$$group $(RANDOM_START) 1 \
	    > $(LINK_DROP_DIR)/group$$group.txt 2>&1 & pids+=($$!); \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	{ printf 'seed\tresult\tfirst failure\n'; cat $(LINK_DROP_DIR)/group*/results.tsv | grep -v '^start' | \
	  sed 's/^[0-9]*\t+test=link_drop +seed=//' | sort -n; } > $(LINK_DROP_DIR)/results.tsv; \
	done_count=$$(($$(wc -l < $(LINK_DROP_DIR)/results.tsv) - 1)); \
	failed=$$(grep -c '	FAIL' $(LINK_DROP_DIR)/results.tsv || true); \
	grep '	FAIL' $(LINK_DROP_DIR)/results.tsv || true; \
	echo "test=link_drop: $$done_count of $${#seeds[@]} seeds run, $$failed failed, results in $(LINK_DROP_DIR)/results.tsv"; \
	[ $$done_count -eq $${#seeds[@]} ] && [ $$failed -eq 0 ] && [ $$status -eq 0 ]

# the project's own checks beside the sign-off command
own-checks: check-clocks check-cells check-spares spare-faults scan-shift four-state random-start reset-pairs directed window-mutants \
  counter-proof free-search-proof side-drain-address gating-faults idle-power

# Idle power of the routed block, with the fixed SRAM figures of the sign-off limits: the block enabled, the link up
# with the partner idle, and every descriptor reported, over the 2 us after the last report. Power is taken at the
# typical corner, as sign-off takes it. The kit has one set of extraction rules, so final_slow.spef holds the same
# parasitics as the nominal extraction. IDLE_LAYOUT names another layout folder, which is only read.
IDLE_LAYOUT ?= $(LAYOUT_DIR)
IDLE_DIR ?= $(BUILD)/idle_power
IDLE_LIMIT_MW := 45
IDLE_STAMP := $(IDLE_DIR)/layout.txt
IDLE_POWER = python3 flow/idle_power.py --design design.json --config $(CONFIG) --limits signoff/pascoite_ntb_lp.limits.toml \
  --sdc $(SDC) --platform $(PLATFORM_DIR) --sta '$(STA)' --max-mw $(IDLE_LIMIT_MW)

# name, size and time of the netlist, rewritten only when they change, so that another layout folder is simulated again
$(IDLE_STAMP): $(IDLE_LAYOUT)/final.v FORCE
	@mkdir -p $(@D)
	@stat -L -c '%n %s %Y' $(IDLE_LAYOUT)/final.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IDLE_DIR)/idle.vcd: $(IDLE_STAMP) tests/cases/idle_power/idle_power_tb.sv $(wildcard sim/models/*.v) design.json \
  tools/sim_idle.sh
	$(SIM_IDLE) $(IDLE_LAYOUT)/final.v $@ | tee $(IDLE_DIR)/simulation.txt

idle-power: $(IDLE_DIR)/idle.vcd
	$(IDLE_POWER) --netlist $(IDLE_LAYOUT)/final.v --spef $(IDLE_LAYOUT)/final_slow.spef --vcd $< \
	  --window $(IDLE_DIR)/simulation.txt --work $(IDLE_DIR)/power

# the idle power check on damaged inputs, each of which must fail it
idle-power-faults: $(IDLE_DIR)/idle.vcd
	python3 tests/cases/idle_power/faults.py --layout $(IDLE_LAYOUT) --vcd $< --window $(IDLE_DIR)/simulation.txt \
	  --work $(IDLE_DIR)/faults --check $(IDLE_POWER)

# sign-off's power figure by group, unit and kind of cell, from the output folder of a sign-off run and the limits
# file whose fixed SRAM figures that run added
POWER_DIR ?= $(BUILD)/signoff/pascoite_ntb_lp
POWER_LIMITS ?= signoff/pascoite_ntb_lp.limits.toml
power-breakdown:
	python3 flow/power_breakdown.py --power $(POWER_DIR) --limits $(POWER_LIMITS)

# drop map of the placed grid, the specification's SRAM powers and the cells' share by area, before routing
IR_CELL_MW ?= 21
ir-map: place
	$(LAYOUT_ENV) IR_DB=$(LAYOUT_DIR)/place.odb IR_CELL_MW=$(IR_CELL_MW) $(call LAYOUT_STAGE,ir_map) 2>&1 | tee $(LAYOUT_DIR)/ir_map.log
	python3 flow/ir_table.py --voltages VDD=$(LAYOUT_DIR)/ir_VDD.csv --voltages VSS=$(LAYOUT_DIR)/ir_VSS.csv \
	  | tee $(LAYOUT_DIR)/ir_map.txt

# setup and hold into and out of each scheduled pin and group at zero offset, from which the schedule is set, on the
# placed database and on the routed one
schedule-paths: place
	$(LAYOUT_ENV) $(call LAYOUT_STAGE,schedule_paths) 2>&1 | tee $(LAYOUT_DIR)/schedule_paths.log

schedule-paths-final: finish
	$(LAYOUT_ENV) SCHEDULE_DB=final $(call LAYOUT_STAGE,schedule_paths) 2>&1 | tee $(LAYOUT_DIR)/schedule_paths_final.log

picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(DIGESTS)/PICTURE.sha256
	$(LAYOUT_ENV) $(PICTURE) flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log
	convert $(LAYOUT_DIR)/place.png -resize 640x -colors 32 $(LAYOUT_DIR)/place_small.png

# the Specification's table of spare groups, from the placement's list
spare-table: place
	python3 flow/spare_table.py $(LAYOUT_DIR)/spares.txt --output doc/spare_groups.rst

# the placed layout with the spare groups highlighted
SPARE_PICTURE_INPUTS := $(LAYOUT_DIR)/place.def flow/libraries.tcl flow/spare_picture.tcl
spare-picture: $(LAYOUT_DIR)/spares.png

$(LAYOUT_DIR)/spares.png: $(DIGESTS)/SPARE_PICTURE.sha256
	$(LAYOUT_ENV) $(PICTURE) flow/spare_picture.tcl 2>&1 | tee $(LAYOUT_DIR)/spare_picture.log
	convert $(LAYOUT_DIR)/spares.png -resize 640x -colors 32 $(LAYOUT_DIR)/spares_small.png

layout: gds picture spare-picture final-picture

# every bound on a crossing or asynchronous input into or out of core_clk, in both modes, against the faster period
bounds: place
	$(LAYOUT_ENV) TIMING_DB=$(LAYOUT_DIR)/place.odb BOUNDS_REPORT=$(LAYOUT_DIR)/crossing_bounds.txt \
	  $(LAYOUT_REPORT) flow/crossing_bounds.tcl 2>&1 | tee $(LAYOUT_DIR)/crossing_bounds.log

# core_clk setup endpoints under ENDPOINT_MARGIN ps at SS, grouped by register group; ENDPOINT_DB and ENDPOINT_SPEF
# name another database, a routed one with its parasitics, and ENDPOINT_TREE=1 times a database with its tree on
# placement parasitics, where the clock gates' enable checks show
ENDPOINT_DB ?= $(LAYOUT_DIR)/place.odb
ENDPOINT_MARGIN ?= 110
ENDPOINT_DIR := $(BUILD)/endpoints
endpoints:
	@mkdir -p $(ENDPOINT_DIR)
	$(LAYOUT_ENV) LAYOUT_DIR=$(ENDPOINT_DIR) TIMING_DB=$(ENDPOINT_DB) $(if $(ENDPOINT_SPEF),TIMING_SPEF=$(ENDPOINT_SPEF)) \
	  $(if $(ENDPOINT_TREE),TIMING_TREE=1) TIMING_MARGIN=$(ENDPOINT_MARGIN) TIMING_TABLE=$(ENDPOINT_DIR)/endpoints.tsv \
	  $(LAYOUT_REPORT) flow/endpoint_table.tcl \
	  2>&1 | tee $(ENDPOINT_DIR)/endpoints.log
	python3 flow/endpoint_groups.py $(ENDPOINT_DIR)/endpoints.tsv --below $(ENDPOINT_MARGIN) | tee $(ENDPOINT_DIR)/groups.txt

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

CHECK_LAYOUT = python3 flow/check_layout.py --def $(LAYOUT_DIR)/place.def --floorplan-def $(LAYOUT_DIR)/floorplan.def \
  --scan-report $(LAYOUT_DIR)/scan_unswapped.txt --outline $(LAYOUT_DIR)/outline_core.txt --flow flow \
  --spares $(LAYOUT_DIR)/spares.txt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

check: place
	$(CHECK_LAYOUT)

# The scan insertion step with one inferred clock gate left on its tie cell, which must fail on that gate.
SCAN_GATE_FAULT_DIR := $(BUILD)/scan_gate_fault
scan-gate-fault: $(LAYOUT_DIR)/floorplan.odb
	rm -rf $(SCAN_GATE_FAULT_DIR) && mkdir -p $(SCAN_GATE_FAULT_DIR)
	cp $(LAYOUT_DIR)/outline.txt $(LAYOUT_DIR)/outline_core.txt $(SCAN_GATE_FAULT_DIR)/
	gate=$$(grep -m 1 -o 'ICGx1_ASAP7_75t_L clockgate[$$]_[0-9]*' $(NETLIST) | cut -d ' ' -f 2); \
	[ -n "$$gate" ] || { echo "scan gate fault FAILED: no inferred gate in $(NETLIST)"; exit 1; }; \
	if $(LAYOUT_ENV) LAYOUT_DIR=$(SCAN_GATE_FAULT_DIR) SCAN_GATE_LEAVE="$$gate" $(call LAYOUT_STAGE,floorplan) \
	  > $(SCAN_GATE_FAULT_DIR)/floorplan.log 2>&1; then \
	  echo "scan gate fault FAILED: the scan insertion passed with $$gate left tied"; exit 1; fi; \
	grep -m 1 "clock gates with SE off scan_en: 1, such as $$gate" $(SCAN_GATE_FAULT_DIR)/floorplan.log || \
	  { echo "scan gate fault FAILED: the stage did not fail on $$gate"; tail -n 5 $(SCAN_GATE_FAULT_DIR)/floorplan.log; exit 1; }; \
	echo "scan gate fault passed: with $$gate left on its tie cell the scan insertion fails"

# gated and ungated registers of the synthesis run by unit, and the exception list held ungated; the damaged
# record, with a dd_ output behind a gate, must fail
gating-report: $(NETLIST)
	python3 flow/gating_report.py $(SYNTH_DIR)/synth_registers.tsv | tee $(SYNTH_DIR)/gating_report.txt
	if python3 flow/gating_report.py tests/cases/gating_report/gated_port.tsv > $(SYNTH_DIR)/gating_fault.txt; then \
	  echo "gating report FAILED: the damaged record passed"; exit 1; fi
	grep '^FAIL' $(SYNTH_DIR)/gating_fault.txt

# the spare exemptions of the layout check, the scan shift's count, the placement report and the stage count, each
# failing on a damaged copy of the placed layout
spare-faults: place
	@mkdir -p $(BUILD)/spare_faults
	python3 tests/cases/spare_faults/faults.py --layout $(LAYOUT_DIR) --work $(BUILD)/spare_faults \
	  --check-layout $(CHECK_LAYOUT)
	for fault in tied_register floating_spare_clock removed_spare; do \
	  mkdir -p $(BUILD)/spare_faults/$$fault && cp $(LAYOUT_DIR)/spares.txt $(BUILD)/spare_faults/$$fault/ && \
	  $(LAYOUT_ENV) LAYOUT_DIR=$(BUILD)/spare_faults/$$fault PLACED_DB=$(LAYOUT_DIR)/place.odb SPARE_FAULT=$$fault \
	    $(SPARE_FAULT_RUN) > $(BUILD)/spare_faults/$$fault.log 2>&1 || { tail -n 5 $(BUILD)/spare_faults/$$fault.log; exit 1; }; \
	  grep '^damage:\|^the check fails' $(BUILD)/spare_faults/$$fault.log; \
	done

# the placed layout's checks again, with the spares of the tree stage and of the routed layout
check-spares: finish
	$(CHECK_LAYOUT) --stage-def cts=$(LAYOUT_DIR)/cts.def --stage-def final=$(LAYOUT_DIR)/final.def

ci:
	.ci/run

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, as the run of record does
SIGNOFF_FLAGS ?=

signoff:
	status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

signoff-run: layout
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pascoite_ntb_lp

# The drc check judges a sample of the die's windows. At release it runs again with further seeds, each drawing other
# windows, and the table gives the windows covered and the markers found by each run.
DRC_SEEDS ?= 1 2 3 4
drc-seed-%: layout
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --only drc --seed $* --out $(BUILD)/signoff/drc_seed_$*

drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))
	$(PYTHON_EXE) flow/drc_windows.py main=$(BUILD)/signoff/pascoite_ntb_lp \
	  $(foreach seed,$(DRC_SEEDS),seed_$(seed)=$(BUILD)/signoff/drc_seed_$(seed)) | tee $(BUILD)/signoff/drc_windows.txt

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(DIGESTS)

FORCE:

.PHONY: synth floorplan place schedule-paths schedule-paths-final ir-map cts route finish gds final-picture handoff\
  check-clocks check-cells check-spares spare-faults scan-shift bounds endpoints four-state random-start reset-pairs directed \
  window-mutants counter-proof free-search-proof side-drain-address side-drain-proof gating-faults link-drop-seeds own-checks \
  idle-power idle-power-faults power-breakdown \
  signoff-run drc-seeds scan-gate-fault gating-report picture spare-picture spare-table layout equiv model test bench early check ci signoff clean FORCE
