// Stub union of the refit lane.
// Each member of a group reads the stubs it names from the lane's stub bank, one per cycle,
// skipping a layer whose current best already has the same ID. Two cycles later each stub is
// scored against the leader's seed, and the best per layer (smallest r-phi residual, then z,
// then the earlier member) is written straight into the merged stub list. Two sets of
// per-layer state let a new group start while the last reads of the previous one finish.

module kf_union (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // dispatch words
  input  logic         head_valid,
  input  logic [123:0] head_word,
  output logic         pop,

  // stub bank
  output logic         bank_ren,
  output logic [7:0]   bank_addr,
  input  logic [52:0]  bank_data,

  // merged stub list
  output logic         list_wen,
  output logic         list_wsel,
  output logic [5:0]   list_waddr,
  output logic [63:0]  list_wdata,

  // slot records
  output logic         lead_write,
  output logic [3:0]   lead_slot,
  output logic [58:0]  lead_seed,
  output logic         lead_copy,
  output logic [3:0]   lead_tag,
  output logic [2:0]   lead_event,
  output logic         end_write,
  output logic [3:0]   end_slot,
  output logic [7:0]   end_stub_mask,
  output logic [7:0]   end_missing,
  output logic [4:0]   end_merged,

  // event framing toward the output stage
  output logic         close_valid,
  output logic [2:0]   close_event,
  output logic [3:0]   close_tag,

  // slots freed by the output stage
  input  logic         free_valid,
  input  logic [3:0]   free_slot,

  output logic         busy
);

  typedef struct packed {
    logic       valid;
    logic       read;
    logic       finish;
    logic       set;
    logic [2:0] layer;
    logic [6:0] id;
  } request_t;

  // dispatch word fields
  logic        head_end_of_event;
  logic        head_first;
  logic        head_last;
  logic [55:0] head_ids;
  logic [7:0]  head_named;

  assign head_end_of_event = head_word[123];
  assign head_first = head_word[122];
  assign head_last = head_word[121];
  assign head_ids = head_word[55:0];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_named[l] = head_ids[7 * l +: 7] != 7'd127;
    end
  end

  // group sets
  logic        set_busy [2];
  logic [3:0]  set_slot [2];
  logic [58:0] set_seed [2];
  logic [7:0]  set_named [2];
  logic [4:0]  set_count [2];
  logic [7:0]  best_valid [2];
  logic [6:0]  best_id [2][8];
  logic [21:0] best_phi [2][8];
  logic [18:0] best_z [2][8];

  // current word
  logic        current_valid;
  logic [55:0] current_ids;
  logic        current_last;
  logic        current_buffer;
  logic        current_set;
  logic [7:0]  pending;
  logic        active_set;
  logic [2:0]  event_count;
  logic [15:0] free_mask;

  logic [7:0]  lowest;
  logic [2:0]  lowest_layer;
  logic [7:0]  pending_next;
  logic        word_done;
  logic        leader_ok;
  logic        load;
  logic        load_member;
  logic        load_leader;
  logic        new_set;
  logic [3:0]  new_slot;
  logic [7:0]  same_as_best;

  assign lowest = pending & (~pending + 8'd1);
  assign pending_next = pending & ~lowest;
  assign word_done = !current_valid || pending_next == 8'd0;

  always_comb begin
    lowest_layer = '0;
    for (int l = 7; l >= 0; l--) begin
      if (pending[l]) begin
        lowest_layer = 3'(l);
      end
    end
    new_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (free_mask[s]) begin
        new_slot = 4'(s);
      end
    end
  end

  assign leader_ok = !set_busy[!active_set] && free_mask != 16'd0;
  assign load = head_valid && word_done && (head_end_of_event || !head_first || leader_ok);
  assign load_member = load && !head_end_of_event;
  assign load_leader = load_member && head_first;
  assign new_set = head_first ? !active_set : active_set;
  assign pop = load;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      same_as_best[l] = !head_first && best_valid[new_set][l]
                        && best_id[new_set][l] == head_ids[7 * l +: 7];
    end
  end

  // word sequencing and stub reads
  request_t request_d;

  always_comb begin
    request_d.valid = current_valid && (pending != 8'd0 || current_last);
    request_d.read = pending != 8'd0;
    request_d.finish = current_last && pending_next == 8'd0;
    request_d.set = current_set;
    request_d.layer = lowest_layer;
    request_d.id = current_ids[7 * lowest_layer +: 7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      active_set <= 1'b0;
      event_count <= '0;
      free_mask <= '1;
      bank_ren <= 1'b0;
      close_valid <= 1'b0;
      lead_write <= 1'b0;
    end else begin
      bank_ren <= current_valid && pending != 8'd0;
      close_valid <= load && head_end_of_event;
      lead_write <= load_leader;
      if (load) begin
        current_valid <= load_member;
      end else if (word_done) begin
        current_valid <= 1'b0;
      end
      if (load_leader) begin
        active_set <= !active_set;
      end
      if (load && head_end_of_event) begin
        event_count <= event_count + 3'd1;
      end
      free_mask <= (free_mask & ~(16'(load_leader) << new_slot)) | (16'(free_valid) << free_slot);
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= {current_buffer, request_d.id};
    if (load) begin
      current_ids <= head_ids;
      current_last <= head_last;
      current_buffer <= head_word[119];
      current_set <= new_set;
      pending <= head_named & ~same_as_best;
    end else begin
      pending <= pending_next;
    end
    close_event <= event_count;
    close_tag <= head_word[118:115];
    lead_slot <= new_slot;
    lead_seed <= head_word[114:56];
    lead_copy <= head_word[120];
    lead_tag <= head_word[118:115];
    lead_event <= event_count;
  end

  // request pipeline, aligned with the bank data two edges after the read
  request_t request_q1;
  request_t request_q2;
  request_t request_q3;
  request_t request_q4;
  request_t request_q5;
  logic     bank_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q1 <= '0;
      request_q2 <= '0;
      request_q3 <= '0;
      request_q4 <= '0;
      request_q5 <= '0;
    end else begin
      request_q1 <= request_d;
      request_q2 <= request_q1;
      request_q3 <= request_q2;
      request_q4 <= request_q3;
      request_q5 <= request_q4;
    end
  end

  assign bank_capture = request_q2.valid && request_q2.read;

  logic        bank_clk;
  logic [52:0] bank_q;

  opaleye_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_capture || !rst_n),
    .test_mode(test_mode),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_q <= bank_data;
  end

  // score: products with the leader's seed, and the stub less the seed at r = 0
  logic               usable_d;
  logic signed [14:0] seed_curv;
  logic signed [14:0] seed_tanl;
  logic signed [15:0] seed_phi0;
  logic signed [12:0] seed_z0;
  logic signed [14:0] stub_r;
  logic signed [19:0] stub_phi;
  logic signed [14:0] stub_z;
  logic signed [8:0]  curv_lo;
  logic signed [8:0]  tanl_lo;

  assign usable_d = bank_q[52] && bank_q[51:49] == request_q3.layer;
  assign seed_curv = set_seed[request_q3.set][58:44];
  assign seed_phi0 = set_seed[request_q3.set][43:28];
  assign seed_tanl = set_seed[request_q3.set][27:13];
  assign seed_z0 = set_seed[request_q3.set][12:0];
  assign stub_r = {1'b0, bank_q[48:35]};
  assign stub_phi = bank_q[34:15];
  assign stub_z = bank_q[14:0];
  assign curv_lo = {1'b0, seed_curv[7:0]};
  assign tanl_lo = {1'b0, seed_tanl[7:0]};

  logic               usable_q4;
  logic [48:0]        stub_q4;
  logic signed [22:0] phi_lo_q4;
  logic signed [21:0] phi_hi_q4;
  logic signed [22:0] z_lo_q4;
  logic signed [21:0] z_hi_q4;
  logic signed [21:0] phi_base_q4;
  logic signed [16:0] z_base_q4;

  always_ff @(posedge clk) begin
    usable_q4 <= usable_d;
    stub_q4 <= bank_q[48:0];
    phi_lo_q4 <= stub_r * curv_lo;
    phi_hi_q4 <= stub_r * signed'(seed_curv[14:8]);
    z_lo_q4 <= stub_r * tanl_lo;
    z_hi_q4 <= stub_r * signed'(seed_tanl[14:8]);
    phi_base_q4 <= 22'(stub_phi) - (22'(seed_phi0) <<< 4);
    z_base_q4 <= 17'(stub_z) - (17'(seed_z0) <<< 1);
  end

  // score: residuals, with each floor taken over the whole sum so that one adder tree does
  // phi - (phi0 16 - (r C >> 9)) and z - (z0 2 + (r tan(lambda) >> 12))
  logic signed [31:0] delta_phi_full;
  logic signed [30:0] delta_z_full;
  logic signed [22:0] delta_phi;
  logic signed [19:0] delta_z;

  assign delta_phi_full = (32'(phi_base_q4) <<< 9) + (32'(phi_hi_q4) <<< 8) + 32'(phi_lo_q4);
  assign delta_z_full = ((31'(z_base_q4) <<< 12) | 31'd4095) - (31'(z_hi_q4) <<< 8) - 31'(z_lo_q4);
  assign delta_phi = 23'(delta_phi_full >>> 9);
  assign delta_z = 20'(delta_z_full >>> 12);

  logic        usable_q5;
  logic [48:0] stub_q5;
  logic [21:0] abs_phi_q5;
  logic [18:0] abs_z_q5;

  always_ff @(posedge clk) begin
    usable_q5 <= usable_q4;
    stub_q5 <= stub_q4;
    abs_phi_q5 <= delta_phi < 0 ? 22'(-delta_phi) : 22'(delta_phi);
    abs_z_q5 <= delta_z < 0 ? 19'(-delta_z) : 19'(delta_z);
  end

  // compare with the best of the layer, write the winner
  logic        compare_valid;
  logic        compare_finish;
  logic [6:0]  compare_id;
  logic        better;
  logic [7:0]  valid_next;
  logic        compare_set;
  logic [2:0]  compare_layer;

  assign compare_valid = request_q5.valid;
  assign compare_finish = request_q5.finish;
  assign compare_id = request_q5.id;
  assign compare_set = request_q5.set;
  assign compare_layer = request_q5.layer;

  always_comb begin
    better = request_q5.read && usable_q5;
    if (best_valid[compare_set][compare_layer]) begin
      if (abs_phi_q5 > best_phi[compare_set][compare_layer]) begin
        better = 1'b0;
      end else if (abs_phi_q5 == best_phi[compare_set][compare_layer]
                   && abs_z_q5 >= best_z[compare_set][compare_layer]) begin
        better = 1'b0;
      end
    end
    valid_next = best_valid[compare_set] | (8'(better) << compare_layer);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_wen <= 1'b0;
      end_write <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        set_busy[s] <= 1'b0;
      end
    end else begin
      list_wen <= compare_valid && better;
      end_write <= compare_valid && compare_finish;
      if (load_leader) begin
        set_busy[new_set] <= 1'b1;
      end
      if (compare_valid && compare_finish) begin
        set_busy[compare_set] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    list_wsel <= set_slot[compare_set][3];
    list_waddr <= {set_slot[compare_set][2:0], compare_layer};
    list_wdata <= {15'b0, stub_q5};
    end_slot <= set_slot[compare_set];
    end_stub_mask <= valid_next;
    end_missing <= set_named[compare_set] & ~valid_next;
    end_merged <= set_count[compare_set];
  end

  // per-set state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (load_member && new_set == 1'(s)) begin
        if (head_first) begin
          set_slot[s] <= new_slot;
          set_seed[s] <= head_word[114:56];
          set_named[s] <= head_named;
          set_count[s] <= 5'd1;
        end else begin
          set_named[s] <= set_named[s] | head_named;
          set_count[s] <= set_count[s] + 5'(set_count[s] != 5'd31);
        end
      end
      if (load_leader && new_set == 1'(s)) begin
        best_valid[s] <= '0;
      end else if (compare_valid && better && compare_set == 1'(s)) begin
        best_valid[s] <= valid_next;
      end
    end
    if (compare_valid && better) begin
      best_id[compare_set][compare_layer] <= compare_id;
      best_phi[compare_set][compare_layer] <= abs_phi_q5;
      best_z[compare_set][compare_layer] <= abs_z_q5;
    end
  end

  always_comb begin
    busy = current_valid || bank_ren || list_wen || end_write || close_valid || lead_write
           || request_q1.valid || request_q2.valid || request_q3.valid || request_q4.valid
           || request_q5.valid;
  end

endmodule
