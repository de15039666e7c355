module ntb_scoreboard
  import ntb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_sync,
  input  logic                      reset_seen,

  input  logic [15:0]               cfg_requester_id,

  input  logic                      cq_valid,
  output logic                      cq_ready,
  input  logic                      cq_is_cpl,
  input  logic [15:0]               cq_req_id,
  input  logic [TAG_BITS-1:0]       cq_tag,
  input  logic [2:0]                cq_status,
  input  logic [31:0]               cq_dw0,

  input  logic [EPOCH_BITS-1:0]     epoch,
  input  logic                      link_drop,
  input  logic                      replay_start,
  input  logic                      quiet,
  input  logic                      age_tick,
  output logic                      timeout_drop,

  output logic                      alloc_ready,
  output logic [TAG_INDEX_BITS-1:0] alloc_index,
  input  logic                      alloc_valid,
  input  logic [STORE_POS_BITS-1:0] alloc_pos,
  input  logic [DESC_ID_BITS:0]     alloc_seq,

  input  logic [STORE_POS_BITS-1:0] store_head,
  input  logic [STORE_POS_BITS-1:0] store_tail,
  output logic                      prove_valid,
  output logic [STORE_POS_BITS-1:0] prove_pos,
  output logic                      flush_outstanding,

  input  logic [DESC_ID_BITS:0]     stream_desc_seq,
  output logic                      prove_desc_valid,
  output logic [DESC_ID_BITS-1:0]   prove_desc,
  output logic                      prove_cpl_error,
  output logic                      replay_mark_valid,
  output logic [DESC_ID_BITS-1:0]   replay_mark_first,
  output logic [DESC_ID_BITS-1:0]   replay_mark_last,

  output logic [31:0]               st_flush_data,
  output logic                      ev_stale,
  output logic                      ev_unexpected,
  output logic                      ev_malformed,
  output logic                      ev_cpl_error,
  output logic                      ev_timeout
);

  localparam int SEQ_BITS = DESC_ID_BITS + 1;
  localparam int SLOT_BITS = $clog2(FLUSH_TAGS);
  localparam int INDICES = 1 << TAG_INDEX_BITS;
  localparam int MEMBERS = 8;
  localparam int GROUPS = (FLUSH_TAGS + MEMBERS - 1) / MEMBERS;

  // The age counts ticks of one sixteenth of the time-out. A tag times out at the seventeenth tick after its
  // issue, so between 16 and 17 sixteenths of CPL_TIMEOUT, never early.
  localparam int AGE_BITS = 5;
  localparam logic [AGE_BITS-1:0] AGE_LIMIT = 5'd17;

  // tag table
  logic [FLUSH_TAGS-1:0]     tag_valid_q;
  logic [FLUSH_TAGS-1:0]     tag_superseded_q;
  logic [STORE_POS_BITS-1:0] tag_pos_q [FLUSH_TAGS];
  logic [SEQ_BITS-1:0]       tag_seq_q [FLUSH_TAGS];
  logic [AGE_BITS-1:0]       tag_age_q [FLUSH_TAGS];

  // tag table by the full index, empty past FLUSH_TAGS
  logic [INDICES-1:0]        valid_by_index;
  logic [INDICES-1:0]        superseded_by_index;
  logic [STORE_POS_BITS-1:0] pos_by_index [INDICES];
  logic [SEQ_BITS-1:0]       seq_by_index [INDICES];

  // completion lookup
  logic                      cq_take;
  logic [TAG_INDEX_BITS-1:0] cq_index;
  logic                      cq_bad;
  logic                      cq_stale;
  logic                      cq_released;

  logic                      lookup_valid_q;
  logic                      lookup_bad_q;
  logic                      lookup_stale_q;
  logic                      lookup_known_q;
  logic                      lookup_superseded_q;
  logic [TAG_INDEX_BITS-1:0] lookup_index_q;
  logic [GROUPS-1:0]         lookup_group_q;
  logic [MEMBERS-1:0]        lookup_member_q;
  logic [EPOCH_BITS-1:0]     lookup_epoch_q;
  logic [STORE_POS_BITS-1:0] lookup_pos_q;
  logic [STORE_POS_BITS-1:0] lookup_mark_pos_q;
  logic [SEQ_BITS-1:0]       lookup_seq_q;
  logic [2:0]                lookup_status_q;
  logic [31:0]               lookup_dw0_q;

  // completion decision
  logic                      closed_q;
  logic                      still_current;
  logic                      matched;
  logic [STORE_POS_BITS-1:0] act_offset;
  logic [STORE_POS_BITS-1:0] act_span;
  logic                      behind_tail;
  logic                      act;
  logic                      new_desc;
  logic [SEQ_BITS-1:0]       proven_seq_q;

  // per tag updates
  logic [FLUSH_TAGS-1:0]     lookup_near;
  logic [FLUSH_TAGS-1:0]     release_match;
  logic [FLUSH_TAGS-1:0]     before_proof;
  logic [FLUSH_TAGS-1:0]     before_proof_q;
  logic                      act_q;
  logic [FLUSH_TAGS-1:0]     completion_near;
  logic [FLUSH_TAGS-1:0]     expired;
  logic                      expired_waiting;
  logic                      timeout_pending_q;

  // allocation
  typedef struct packed {
    logic                 found;
    logic [SLOT_BITS-1:0] index;
    logic [GROUPS-1:0]    group;
    logic [MEMBERS-1:0]   member;
  } free_search_t;

  logic [SLOT_BITS-1:0]      alloc_index_q;
  logic [GROUPS-1:0]         alloc_group_q;
  logic [MEMBERS-1:0]        alloc_member_q;
  logic [FLUSH_TAGS-1:0]     offered_onehot;
  logic [FLUSH_TAGS-1:0]     alloc_here;
  free_search_t              free_all;
  free_search_t              free_other;

  // completion intake
  assign cq_take = cq_valid & cq_ready;
  assign cq_index = cq_tag[TAG_INDEX_BITS-1:0];
  assign cq_bad = !cq_is_cpl | (cq_req_id != cfg_requester_id);

  // During the quiet time after a core reset, and from a link drop until the replay, no completion can belong
  // to a read of this epoch.
  assign cq_stale = quiet | closed_q | link_drop | (cq_tag[TAG_BITS-1:TAG_INDEX_BITS] != epoch);

  always_comb begin
    valid_by_index = '0;
    superseded_by_index = '0;
    for (int i = 0; i < INDICES; i++) begin
      pos_by_index[i] = '0;
      seq_by_index[i] = '0;
    end
    for (int i = 0; i < FLUSH_TAGS; i++) begin
      valid_by_index[i] = tag_valid_q[i];
      superseded_by_index[i] = tag_superseded_q[i];
      pos_by_index[i] = tag_pos_q[i];
      seq_by_index[i] = tag_seq_q[i];
    end
  end

  // K1 reads the entry, less a release by K2 in the same cycle
  assign cq_released = matched & (lookup_index_q == cq_index);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cq_ready <= 1'b0;
      lookup_valid_q <= 1'b0;
      lookup_group_q <= '0;
    end else begin
      cq_ready <= 1'b1;
      lookup_valid_q <= cq_take;
      for (int g = 0; g < GROUPS; g++) begin
        lookup_group_q[g] <= cq_take & (cq_index[TAG_INDEX_BITS-1:3] == (TAG_INDEX_BITS - 3)'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cq_take) begin
      lookup_bad_q <= cq_bad;
      lookup_stale_q <= cq_stale;
      lookup_known_q <= valid_by_index[cq_index] & !cq_released;
      lookup_superseded_q <= superseded_by_index[cq_index];
      lookup_index_q <= cq_index;
      for (int k = 0; k < MEMBERS; k++) begin
        lookup_member_q[k] <= (cq_index[2:0] == 3'(k));
      end
      lookup_epoch_q <= cq_tag[TAG_BITS-1:TAG_INDEX_BITS];
      lookup_pos_q <= pos_by_index[cq_index];
      lookup_mark_pos_q <= pos_by_index[cq_index];
      lookup_seq_q <= seq_by_index[cq_index];
      lookup_status_q <= cq_status;
      lookup_dw0_q <= cq_dw0;
    end
  end

  // completion decision
  // A read that the tail passed in the two cycles before may not show its superseded bit yet, because the
  // marks land a cycle after the proof. It lies behind the tail, so act keeps the tail check.
  assign still_current = (lookup_epoch_q == epoch) & !closed_q & !link_drop;
  assign matched = lookup_valid_q & !lookup_bad_q & !lookup_stale_q & still_current & lookup_known_q;

  // A read always lies before the head, so only the tail is compared. The offset is negative for a read up to
  // one store length behind the tail.
  assign act_offset = lookup_pos_q - store_tail;
  assign act_span = store_head - store_tail;
  assign behind_tail = act_offset[STORE_POS_BITS-1];
  assign act = matched & !lookup_superseded_q & !behind_tail;
  assign new_desc = act & (lookup_seq_q != proven_seq_q);

  assign prove_valid = act;
  assign prove_pos = lookup_pos_q;

  // per tag release, supersede and age
  // A tag whose read lies before the proven read is superseded. The sign of the difference is enough, because
  // every read not yet superseded lies within one store length of the proof. The compares take their own copy
  // of the position, so that their load stays off the act path. Of the ages 0 to 17, only 17 has bits 4 and 0
  // both set.
  always_comb begin
    for (int i = 0; i < FLUSH_TAGS; i++) begin
      logic [STORE_POS_BITS-1:0] distance;
      distance = tag_pos_q[i] - lookup_mark_pos_q;
      before_proof[i] = distance[STORE_POS_BITS-1];
      lookup_near[i] = lookup_group_q[i / MEMBERS] & lookup_member_q[i % MEMBERS];
      release_match[i] = matched & lookup_near[i];
      completion_near[i] = (cq_take & (cq_index == TAG_INDEX_BITS'(i))) | lookup_near[i];
      expired[i] = tag_valid_q[i] & tag_age_q[i][4] & tag_age_q[i][0] & !completion_near[i];
    end
  end

  // supersede marks, a cycle after the proof
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      act_q <= 1'b0;
    end else begin
      act_q <= act;
    end
  end

  always_ff @(posedge clk) begin
    before_proof_q <= tag_valid_q & before_proof;
  end

  // A superseded read times out as a link drop too, because its late completion would otherwise match the
  // next use of its index in the same epoch.
  assign expired_waiting = |expired;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tag_valid_q <= '0;
      tag_superseded_q <= '0;
    end else begin
      for (int i = 0; i < FLUSH_TAGS; i++) begin
        if (link_drop) begin
          tag_valid_q[i] <= 1'b0;
        end else if (alloc_here[i]) begin
          tag_valid_q[i] <= 1'b1;
          tag_superseded_q[i] <= 1'b0;
        end else begin
          if (release_match[i]) begin
            tag_valid_q[i] <= 1'b0;
          end
          if (act_q && before_proof_q[i]) begin
            tag_superseded_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLUSH_TAGS; i++) begin
      if (alloc_here[i]) begin
        tag_pos_q[i] <= alloc_pos;
        tag_seq_q[i] <= alloc_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLUSH_TAGS; i++) begin
      if (!rst_n_sync || alloc_here[i]) begin
        tag_age_q[i] <= '0;
      end else if (age_tick && (tag_age_q[i] != AGE_LIMIT)) begin
        tag_age_q[i] <= tag_age_q[i] + 1'b1;
      end
    end
  end

  // free index, lowest first
  // The index offered next is registered. It is searched once among the free tags and once with the offered
  // index taken out, and the allocation only selects between the two, so the store's accept logic does not
  // reach the search. Each search finds the lowest free index of every group of eight, then the lowest group
  // with one. The offered index is also held as a group and a member, so that taking it out of the next search
  // and writing its entry need no decode.
  function automatic free_search_t lowest_free(input logic [FLUSH_TAGS-1:0] taken);
    logic [GROUPS-1:0]  group_free;
    logic [2:0]         group_lowest [GROUPS];
    logic [MEMBERS-1:0] group_first_member [GROUPS];
    logic [GROUPS-1:0]  group_first;
    free_search_t       found;
    for (int g = 0; g < GROUPS; g++) begin
      logic [MEMBERS-1:0] free;
      for (int k = 0; k < MEMBERS; k++) begin
        free[k] = (g * MEMBERS + k < FLUSH_TAGS) ? !taken[g * MEMBERS + k] : 1'b0;
      end
      group_lowest[g] = '0;
      for (int k = 0; k < MEMBERS; k++) begin
        group_first_member[g][k] = free[k] & ((free & MEMBERS'((1 << k) - 1)) == '0);
        group_lowest[g] = group_lowest[g] | (group_first_member[g][k] ? 3'(k) : 3'd0);
      end
      group_free[g] = |free;
    end
    found = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_free[g] & ((group_free & GROUPS'((1 << g) - 1)) == '0);
      found.group[g] = group_first[g];
      if (group_first[g]) begin
        found.found = 1'b1;
      end
      found.index = found.index | (group_first[g] ? SLOT_BITS'(g * MEMBERS) | SLOT_BITS'(group_lowest[g]) : '0);
      found.member = found.member | (group_first[g] ? group_first_member[g] : '0);
    end
    return found;
  endfunction

  always_comb begin
    for (int i = 0; i < FLUSH_TAGS; i++) begin
      offered_onehot[i] = alloc_group_q[i / MEMBERS] & alloc_member_q[i % MEMBERS];
    end
  end

  assign alloc_here = alloc_valid ? offered_onehot : '0;
  assign free_all = lowest_free(tag_valid_q);
  assign free_other = lowest_free(tag_valid_q | offered_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      alloc_ready <= 1'b0;
      alloc_index_q <= '0;
      alloc_group_q <= GROUPS'(1);
      alloc_member_q <= MEMBERS'(1);
    end else if (alloc_valid) begin
      alloc_ready <= free_other.found;
      alloc_index_q <= free_other.index;
      alloc_group_q <= free_other.group;
      alloc_member_q <= free_other.member;
    end else begin
      alloc_ready <= free_all.found;
      alloc_index_q <= free_all.index;
      alloc_group_q <= free_all.group;
      alloc_member_q <= free_all.member;
    end
  end

  assign alloc_index = TAG_INDEX_BITS'(alloc_index_q);

  assign flush_outstanding = |(tag_valid_q & ~tag_superseded_q);

  // time-out and epoch state
  // A time-out is handled as a link drop, which releases every tag.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      closed_q <= 1'b0;
      timeout_pending_q <= 1'b0;
      timeout_drop <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      if (link_drop) begin
        closed_q <= 1'b1;
      end else if (replay_start) begin
        closed_q <= 1'b0;
      end

      timeout_drop <= expired_waiting & !timeout_pending_q & !link_drop;
      ev_timeout <= expired_waiting & !timeout_pending_q & !link_drop;
      if (link_drop) begin
        timeout_pending_q <= 1'b0;
      end else if (expired_waiting) begin
        timeout_pending_q <= 1'b1;
      end
    end
  end

  // proven descriptors
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      proven_seq_q <= {1'b1, {DESC_ID_BITS{1'b1}}};
      prove_desc_valid <= 1'b0;
      replay_mark_valid <= 1'b0;
    end else begin
      // a proof names a descriptor only once, the last one ended at or before the proven read
      prove_desc_valid <= new_desc;
      if (new_desc) begin
        proven_seq_q <= lookup_seq_q;
      end
      // The replay mark names the descriptors waiting when a replay starts, from the first one not proven to
      // the last one whose header or end has entered the store. It follows replay_start by one cycle and is
      // left out when nothing waits.
      replay_mark_valid <= replay_start & (stream_desc_seq != proven_seq_q) & (store_head != store_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (new_desc) begin
      prove_desc <= lookup_seq_q[DESC_ID_BITS-1:0];
      prove_cpl_error <= (lookup_status_q != 3'b000);
    end
    if (replay_start) begin
      replay_mark_first <= proven_seq_q[DESC_ID_BITS-1:0] + 1'b1;
      replay_mark_last <= stream_desc_seq[DESC_ID_BITS-1:0];
    end
  end

  // data of the last completion acted on
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      st_flush_data <= '0;
    end else if (act) begin
      st_flush_data <= lookup_dw0_q;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ev_malformed <= 1'b0;
      ev_stale <= 1'b0;
      ev_unexpected <= 1'b0;
      ev_cpl_error <= 1'b0;
    end else begin
      ev_malformed <= lookup_valid_q & lookup_bad_q;
      ev_stale <= lookup_valid_q & !lookup_bad_q & (lookup_stale_q | !still_current);
      ev_unexpected <= lookup_valid_q & !lookup_bad_q & !lookup_stale_q & still_current & !lookup_known_q;
      ev_cpl_error <= act & (lookup_status_q != 3'b000);
    end
  end

  // assertions
  proof_between_tail_and_head : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !prove_valid || (act_offset < act_span));

  proof_by_outstanding_tag : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !prove_valid || (valid_by_index[lookup_index_q] && !superseded_by_index[lookup_index_q]));

  offered_by_index : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !alloc_ready || (offered_onehot == (FLUSH_TAGS'(1) << alloc_index_q)));

  allocation_of_free_tag : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !alloc_valid || (alloc_ready && !tag_valid_q[alloc_index_q]));

endmodule
