# the kit's timing is in ps and fF, and the SRAM views in ns and pF
set_cmd_units -time ps -capacitance fF

# clocks
set core_period 833
set link_period 1000
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks link_clk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Scan shift and the reset bypass are off in functional operation, and the chains' inputs are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in*]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry a wider derate at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: cache write and descriptor done, west
set west_inputs [get_ports {cw_valid cw_data* cw_be* cw_addr* cw_id* cw_eod}]
set west_outputs [get_ports {cw_ready dd_*}]
set west_budget [expr {0.65 * $core_period}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# link_clk: link transmit and receive, east
set east_inputs [get_ports {lk_tx_ready lk_rx_valid lk_rx_sop lk_rx_eop lk_rx_hdr* lk_rx_data*}]
set east_outputs [get_ports {lk_tx_valid lk_tx_sop lk_tx_eop lk_tx_hdr* lk_tx_data* lk_tx_dwen* lk_rx_ready}]
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -max 400 $east_inputs
set_input_delay {*}$link_outside -min 0 $east_inputs
set_output_delay {*}$link_outside -max 450 $east_outputs
set_output_delay {*}$link_outside -min 0 $east_outputs

# apb_clk: registers, south
set south_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set south_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 $south_inputs
set_input_delay {*}$apb_outside -min 0 $south_inputs
set_output_delay {*}$apb_outside -max 5000 $south_outputs
set_output_delay {*}$apb_outside -min 0 $south_outputs

# core and link crossings
# Every crossing into or out of core_clk is bounded by the faster of its two clocks' periods, so that the bits of a Gray pointer or a handshake never arrive more than one write apart.
set crossing_bound [expr {min($core_period, $link_period)}]
# Outbound FIFO pointers and header words, the epoch and the clear handshake enter the link domain through two-stage synchronizers or are qualified by one.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk] $crossing_bound
# The synchronizers settle any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Completion FIFO pointers and words, the outbound read pointers and the link-side reset state enter the core domain the same way.
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk] $crossing_bound
# The synchronizers settle any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# apb and core crossings
set register_bound [expr {min($core_period, $apb_period)}]
# The register request and its held address and write data enter the core domain behind a two-stage synchronizer on the request.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $register_bound
# The synchronizer settles any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge, the held read data and the interrupt level enter the APB domain behind two-stage synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $register_bound
# The synchronizers settle any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# asynchronous inputs
# Each reset pin only clears its domain's two-stage synchronizer, so it is bounded to that domain's period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# The reset synchronizer settles removal, so only the bound above is timed.
set_false_path -hold -from [get_ports core_rst_n]
# The link reset pin only clears the link domain's synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] $link_period
# The reset synchronizer settles removal, so only the bound above is timed.
set_false_path -hold -from [get_ports link_rst_n]
# The APB reset pin only clears the APB domain's synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# The reset synchronizer settles removal, so only the bound above is timed.
set_false_path -hold -from [get_ports apb_rst_n]
# lk_up is a level from the PCIe controller with no clock of its own and enters through a two-stage synchronizer.
# Its input delay on link_clk only gives the bound below a start point, and the bound is that of a crossing.
set_input_delay -clock link_clk -max 400 [get_ports lk_up]
set_input_delay -clock link_clk -min 0 [get_ports lk_up]
set_max_delay -ignore_clock_latency -from [get_ports lk_up] $crossing_bound
# The synchronizer settles any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_ports lk_up]
