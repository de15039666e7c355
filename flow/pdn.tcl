add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the drop analysis. These are the kit's extraction rules' figures
# for a minimum-width wire (0.04 um) on each layer, in kohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# core: rails, sparse M5 to M7 that leave room for signals, and an M8 and M9 mesh at 10.8 um
# M8 and M9 carry no signals, so their mesh is dense at no routing cost. The M9 straps are the block's supply pins
# and lie over every region, so current enters above each macro and row and falls straight down the via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants wider via spacing above M6 than the grid generator gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: wide M5 straps every 2.16 um over their M4 supply pins
# An outbound FIFO macro draws about 7 mW on 8.36 um of width, so each of its M4 pins needs four straps of each net
# that carry the current up to the core grid's M6 without a long run on thin metal.
# The rows stop at the placement halo, so the last row's outer rail lies on the halo's edge. The core grid stops one
# row inside the halo, so that its M5 straps reach that rail. At the placement halo they stopped one rail short, and
# the rail under the store ran 38 um on M1 and M2 alone and dropped 22 mV.
set grid_halo_y [expr {$macro_halo_y - 0.27}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $grid_halo_y $macro_halo_x $grid_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
