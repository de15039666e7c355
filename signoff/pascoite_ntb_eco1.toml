include = ["signoff/pascoite_ntb_eco1.limits.toml", "signoff/pascoite_ntb.common.toml"]
design = "$build/eco1/design.json"
patience = 3

# build folder of the flow, another one with -D build=FOLDER
[vars]
build = "build"

# the patched copy's synthesis, and release 1.0's routed database after the change
[files]
synth = "$build/eco1/synth/pascoite_ntb.v"
def = "$build/eco1/layout/final.def"
gds = "$build/eco1/layout/final.gds"

[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.ctrl_no_snoop*", "u_regs.ctrl_traffic_class*", "u_regs.tc_in_use*"]
reason = "the seven registers that the change adds hang on the nearest leaf of the core_clk tree, which keeps its buffers"

# The change's own targets, set before its first run. The patch's cones from synthesis are 137 gates and 7
# registers; repair may add buffers on the new paths, so 250 leaves room for about a hundred.
[[goal]]
figure = "cells_added"
max = 250

# every start cell stays where it is and none is removed: dead logic is left unloaded, as spare gates
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the new nets (about 150), the old nets that the cones read or that lose a load (about 150), the clock leaves,
# scan chains and scan enables of the new registers, with room for repair
[[goal]]
figure = "nets_rerouted"
max = 500

# Mutants are drawn from the modules that the change touches. The others are as in release 1.0, whose configuration
# draws its mutants over every module.
[[mutants.keep]]
module = "ntb_sync_bit"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_reset_sync"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_sram_store"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_ingress"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_window"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_scoreboard"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_epoch"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_reorder"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_outbound"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_cpl_fifo"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_link_tx"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_link_rx"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "ntb_apb"
reason = "unchanged from release 1.0"
