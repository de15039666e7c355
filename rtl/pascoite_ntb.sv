module pascoite_ntb
  import ntb_pkg::*;
(
  // clocks and resets
  input  logic core_clk,
  input  logic link_clk,
  input  logic apb_clk,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic apb_rst_n,

  // cache write port
  input  logic cw_valid,
  output logic cw_ready,
  input  logic [255:0] cw_data,
  input  logic [31:0] cw_be,
  input  logic [ADDR_BITS-1:0] cw_addr,
  input  logic [DESC_ID_BITS-1:0] cw_id,
  input  logic cw_eod,

  // descriptor done port
  output logic dd_valid,
  output logic [DESC_ID_BITS-1:0] dd_id,
  output logic [3:0] dd_status,
  output logic [59:0] dd_info,

  // link transmit port
  output logic lk_tx_valid,
  input  logic lk_tx_ready,
  output logic lk_tx_sop,
  output logic lk_tx_eop,
  output logic [127:0] lk_tx_hdr,
  output logic [255:0] lk_tx_data,
  output logic [7:0] lk_tx_dwen,

  // link receive port
  input  logic lk_rx_valid,
  output logic lk_rx_ready,
  input  logic lk_rx_sop,
  input  logic lk_rx_eop,
  input  logic [127:0] lk_rx_hdr,
  input  logic [255:0] lk_rx_data,
  input  logic lk_up,

  // register port
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  // scan, chains are stitched in the layout flow
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_n;
  logic link_reset_n;
  logic apb_reset_n;
  logic core_reset_next;
  logic link_reset_next;
  logic apb_reset_next;
  logic core_reset_seen;
  logic link_reset_seen;

  // west port to window
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic [31:0] in_be;
  logic [ADDR_BITS-1:0] in_addr;
  logic [6:0] in_index;
  logic [DESC_ID_BITS-1:0] in_id;
  logic in_eod;
  logic in_second;

  // window to splitter
  logic tr_valid;
  logic tr_ready;
  logic [255:0] tr_data;
  logic [31:0] tr_be;
  logic [ADDR_BITS-1:0] tr_local_addr;
  logic [ADDR_BITS-1:0] tr_addr;
  logic [DESC_ID_BITS-1:0] tr_id;
  logic tr_eod;
  logic tr_second;
  logic tr_miss;
  logic tr_limit;

  // splitter to store and flush
  logic entry_valid;
  logic entry_ready;
  entry_kind_t entry_kind;
  logic [255:0] entry_data;
  logic [7:0] entry_dwen;
  logic entry_first;
  logic [127:0] entry_hdr;
  logic [3:0] entry_beats;
  logic entry_desc_end;
  logic [DESC_ID_BITS-1:0] entry_desc_id;

  // reorder records
  logic rec_valid;
  logic [DESC_ID_BITS-1:0] rec_id;
  logic [63:0] rec_data;

  // flush reads
  logic flush_valid;
  logic flush_ready;
  logic [127:0] flush_hdr;
  logic [DESC_ID_BITS:0] flush_seq;
  logic [DESC_ID_BITS:0] stream_desc_seq;

  // tag allocation and proof
  logic alloc_ready;
  logic [TAG_INDEX_BITS-1:0] alloc_index;
  logic alloc_valid;
  logic [STORE_POS_BITS-1:0] alloc_pos;
  logic [DESC_ID_BITS:0] alloc_seq;
  logic prove_valid;
  logic [STORE_POS_BITS-1:0] prove_pos;
  logic flush_outstanding;
  logic [STORE_POS_BITS-1:0] store_head;
  logic [STORE_POS_BITS-1:0] store_tail;
  logic prove_desc_valid;
  logic [DESC_ID_BITS-1:0] prove_desc;
  logic prove_cpl_error;
  logic replay_mark_valid;
  logic [DESC_ID_BITS-1:0] replay_mark_first;
  logic [DESC_ID_BITS-1:0] replay_mark_last;

  // link state and epoch
  logic [EPOCH_BITS-1:0] epoch;
  logic link_drop;
  logic replay_start;
  logic replay_busy;
  logic ingress_hold;
  logic quiet;
  logic link_up_core;
  logic age_tick;
  logic timeout_drop;
  logic fifo_clear_req;
  logic fifo_clear_ack;
  logic link_side_ready;

  // outbound write side
  logic dw_valid;
  logic [255:0] dw_data;
  logic [7:0] dw_dwen;
  logic [EPOCH_BITS-1:0] dw_epoch;
  logic dw_room;
  logic dw_replay_room;
  logic hw_valid;
  logic [127:0] hw_hdr;
  logic [3:0] hw_beats;
  logic [EPOCH_BITS-1:0] hw_epoch;
  logic hw_room;
  logic hw_replay_room;
  logic link_busy;

  // outbound read side
  logic tx_run;
  logic tx_idle;
  logic [EPOCH_BITS-1:0] tx_epoch;
  logic hr_valid;
  logic [127:0] hr_hdr;
  logic [3:0] hr_beats;
  logic [EPOCH_BITS-1:0] hr_epoch;
  logic hr_pop;
  logic dr_valid;
  logic [255:0] dr_data;
  logic [7:0] dr_dwen;
  logic [EPOCH_BITS-1:0] dr_epoch;
  logic [6:0] dr_count;
  logic dr_pop;

  // completions
  logic cpl_write_valid;
  logic cpl_write_is_cpl;
  logic [15:0] cpl_write_requester;
  logic [TAG_BITS-1:0] cpl_write_tag;
  logic [2:0] cpl_write_status;
  logic [31:0] cpl_write_dw0;
  logic cpl_write_run;
  logic [3:0] cpl_write_free;
  logic cq_valid;
  logic cq_ready;
  logic cq_is_cpl;
  logic [15:0] cq_req_id;
  logic [TAG_BITS-1:0] cq_tag;
  logic [2:0] cq_status;
  logic [31:0] cq_dw0;

  // register access
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic reg_alive;
  logic reg_irq;
  logic tbl_req;
  logic tbl_write;
  logic [6:0] tbl_index;
  logic [63:0] tbl_wdata;
  logic tbl_done;
  logic [63:0] tbl_rdata;

  // configuration and status
  logic cfg_enable;
  logic [5:0] cfg_window_log2;
  logic [ADDR_BITS-1:2] cfg_flush_addr;
  logic [15:0] cfg_requester_id;
  logic [15:0] cfg_cpl_timeout;
  logic cfg_no_snoop;
  logic cfg_join_off;
  logic [2:0] cfg_tc_in_use;
  logic store_empty;
  logic st_replay;
  logic st_idle;
  logic [STORE_POS_BITS-1:0] st_store_count;
  logic [31:0] st_flush_data;

  // events
  logic ev_line;
  logic ev_write;
  logic ev_flush;
  logic ev_done;
  logic ev_stale;
  logic ev_timeout;
  logic ev_link_drop;
  logic ev_window_miss;
  logic ev_limit;
  logic ev_cpl_error;
  logic ev_unexpected;
  logic ev_malformed;
  logic ev_id_sequence;

  assign scan_out = '0;

  ntb_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_reset_n),
    .rst_n_next(core_reset_next),
    .reset_seen(core_reset_seen)
  );

  ntb_reset_sync u_link_reset (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(link_reset_n),
    .rst_n_next(link_reset_next),
    .reset_seen(link_reset_seen)
  );

  ntb_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(apb_reset_n),
    .rst_n_next(apb_reset_next),
    .reset_seen()
  );

  // core domain write path
  ntb_ingress u_ingress (
    .clk(core_clk),
    .rst_n_sync(core_reset_n),
    .rst_n_next(core_reset_next),
    .reset_seen(core_reset_seen),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_data(cw_data),
    .cw_be(cw_be),
    .cw_addr(cw_addr),
    .cw_id(cw_id),
    .cw_eod(cw_eod),
    .cfg_enable(cfg_enable),
    .ingress_hold(ingress_hold),
    .cfg_window_log2(cfg_window_log2),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_be(in_be),
    .in_addr(in_addr),
    .in_id(in_id),
    .in_eod(in_eod),
    .in_second(in_second),
    .in_index(in_index),
    .ev_line(ev_line),
    .ev_id_sequence(ev_id_sequence)
  );

  ntb_window u_window (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .cfg_window_log2(cfg_window_log2),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_be(in_be),
    .in_addr(in_addr),
    .in_id(in_id),
    .in_eod(in_eod),
    .in_second(in_second),
    .in_index(in_index),
    .tr_valid(tr_valid),
    .tr_ready(tr_ready),
    .tr_data(tr_data),
    .tr_be(tr_be),
    .tr_local_addr(tr_local_addr),
    .tr_addr(tr_addr),
    .tr_id(tr_id),
    .tr_eod(tr_eod),
    .tr_second(tr_second),
    .tr_miss(tr_miss),
    .tr_limit(tr_limit),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata)
  );

  ntb_splitter u_splitter (
    .clk(core_clk),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .cfg_requester_id(cfg_requester_id),
    .cfg_no_snoop(cfg_no_snoop),
    .cfg_join_off(cfg_join_off),
    .link_busy(link_busy),
    .tr_valid(tr_valid),
    .tr_ready(tr_ready),
    .tr_data(tr_data),
    .tr_be(tr_be),
    .tr_local_addr(tr_local_addr),
    .tr_addr(tr_addr),
    .tr_id(tr_id),
    .tr_eod(tr_eod),
    .tr_second(tr_second),
    .tr_miss(tr_miss),
    .tr_limit(tr_limit),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_kind(entry_kind),
    .entry_data(entry_data),
    .entry_dwen(entry_dwen),
    .entry_first(entry_first),
    .entry_hdr(entry_hdr),
    .entry_beats(entry_beats),
    .entry_desc_end(entry_desc_end),
    .entry_desc_id(entry_desc_id),
    .rec_valid(rec_valid),
    .rec_id(rec_id),
    .rec_data(rec_data),
    .ev_write(ev_write),
    .ev_window_miss(ev_window_miss),
    .ev_limit(ev_limit)
  );

  ntb_flush u_flush (
    .clk(core_clk),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .cfg_flush_addr(cfg_flush_addr),
    .cfg_requester_id(cfg_requester_id),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_kind(entry_kind),
    .entry_first(entry_first),
    .entry_desc_end(entry_desc_end),
    .entry_desc_id(entry_desc_id),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_hdr(flush_hdr),
    .flush_seq(flush_seq),
    .stream_desc_seq(stream_desc_seq)
  );

  ntb_store u_store (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_kind(entry_kind),
    .entry_data(entry_data),
    .entry_dwen(entry_dwen),
    .entry_first(entry_first),
    .entry_hdr(entry_hdr),
    .entry_beats(entry_beats),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_hdr(flush_hdr),
    .flush_seq(flush_seq),
    .cfg_tc_in_use(cfg_tc_in_use),
    .epoch(epoch),
    .link_drop(link_drop),
    .replay_start(replay_start),
    .replay_busy(replay_busy),
    .alloc_ready(alloc_ready),
    .alloc_index(alloc_index),
    .alloc_valid(alloc_valid),
    .alloc_pos(alloc_pos),
    .alloc_seq(alloc_seq),
    .prove_valid(prove_valid),
    .prove_pos(prove_pos),
    .flush_outstanding(flush_outstanding),
    .store_head(store_head),
    .store_tail(store_tail),
    .dw_valid(dw_valid),
    .dw_data(dw_data),
    .dw_dwen(dw_dwen),
    .dw_epoch(dw_epoch),
    .dw_room(dw_room),
    .dw_replay_room(dw_replay_room),
    .hw_valid(hw_valid),
    .hw_hdr(hw_hdr),
    .hw_beats(hw_beats),
    .hw_epoch(hw_epoch),
    .hw_room(hw_room),
    .hw_replay_room(hw_replay_room),
    .st_idle(st_idle),
    .st_store_count(st_store_count),
    .store_empty(store_empty),
    .ev_flush(ev_flush)
  );

  ntb_scoreboard u_scoreboard (
    .clk(core_clk),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .cfg_requester_id(cfg_requester_id),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_is_cpl(cq_is_cpl),
    .cq_req_id(cq_req_id),
    .cq_tag(cq_tag),
    .cq_status(cq_status),
    .cq_dw0(cq_dw0),
    .epoch(epoch),
    .link_drop(link_drop),
    .replay_start(replay_start),
    .quiet(quiet),
    .age_tick(age_tick),
    .timeout_drop(timeout_drop),
    .alloc_ready(alloc_ready),
    .alloc_index(alloc_index),
    .alloc_valid(alloc_valid),
    .alloc_pos(alloc_pos),
    .alloc_seq(alloc_seq),
    .store_head(store_head),
    .store_tail(store_tail),
    .prove_valid(prove_valid),
    .prove_pos(prove_pos),
    .flush_outstanding(flush_outstanding),
    .stream_desc_seq(stream_desc_seq),
    .prove_desc_valid(prove_desc_valid),
    .prove_desc(prove_desc),
    .prove_cpl_error(prove_cpl_error),
    .replay_mark_valid(replay_mark_valid),
    .replay_mark_first(replay_mark_first),
    .replay_mark_last(replay_mark_last),
    .st_flush_data(st_flush_data),
    .ev_stale(ev_stale),
    .ev_unexpected(ev_unexpected),
    .ev_malformed(ev_malformed),
    .ev_cpl_error(ev_cpl_error),
    .ev_timeout(ev_timeout)
  );

  ntb_reorder u_reorder (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .rec_valid(rec_valid),
    .rec_id(rec_id),
    .rec_data(rec_data),
    .prove_desc_valid(prove_desc_valid),
    .prove_desc(prove_desc),
    .prove_cpl_error(prove_cpl_error),
    .replay_mark_valid(replay_mark_valid),
    .replay_mark_first(replay_mark_first),
    .replay_mark_last(replay_mark_last),
    /* verilator lint_off PINCONNECTEMPTY */
    .proven_frontier(),
    /* verilator lint_on PINCONNECTEMPTY */
    .dd_valid(dd_valid),
    .dd_id(dd_id),
    .dd_status(dd_status),
    .dd_info(dd_info),
    .ev_done(ev_done)
  );

  ntb_epoch u_epoch (
    .clk(core_clk),
    .rst_n_sync(core_reset_n),
    .reset_seen(core_reset_seen),
    .cfg_cpl_timeout(cfg_cpl_timeout),
    .cfg_enable(cfg_enable),
    .lk_up(lk_up),
    .link_side_ready(link_side_ready),
    .timeout_drop(timeout_drop),
    .replay_busy(replay_busy),
    .fifo_clear_ack(fifo_clear_ack),
    .fifo_clear_req(fifo_clear_req),
    .epoch(epoch),
    .link_drop(link_drop),
    .replay_start(replay_start),
    .ingress_hold(ingress_hold),
    .quiet(quiet),
    .link_up_core(link_up_core),
    .age_tick(age_tick),
    .st_replay(st_replay),
    .ev_link_drop(ev_link_drop)
  );

  // crossings to and from link_clk
  ntb_outbound u_outbound (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_reset_seen(core_reset_seen),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_reset_seen(link_reset_seen),
    .scan_en(scan_en),
    .dw_valid(dw_valid),
    .dw_data(dw_data),
    .dw_dwen(dw_dwen),
    .dw_epoch(dw_epoch),
    .hw_valid(hw_valid),
    .hw_hdr(hw_hdr),
    .hw_beats(hw_beats),
    .hw_epoch(hw_epoch),
    .dw_room(dw_room),
    .dw_replay_room(dw_replay_room),
    .hw_room(hw_room),
    .hw_replay_room(hw_replay_room),
    .link_busy(link_busy),
    .epoch(epoch),
    .fifo_clear_req(fifo_clear_req),
    .fifo_clear_ack(fifo_clear_ack),
    .link_side_ready(link_side_ready),
    .tx_run(tx_run),
    .tx_idle(tx_idle),
    .tx_epoch(tx_epoch),
    .hr_valid(hr_valid),
    .hr_hdr(hr_hdr),
    .hr_beats(hr_beats),
    .hr_epoch(hr_epoch),
    .hr_pop(hr_pop),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_dwen(dr_dwen),
    .dr_epoch(dr_epoch),
    .dr_count(dr_count),
    .dr_pop(dr_pop)
  );

  ntb_cpl_fifo u_cpl_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_reset_seen(link_reset_seen),
    .scan_en(scan_en),
    .write_valid(cpl_write_valid),
    .write_is_cpl(cpl_write_is_cpl),
    .write_requester(cpl_write_requester),
    .write_tag(cpl_write_tag),
    .write_status(cpl_write_status),
    .write_dw0(cpl_write_dw0),
    .write_run(cpl_write_run),
    .write_free(cpl_write_free),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_is_cpl(cq_is_cpl),
    .cq_req_id(cq_req_id),
    .cq_tag(cq_tag),
    .cq_status(cq_status),
    .cq_dw0(cq_dw0)
  );

  // link domain
  ntb_link_tx u_link_tx (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_rst_next(link_reset_next),
    .link_reset_seen(link_reset_seen),
    .lk_tx_valid(lk_tx_valid),
    .lk_tx_ready(lk_tx_ready),
    .lk_tx_sop(lk_tx_sop),
    .lk_tx_eop(lk_tx_eop),
    .lk_tx_hdr(lk_tx_hdr),
    .lk_tx_data(lk_tx_data),
    .lk_tx_dwen(lk_tx_dwen),
    .tx_run(tx_run),
    .tx_idle(tx_idle),
    .tx_epoch(tx_epoch),
    .hr_valid(hr_valid),
    .hr_hdr(hr_hdr),
    .hr_beats(hr_beats),
    .hr_epoch(hr_epoch),
    .hr_pop(hr_pop),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_dwen(dr_dwen),
    .dr_epoch(dr_epoch),
    .dr_count(dr_count),
    .dr_pop(dr_pop)
  );

  ntb_link_rx u_link_rx (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_rst_next(link_reset_next),
    .scan_en(scan_en),
    .lk_rx_valid(lk_rx_valid),
    .lk_rx_ready(lk_rx_ready),
    .lk_rx_sop(lk_rx_sop),
    .lk_rx_eop(lk_rx_eop),
    .lk_rx_hdr(lk_rx_hdr),
    .lk_rx_data(lk_rx_data),
    .write_push(cpl_write_valid),
    .write_is_cpl(cpl_write_is_cpl),
    .write_requester(cpl_write_requester),
    .write_tag(cpl_write_tag),
    .write_status(cpl_write_status),
    .write_dw0(cpl_write_dw0),
    .write_run(cpl_write_run),
    .write_free(cpl_write_free)
  );

  // registers
  ntb_apb u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .apb_rst_next(apb_reset_next),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .reg_alive(reg_alive),
    .reg_irq(reg_irq)
  );

  ntb_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .reset_seen(core_reset_seen),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .reg_alive(reg_alive),
    .reg_irq(reg_irq),
    .ev_line(ev_line),
    .ev_write(ev_write),
    .ev_flush(ev_flush),
    .ev_done(ev_done),
    .ev_stale(ev_stale),
    .ev_timeout(ev_timeout),
    .ev_link_drop(ev_link_drop),
    .ev_window_miss(ev_window_miss),
    .ev_limit(ev_limit),
    .ev_cpl_error(ev_cpl_error),
    .ev_unexpected(ev_unexpected),
    .ev_malformed(ev_malformed),
    .ev_id_sequence(ev_id_sequence),
    .st_link_up(link_up_core),
    .st_replay(st_replay),
    .st_quiet(quiet),
    .st_idle(st_idle),
    .st_epoch(epoch),
    .st_store_count(st_store_count),
    .st_flush_data(st_flush_data),
    .store_empty(store_empty),
    .cfg_enable(cfg_enable),
    .cfg_window_log2(cfg_window_log2),
    .cfg_flush_addr(cfg_flush_addr),
    .cfg_requester_id(cfg_requester_id),
    .cfg_cpl_timeout(cfg_cpl_timeout),
    .cfg_no_snoop(cfg_no_snoop),
    .cfg_join_off(cfg_join_off),
    .cfg_tc_in_use(cfg_tc_in_use),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata)
  );

endmodule
