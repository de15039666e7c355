# the kit's timing is in ps and fF, and the SRAM views in ns and pF
set_cmd_units -time ps -capacitance fF

# clocks
# The tester shifts every chain at 100 MHz on all three clock pins.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name link_clk -period $shift_period [get_ports link_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Every register takes its scan input, the clock gates are open and each reset comes straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# the functional budgets of 65% of the core period stay in place while shifting
set core_period 833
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

# scan chains, south
# Each chain stays inside one clock domain, so its ports are timed against the clock that reaches its registers.
# The tester gives a scan port a fifth of the shift period on either side.
# A chain's end register may sit behind a clock gate whose view, with SE held at 1, passes no rising edge in the
# timer, so the search climbs the clock tree through each gate's or buffer's clock input to the first pin that
# carries a clock.
proc chain_clock {cells} {
    foreach cell $cells {
        set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        for {set level 0} {$level < 32 && [llength $pins] > 0} {incr level} {
            set pin [lindex $pins 0]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] > 0} {
                return [get_name [lindex $clocks 0]]
            }
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] == 0} {
                break
            }
            set driver_cell [get_cells -of_objects $driver]
            set pins [get_pins -of_objects $driver_cell -filter "direction == input && name == CLK"]
            if {[llength $pins] == 0} {
                set pins [get_pins -of_objects $driver_cell -filter "direction == input"]
            }
            if {[llength $pins] != 1} {
                break
            }
        }
    }
    return ""
}

foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -endpoints_only -only_cells -flat]]
    if {$clock ne ""} {
        set scan_outside [at_mean_arrival $clock]
        set_input_delay {*}$scan_outside -max 2000 $port
        set_input_delay {*}$scan_outside -min 0 $port
    }
}

foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -startpoints_only -only_cells -flat]]
    if {$clock ne ""} {
        set scan_outside [at_mean_arrival $clock]
        set_output_delay {*}$scan_outside -max 2000 $port
        set_output_delay {*}$scan_outside -min 0 $port
    }
}

# core and link crossings
# The functional crossings stay in place while shifting and keep the bounds of functional mode, the faster functional period of the two clocks.
set link_period 1000
set apb_period 10000
set crossing_bound [expr {min($core_period, $link_period)}]
set register_bound [expr {min($core_period, $apb_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk] $crossing_bound
# The synchronizers settle any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# The link-to-core crossings keep their functional bound too.
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk] $crossing_bound
# The synchronizers settle any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# apb and core crossings
# The register handshake keeps its functional bound while shifting.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $register_bound
# The synchronizer settles any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge, read data and interrupt crossings keep their functional bound too.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $register_bound
# The synchronizers settle any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# asynchronous inputs
# The tester holds every reset inactive while shifting, and the bypass carries each pin to every register of its domain, so half the shift period bounds that tree.
# The core reset keeps the functional bound of an asynchronous input into core_clk, which is the tighter one.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {min($core_period, $shift_period / 2)}]
set_max_delay -ignore_clock_latency -from [get_ports {link_rst_n apb_rst_n}] [expr {$shift_period / 2}]
# A held reset has no hold check.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n apb_rst_n}]
# lk_up is a level from the PCIe controller with no clock of its own and enters through a two-stage synchronizer.
# Its input delay on link_clk only gives the bound below a start point.
set_input_delay -clock link_clk -max 400 [get_ports lk_up]
set_input_delay -clock link_clk -min 0 [get_ports lk_up]
set_max_delay -ignore_clock_latency -from [get_ports lk_up] $crossing_bound
# The synchronizer settles any hold miss, so only the bound above is timed.
set_false_path -hold -from [get_ports lk_up]
