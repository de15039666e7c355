# synthesis, writing the netlist named as its argument
SYNTHESIS = TMPDIR=/tmp gatesyn tools/synth.tcl

# Place and route with pinned threads. --no-guess ends a stage at a constraint that matches nothing or a
# setting left to a default, and each stage names the checks that end its run, since a layout without a
# clock tree can meet neither hold nor the clock limits.
LAYOUT_CHECKS_floorplan = power_grid
LAYOUT_CHECKS_place = placement power_grid clocked timed
LAYOUT_CHECKS_cts = placement power_grid clocked
LAYOUT_CHECKS_route = placement power_grid clocked routed
LAYOUT_CHECKS_finish = placement power_grid clocked routed route_violations
LAYOUT_CHECKS_ir_map = power_grid
LAYOUT_CHECKS_schedule_paths =

# From the clock tree on, both modes are timed at both corners. The fast views of four RVT XOR and XNOR cells have
# an arc group that the slow ones lack (STA-1122), and the SDC's commands name no scene, which in a mode of two
# takes the first (STA-1556) and is right for constraints, which belong to the mode. Once the port delays carry a
# reference pin, the unread link inputs count as unconstrained endpoints, so these stages list endpoints in a
# report of their own in place of the check 'timed'. The technology LEF's density rules on M5 and the pad layer
# have no step that the router could keep (DRT-9890); density is left to the GDS and its deck.
LAYOUT_ALLOW_cts = STA-1122 STA-1556 STA-9764
LAYOUT_ALLOW_route = $(LAYOUT_ALLOW_cts) DRT-9890
LAYOUT_ALLOW_finish = $(LAYOUT_ALLOW_route)
LAYOUT_ALLOW_schedule_paths = STA-1122 STA-1556
LAYOUT_STAGE = laypnr -threads 8 --no-guess -exit \
  <(printf 'check_run -allow {%s} {%s}\nsource %s\n' '$(LAYOUT_ALLOW_$(1))' '$(LAYOUT_CHECKS_$(1))' flow/$(1).tcl)

# reports on a saved database, which change no cell or wire
LAYOUT_REPORT = laypnr -threads 4 -exit

# Hand-off views, one session for each view and corner on the layout that the stages wrote. No check ends these
# runs, since they change no cell or wire, and --no-guess stops at a net without parasitics or a constraint that
# matches nothing. A timing model has no place for the exceptions between two clocks (LPN-0006), which bound the
# crossings inside the block, so the chip's constraints must carry them for any port path that crosses. The same
# message comes for the shift models' -to exceptions on the functional outputs, whose arcs the script takes out.
HANDOFF_ALLOW = LPN-0006
HANDOFF_STAGE = laypnr -threads 4 --no-guess -exit \
  <(printf 'check_run -allow {%s} {}\nsource %s\n' '$(HANDOFF_ALLOW)' flow/$(1).tcl)

# simulation and equivalence
SIMULATION = poppy
EQUIVALENCE = tools/equiv.sh
FOUR_STATE = tools/sim_four_state.sh
RANDOM_START = tools/sim_random_start.sh
RESET_PAIRS = tools/sim_reset_pairs.sh
DIRECTED = tools/sim_directed.sh
SCAN_SHIFT = tools/scan_shift.sh
SIM_IDLE = tools/sim_idle.sh

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-present

# the placement report's and the stage count's spare exemptions, each on a damaged copy of the placed database
SPARE_FAULT_RUN = laypnr -threads 4 -exit tests/cases/spare_faults/report_faults.tcl
