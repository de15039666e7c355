# synthesis, writing the netlist named as its argument
SYNTHESIS = TMPDIR=/tmp gatesyn tools/synth.tcl

# Place and route with pinned threads. --no-guess ends a stage at a constraint that matches nothing or a
# setting left to a default, and each stage names the checks that end its run, since a layout without a
# clock tree can meet neither hold nor the clock limits.
LAYOUT_CHECKS_floorplan = power_grid
LAYOUT_CHECKS_place = placement power_grid clocked timed
LAYOUT_STAGE = laypnr -threads 8 --no-guess -exit <(printf 'check_run {%s}\nsource %s\n' '$(LAYOUT_CHECKS_$(1))' flow/$(1).tcl)

# simulation and equivalence
SIMULATION = poppy
EQUIVALENCE = tools/equiv.sh

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-present
