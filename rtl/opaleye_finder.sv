// Duplicate finder: candidate intake, window compare and group bookkeeping
//
// Stage A compares the head of the intake FIFO layer by layer with every window entry and
// with the candidate in stage B. Stage B writes the candidate into the window as a group
// of its own, and each open group that reaches the threshold with it is merged in a select
// and an apply cycle, with no shift meanwhile. The entry behind the window stays linkable
// until then and is written to the candidate store at the next shift. A tail that closes
// its group also carries the group's head and size in its store word.

module opaleye_finder
  import opaleye_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH,
  localparam int STORE_BITS = 10 + SEED_BITS + LAYERS * STUB_ID_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // candidate words
  input  logic                  cand_valid,
  output logic                  cand_ready,
  input  logic [CAND_WIDTH-1:0] cand_data,

  // event start
  input  logic                  start_allowed,
  input  logic [3:0]            cfg_threshold,
  output logic                  event_start,
  output logic [TAG_BITS-1:0]   event_tag,
  output logic                  event_buffer,

  // candidate store
  output logic                  store_write,
  output logic [7:0]            store_addr,
  output logic [STORE_BITS-1:0] store_data,

  // event progress
  output logic                  event_done,
  output logic [8:0]            event_words,
  output logic [8:0]            written_count,

  // counters and clock request
  output logic                  count_candidate,
  output logic                  count_group,
  output logic                  count_overflow,
  output logic                  busy
);

  localparam int SLOTS = DEPTH + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int IDS_BITS = LAYERS * STUB_ID_BITS;

  function automatic int pair_index(int low, int high);
    return low * SLOTS - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  // at least the threshold of layers set: sort the mask bits with an 8-input odd-even merge
  // network (ones first), then take the sorted bit of the threshold, which is kept one-hot.
  // Comparator k orders bits SORT_LOW[k] and SORT_HIGH[k], 3-bit fields with k = 0 at the right.
  localparam int COMPARATORS = 19;
  localparam logic [3*COMPARATORS-1:0] SORT_LOW = {3'd5, 3'd3, 3'd1, 3'd3, 3'd2, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd1, 3'd5, 3'd4, 3'd1, 3'd0, 3'd6, 3'd4, 3'd2, 3'd0};
  localparam logic [3*COMPARATORS-1:0] SORT_HIGH = {3'd6, 3'd4, 3'd2, 3'd5, 3'd4, 3'd7, 3'd6, 3'd5, 3'd4, 3'd6, 3'd2, 3'd7, 3'd6, 3'd3, 3'd2, 3'd7, 3'd5, 3'd3, 3'd1};

  function automatic logic reaches_threshold(logic [LAYERS-1:0] mask, logic [LAYERS-1:0] select);
    logic [LAYERS-1:0] sorted;
    logic              larger;
    logic              smaller;
    sorted = mask;
    for (int comparator = 0; comparator < COMPARATORS; comparator++) begin
      larger = sorted[SORT_LOW[3*comparator +: 3]] | sorted[SORT_HIGH[3*comparator +: 3]];
      smaller = sorted[SORT_LOW[3*comparator +: 3]] & sorted[SORT_HIGH[3*comparator +: 3]];
      sorted[SORT_LOW[3*comparator +: 3]] = larger;
      sorted[SORT_HIGH[3*comparator +: 3]] = smaller;
    end
    return |(sorted & select);
  endfunction

  // intake FIFO, holding decoded words: the head is always entry 0
  logic [CAND_WIDTH-1:0] decoded;
  logic [LAYERS-1:0]     decoded_present;
  logic [IDS_BITS-1:0]   decoded_ids;
  logic                  head_clock;
  logic                  second_clock;
  logic [CAND_WIDTH-1:0] head;
  logic [CAND_WIDTH-1:0] second;
  logic [1:0]            fifo_count;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic                  head_load;
  logic                  second_load;
  logic                  head_valid;

  // head decode
  logic                  head_end;
  logic [LAYERS-1:0]     head_present;
  logic [IDS_BITS-1:0]   head_ids;
  logic                  head_candidate;
  logic                  head_overflow;
  logic                  head_to_stage_b;
  logic                  head_discard;
  logic                  at_start;
  logic [8:0]            candidate_count;
  logic                  advance;

  // stage A
  logic [LAYERS-1:0]     match_window [DEPTH];
  logic [LAYERS-1:0]     match_stage_b;

  // stage B
  logic                  stage_b_clock;
  logic                  stage_b_valid;
  logic                  stage_b_candidate;
  logic                  stage_b_end;
  logic [IDS_BITS-1:0]   stage_b_ids;
  logic [SEED_BITS-1:0]  stage_b_seed;
  logic [7:0]            stage_b_index;
  logic [LAYERS-1:0]     stage_b_match [DEPTH];
  logic [LAYERS-1:0]     threshold_select;

  // window, entry DEPTH is the linkable entry behind it
  logic                  entry_data_clock;
  logic                  entry_link_clock;
  logic                  entry_valid [DEPTH+1];
  logic [IDS_BITS-1:0]   entry_ids [DEPTH+1];
  logic [SEED_BITS-1:0]  entry_seed [DEPTH+1];
  logic [SLOT_BITS-1:0]  entry_slot [DEPTH+1];
  logic                  entry_tail [DEPTH+1];
  logic [7:0]            entry_link [DEPTH+1];
  logic                  entry_before_newest [DEPTH+1];
  logic                  window_occupied;

  // group slots
  logic                  slot_clock;
  logic                  merge_clock;
  logic [SLOTS-1:0]      slot_open;
  logic [7:0]            slot_head [SLOTS];
  logic [7:0]            slot_extra [SLOTS];
  logic                  pair_older [PAIRS];
  logic [LAYERS-1:0]     pair_mask [PAIRS];
  logic [SLOTS-1:0]      active;
  logic [7:0]            newest_index;
  logic [8:0]            write_count;
  logic [SLOTS-1:0]      partner;
  logic                  active_older;
  logic                  applying;
  logic                  pending;
  logic                  flushing;

  // stage B decisions
  logic [LAYERS-1:0]     group_match [SLOTS];
  logic [SLOTS-1:0]      row_select;
  logic [SLOTS-1:0]      pair_select;
  logic [LAYERS-1:0]     pair_value [SLOTS];
  logic [LAYERS-1:0]     merged_row [SLOTS];
  logic [SLOTS-1:0]      partner_next;
  logic [SLOTS-1:0]      active_is_older;
  logic [SLOTS-1:0]      partners;
  logic [SLOTS-1:0]      youngest_partner;
  logic                  selecting;
  logic                  can_shift;
  logic                  insert;
  logic                  close_only;
  logic                  flush_shift;
  logic                  flush_end;
  logic                  shift;
  logic                  stage_b_done;
  logic                  leaving_closes;
  logic [SLOTS-1:0]      closing_slot;
  logic [7:0]            closing_head;
  logic [7:0]            closing_extra;
  logic                  closing_several;
  logic [SLOTS-1:0]      free_slot;
  logic [SLOTS-1:0]      new_slot;
  logic [SLOT_BITS-1:0]  new_slot_number;

  // merge apply
  logic [SLOTS-1:0]      keep;
  logic [SLOTS-1:0]      drop;
  logic [SLOT_BITS-1:0]  keep_number;
  logic [SLOT_BITS-1:0]  drop_number;
  logic [7:0]            drop_head;
  logic [7:0]            keep_extra;
  logic [7:0]            drop_extra;
  logic [SLOT_BITS-1:0]  partner_number;
  logic                  active_single;

  // intake FIFO; a word is decoded on the way in (a mask bit with ID 127 counts as empty)
  // into {end, tag, seed, present layers, IDs with 127 for empty}
  assign cand_ready = rst_n && fifo_count != 2'd2;
  assign fifo_push = cand_valid && cand_ready;
  assign head_valid = fifo_count != 2'd0;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_decode
    logic [STUB_ID_BITS-1:0] raw_id;

    assign raw_id = cand_data[CAND_IDS_LSB + STUB_ID_BITS*layer +: STUB_ID_BITS];
    assign decoded_present[layer] = cand_data[CAND_MASK_LSB + layer] && raw_id != STUB_ID_BITS'(EMPTY_STUB_ID);
    assign decoded_ids[STUB_ID_BITS*layer +: STUB_ID_BITS] = decoded_present[layer] ? raw_id : STUB_ID_BITS'(EMPTY_STUB_ID);
  end

  assign decoded = {cand_data[CAND_WIDTH-1:CAND_MASK_LSB+LAYERS], decoded_present, decoded_ids};

  assign head_load = (fifo_push && (fifo_count == 2'd0 || (fifo_count == 2'd1 && fifo_pop))) || (fifo_pop && fifo_count == 2'd2);
  assign second_load = fifo_push && !(fifo_count == 2'd0 || (fifo_count == 2'd1 && fifo_pop));

  opaleye_clock_gate u_gate_head (
    .clk(clk),
    .enable(!rst_n || head_load),
    .test_mode(test_mode),
    .gated_clk(head_clock)
  );

  opaleye_clock_gate u_gate_second (
    .clk(clk),
    .enable(!rst_n || second_load),
    .test_mode(test_mode),
    .gated_clk(second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (fifo_count == 2'd2) begin
      head <= second;
    end else begin
      head <= decoded;
    end
  end

  always_ff @(posedge second_clock) begin
    second <= decoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  assign head_end = head[CAND_EOE];
  assign head_present = head[CAND_MASK_LSB +: LAYERS];
  assign head_ids = head[CAND_IDS_LSB +: IDS_BITS];

  assign head_overflow = candidate_count[8];
  assign head_candidate = (|head_present) && !head_overflow;
  assign head_to_stage_b = head_candidate || head_end;
  assign head_discard = head_valid && !head_to_stage_b;

  // stage A: per-layer matches, independent of grouping
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_compare
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      assign match_window[entry][layer] = entry_valid[entry] && head_present[layer]
          && head_ids[STUB_ID_BITS*layer +: STUB_ID_BITS] == entry_ids[entry][STUB_ID_BITS*layer +: STUB_ID_BITS];
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_compare_b
    assign match_stage_b[layer] = stage_b_valid && stage_b_candidate && head_present[layer]
        && head_ids[STUB_ID_BITS*layer +: STUB_ID_BITS] == stage_b_ids[STUB_ID_BITS*layer +: STUB_ID_BITS];
  end

  // advance into stage B; the first item of an event waits for an empty window
  always_comb begin
    if (at_start) begin
      advance = head_valid && head_to_stage_b && !stage_b_valid && !flushing && start_allowed;
    end else begin
      advance = head_valid && head_to_stage_b && (!stage_b_valid || stage_b_done);
    end
  end

  assign fifo_pop = advance || head_discard;
  assign event_start = advance && at_start;
  assign event_tag = head[CAND_TAG_LSB +: TAG_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_start <= 1'b1;
      candidate_count <= '0;
      count_candidate <= 1'b0;
      count_overflow <= 1'b0;
      threshold_select <= LAYERS'(8'b0000_1000);
    end else begin
      if (advance) begin
        at_start <= head_end;
      end
      if (advance && head_end) begin
        candidate_count <= '0;
      end else if (advance && head_candidate) begin
        candidate_count <= candidate_count + 9'd1;
      end
      count_candidate <= advance && head_candidate;
      count_overflow <= fifo_pop && head_overflow && (|head_present);
      if (event_start) begin
        threshold_select <= LAYERS'(1) << (cfg_threshold - 4'd1);
      end
    end
  end

  // stage B register; match bits follow the window shift of this cycle
  opaleye_clock_gate u_gate_stage_b (
    .clk(clk),
    .enable(!rst_n || advance),
    .test_mode(test_mode),
    .gated_clk(stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    stage_b_candidate <= head_candidate;
    stage_b_end <= head_end;
    stage_b_ids <= head_ids;
    stage_b_seed <= head[CAND_Z0_LSB +: SEED_BITS];
    stage_b_index <= candidate_count[7:0];
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (stage_b_valid) begin
        stage_b_match[entry] <= (entry == 0) ? match_stage_b : match_window[entry-1];
      end else begin
        stage_b_match[entry] <= match_window[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
    end else if (advance) begin
      stage_b_valid <= 1'b1;
    end else if (stage_b_done) begin
      stage_b_valid <= 1'b0;
    end
  end

  // layer matches ORed by group slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      group_match[slot] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_slot[entry] == SLOT_BITS'(slot)) begin
          group_match[slot] = group_match[slot] | stage_b_match[entry];
        end
      end
    end
  end

  // merged row: the OR of the kept and the dropped group's rows, read through one 2-hot select
  always_comb begin
    for (int other = 0; other < SLOTS; other++) begin
      merged_row[other] = '0;
      active_is_older[other] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot < other) begin
          merged_row[other] = merged_row[other] | ({LAYERS{row_select[slot]}} & pair_mask[pair_index(slot, other)]);
          active_is_older[other] = active_is_older[other] | (active[slot] && pair_older[pair_index(slot, other)]);
        end else if (slot > other) begin
          merged_row[other] = merged_row[other] | ({LAYERS{row_select[slot]}} & pair_mask[pair_index(other, slot)]);
          active_is_older[other] = active_is_older[other] | (active[slot] && !pair_older[pair_index(other, slot)]);
        end
      end
    end
  end

  // the row written this cycle is the new candidate's group match or the merged row; its
  // entries at or above the threshold are the active group's partners from the next cycle
  assign pair_select = applying ? keep : new_slot;

  // both rows are tested, so that the late merge select only picks between two results
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pair_value
    logic insert_partner;
    logic merge_partner;

    assign pair_value[slot] = applying ? merged_row[slot] : group_match[slot];
    assign insert_partner = slot_open[slot] && !new_slot[slot] && reaches_threshold(group_match[slot], threshold_select);
    assign merge_partner = slot_open[slot] && !keep[slot] && !drop[slot]
        && reaches_threshold(merged_row[slot], threshold_select);
    assign partner_next[slot] = applying ? merge_partner : insert_partner;
  end

  always_comb begin
    for (int candidate = 0; candidate < SLOTS; candidate++) begin
      youngest_partner[candidate] = partners[candidate];
      for (int other = 0; other < SLOTS; other++) begin
        if (candidate < other && partners[other] && pair_older[pair_index(candidate, other)]) begin
          youngest_partner[candidate] = 1'b0;
        end
        if (candidate > other && partners[other] && !pair_older[pair_index(other, candidate)]) begin
          youngest_partner[candidate] = 1'b0;
        end
      end
    end
  end

  // cycle decisions: a shift only while no merge is pending, so the merge order follows the arrival order
  assign pending = |partners;
  assign selecting = pending && !applying;
  assign can_shift = !pending;
  assign insert = can_shift && stage_b_valid && stage_b_candidate;
  assign close_only = can_shift && stage_b_valid && !stage_b_candidate;
  assign flush_shift = can_shift && flushing && window_occupied;
  assign flush_end = can_shift && flushing && !window_occupied;
  assign shift = insert || flush_shift;
  assign stage_b_done = insert || close_only;

  always_comb begin
    window_occupied = 1'b0;
    for (int entry = 0; entry <= DEPTH; entry++) begin
      window_occupied = window_occupied | entry_valid[entry];
    end
  end

  // the leaving entry closes its group if it is the tail; that slot can be reused at once
  assign leaving_closes = entry_valid[DEPTH] && entry_tail[DEPTH];
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      closing_slot[slot] = leaving_closes && entry_slot[DEPTH] == SLOT_BITS'(slot);
    end
  end
  assign free_slot = ~slot_open | closing_slot;

  always_comb begin
    new_slot = '0;
    new_slot_number = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_slot[slot]) begin
        new_slot = '0;
        new_slot[slot] = 1'b1;
        new_slot_number = SLOT_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applying <= 1'b0;
      partners <= '0;
      flushing <= 1'b0;
      event_buffer <= 1'b0;
    end else begin
      applying <= selecting;
      if (insert || applying) begin
        partners <= partner_next;
      end
      if ((insert && stage_b_end) || close_only) begin
        flushing <= 1'b1;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end
      if (flush_end) begin
        event_buffer <= !event_buffer;
      end
    end
  end

  // selected merge
  opaleye_clock_gate u_gate_merge (
    .clk(clk),
    .enable(!rst_n || selecting),
    .test_mode(test_mode),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    partner <= youngest_partner;
    active_older <= |(youngest_partner & active_is_older);
    if (|(youngest_partner & active_is_older)) begin
      keep <= active;
      drop <= youngest_partner;
    end else begin
      keep <= youngest_partner;
      drop <= active;
    end
  end

  assign row_select = keep | drop;

  always_comb begin
    partner_number = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (partner[slot]) begin
        partner_number = partner_number | SLOT_BITS'(slot);
      end
    end
  end

  assign active_single = drop_extra == 8'd0;

  always_comb begin
    keep_number = '0;
    drop_number = '0;
    drop_head = '0;
    drop_extra = '0;
    keep_extra = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (keep[slot]) begin
        keep_number = keep_number | SLOT_BITS'(slot);
        keep_extra = keep_extra | slot_extra[slot];
      end
      if (drop[slot]) begin
        drop_number = drop_number | SLOT_BITS'(slot);
        drop_head = drop_head | slot_head[slot];
        drop_extra = drop_extra | slot_extra[slot];
      end
    end
  end

  // window entries
  opaleye_clock_gate u_gate_entry_data (
    .clk(clk),
    .enable(!rst_n || shift),
    .test_mode(test_mode),
    .gated_clk(entry_data_clock)
  );

  opaleye_clock_gate u_gate_entry_link (
    .clk(clk),
    .enable(!rst_n || shift || applying),
    .test_mode(test_mode),
    .gated_clk(entry_link_clock)
  );

  always_ff @(posedge entry_data_clock) begin
    for (int entry = 0; entry <= DEPTH; entry++) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry == 0) begin
        entry_valid[entry] <= insert;
      end else begin
        entry_valid[entry] <= entry_valid[entry-1];
      end
      if (entry == 0) begin
        entry_ids[entry] <= stage_b_ids;
        entry_seed[entry] <= stage_b_seed;
      end else begin
        entry_ids[entry] <= entry_ids[entry-1];
        entry_seed[entry] <= entry_seed[entry-1];
      end
    end
  end

  // links and group slots of the entries, shifted with the window and rewritten by a merge.
  // The newest candidate stays the tail of the active group, so a younger partner goes in
  // just before it; the entry linked to the newest candidate is marked for that.
  always_ff @(posedge entry_link_clock) begin
    for (int entry = 0; entry <= DEPTH; entry++) begin
      if (applying) begin
        if (entry_valid[entry] && entry_tail[entry] && entry_slot[entry] == partner_number) begin
          entry_tail[entry] <= 1'b0;
          entry_link[entry] <= active_older ? newest_index : drop_head;
          entry_before_newest[entry] <= active_older || active_single;
        end else if (active_older && entry_before_newest[entry]) begin
          entry_link[entry] <= drop_head;
          entry_before_newest[entry] <= 1'b0;
        end
        if (entry_slot[entry] == drop_number) begin
          entry_slot[entry] <= keep_number;
        end
      end else if (entry == 0) begin
        entry_slot[entry] <= new_slot_number;
        entry_tail[entry] <= 1'b1;
        entry_link[entry] <= '0;
        entry_before_newest[entry] <= 1'b0;
      end else begin
        entry_slot[entry] <= entry_slot[entry-1];
        entry_tail[entry] <= entry_tail[entry-1];
        entry_link[entry] <= entry_link[entry-1];
        entry_before_newest[entry] <= 1'b0;
      end
    end
  end

  // group slots and their age order
  opaleye_clock_gate u_gate_slot (
    .clk(clk),
    .enable(!rst_n || shift || applying),
    .test_mode(test_mode),
    .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (!rst_n) begin
      slot_open <= '0;
      active <= '0;
    end else if (applying) begin
      slot_open <= slot_open & ~drop;
      active <= keep;
    end else begin
      slot_open <= (slot_open & ~closing_slot) | (new_slot & {SLOTS{insert}});
      if (insert) begin
        active <= new_slot;
        newest_index <= stage_b_index;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge slot_clock) begin
      if (applying) begin
        if (keep[slot]) begin
          slot_extra[slot] <= keep_extra + drop_extra + 8'd1;
        end
      end else if (insert && new_slot[slot]) begin
        slot_head[slot] <= stage_b_index;
        slot_extra[slot] <= '0;
      end
    end
  end

  for (genvar low = 0; low < SLOTS; low++) begin : g_age
    for (genvar high = low + 1; high < SLOTS; high++) begin : g_pair
      always_ff @(posedge slot_clock) begin
        if (!applying && insert && new_slot[high]) begin
          pair_older[pair_index(low, high)] <= 1'b1;
        end else if (!applying && insert && new_slot[low]) begin
          pair_older[pair_index(low, high)] <= 1'b0;
        end
      end
    end
  end

  // pair layer masks: a pair is written only when one of its slots is the new or the kept group,
  // and in a merge the merged row already holds the kept group's own masks

  for (genvar low = 0; low < SLOTS; low++) begin : g_mask
    for (genvar high = low + 1; high < SLOTS; high++) begin : g_pair
      logic pair_clock;

      opaleye_clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n || ((insert || applying) && (pair_select[low] || pair_select[high]))),
        .test_mode(test_mode),
        .gated_clk(pair_clock)
      );

      logic [LAYERS-1:0] mask;

      always_ff @(posedge pair_clock) begin
        mask <= ({LAYERS{pair_select[low]}} & pair_value[high]) | ({LAYERS{pair_select[high]}} & pair_value[low]);
      end

      assign pair_mask[pair_index(low, high)] = mask;
    end
  end

  // leaving entry: candidate store write
  always_comb begin
    closing_head = '0;
    closing_extra = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (entry_slot[DEPTH] == SLOT_BITS'(slot)) begin
        closing_head = slot_head[slot];
        closing_extra = slot_extra[slot];
      end
    end
  end

  // A tail that closes a group of several is never its leader, and the lane takes the
  // seed from the leader only, so the tail's link field and the low byte of its seed
  // carry the group's head and extra member count to the dispatcher.
  assign closing_several = leaving_closes && closing_extra != 8'd0;

  assign store_write = shift && entry_valid[DEPTH];
  assign store_addr = write_count[7:0];
  assign store_data = {closing_several, leaving_closes,
                       closing_several ? closing_head : entry_link[DEPTH],
                       entry_seed[DEPTH][SEED_BITS-1:8],
                       closing_several ? closing_extra : entry_seed[DEPTH][7:0],
                       entry_ids[DEPTH]};

  // candidates leave the window in arrival order, so a counter gives the store address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (flush_end) begin
      write_count <= '0;
    end else if (store_write) begin
      write_count <= write_count + 9'd1;
    end
  end

  assign event_done = flush_end;
  assign event_words = write_count;
  assign written_count = write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_group <= 1'b0;
    end else begin
      count_group <= shift && leaving_closes;
    end
  end

  assign busy = cand_valid || head_valid || stage_b_valid || flushing || applying || window_occupied;

endmodule
