# skew schedule: group as the specification names it, clock, instances, clock pin, offset from the leaf mean at SS
# and at FF (ps)
set skew_schedule {
  {{window table clock} core_clk {^u_window\.u_table\.u_macro$} clk -30 -20}
  {{replay store clocks} core_clk {^u_store\.u_\w+\.u_macro$} clk -60 -40}
  {{reorder buffer clock} core_clk {^u_reorder\.u_records\.u_macro$} clk 0 0}
  {{retire head, done vector, retire flag} core_clk {^u_reorder\.(head_q|head_next_q|head_done_q|done_q|retire_q)(\\?\[|\$|$)} CLK 0 0}
  {{outbound FIFO write clocks} core_clk {^u_outbound\.g_lane\\?\[\d\\?\]\.u_sram\.u_macro$} wclk 0 0}
  {{outbound FIFO read clocks} link_clk {^u_outbound\.g_lane\\?\[\d\\?\]\.u_sram\.u_macro$} rclk 0 0}
}

# registers on port paths stay near the mean, where the port budgets count from
set port_groups {
  {{west port registers} core_clk
    {cw_valid cw_data* cw_be* cw_addr* cw_id* cw_eod}
    {cw_ready dd_*}}
  {{east port registers} link_clk
    {lk_tx_ready lk_rx_valid lk_rx_sop lk_rx_eop lk_rx_hdr* lk_rx_data*}
    {lk_tx_valid lk_tx_sop lk_tx_eop lk_tx_hdr* lk_tx_data* lk_tx_dwen* lk_rx_ready}}
}
