// Dispatcher: event pairing, group scan and link walk through the candidate store, credits
//
// The oldest candidate event is paired by tag with the oldest stub event, and the stream
// that is behind loses its event. A paired event is dispatched once its stub event is
// complete and its configuration copy is loaded: its store words are scanned in address
// order, a tail that closes a group of one goes straight to a lane, and a tail that closes
// a larger group starts a link walk from the group's head. After the last word every lane
// gets an end-of-event word, and the stub buffer is released once each has returned it.

module opaleye_dispatch
  import opaleye_pkg::*;
#(
  localparam int STORE_BITS = 10 + SEED_BITS + LAYERS * STUB_ID_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // finder
  input  logic                       event_start,
  input  logic [TAG_BITS-1:0]        event_tag,
  input  logic                       event_copy,
  input  logic                       event_buffer,
  input  logic                       event_done,
  input  logic [8:0]                 event_words,
  input  logic [8:0]                 written_count,
  output logic [1:0]                 buffer_free,

  // stub events and configuration copies
  input  logic [2*TAG_BITS-1:0]      stub_tags,
  input  logic [1:0]                 stub_begun,
  input  logic [1:0]                 stub_buffer_full,
  output logic [1:0]                 stub_release,
  output logic                       pair_dropped,
  input  logic [1:0]                 copy_ready,
  output logic                       event_drop,
  output logic                       drop_copy,

  // candidate store
  input  logic [1:0]                 write_busy,
  output logic                       read_valid,
  output logic                       read_buffer,
  output logic [7:0]                 read_addr,
  input  logic [STORE_BITS-1:0]      read_data,

  // lanes
  output logic [LANES-1:0]           disp_valid,
  output logic [DISP_WIDTH-1:0]      disp_data,
  output logic [LANES-1:0]           disp_next,
  input  logic [LANES-1:0]           word_credit,
  input  logic [LANES-1:0]           track_credit,
  input  logic [LANES-1:0]           event_credit,
  output logic [LANES-1:0]           credits_out,
  output logic                       busy
);

  localparam int IDS_BITS = LAYERS * STUB_ID_BITS;
  localparam int LINK_LSB = SEED_BITS + IDS_BITS;

  // event queue
  logic                   event_clock [2];
  logic [TAG_BITS:0]      event_entry [2];
  logic [8:0]             entry_words [2];
  logic [1:0]             entry_finished;
  logic                   event_write_pointer;
  logic                   event_read_pointer;
  logic                   finish_pointer;
  logic [1:0]             event_count;
  logic                   event_pop;
  logic [TAG_BITS-1:0]    current_tag;
  logic                   current_copy;
  logic                   current_finished;
  logic [8:0]             current_words;
  logic [1:0]             buffer_busy;
  logic                   current_buffer;

  // pairing
  logic                   stub_current;
  logic [TAG_BITS-1:0]    stub_tag;
  logic                   stub_known;
  logic                   stub_complete;
  logic [TAG_BITS-1:0]    tag_difference;
  logic                   event_valid;
  logic                   paired;
  logic                   cand_drop;
  logic                   stub_drop;
  logic                   event_ready;

  // scan
  logic                   scan_clock;
  logic [8:0]             scan_addr;
  logic [8:0]             scan_limit;
  logic                   scan_issue;
  logic                   scan_in_flight;
  logic [1:0]             scan_lane;
  logic                   result_closing;
  logic                   result_several;
  logic                   scan_single;
  logic                   scan_several;
  logic                   scan_refused;
  logic                   group_waiting;
  logic [7:0]             group_head;
  logic [7:0]             group_extra;

  // walk
  logic                   walk_clock;
  logic                   walking;
  logic [1:0]             walk_lane;
  logic [8:0]             walk_remaining;
  logic [7:0]             walk_addr;
  logic                   walk_first;
  logic                   chained;
  logic                   in_flight;
  logic                   in_flight_first;
  logic                   in_flight_last;
  logic [1:0]             in_flight_lane;
  logic                   issue;
  logic                   start_group;
  logic [LANES-1:0]       lane_pick;
  logic [1:0]             lane_number;
  logic [LANES-1:0]       eligible;
  logic [4:0]             words_needed;
  logic [LANES-1:0]       reserved;
  logic [4:0]             word_room [LANES];

  // end of event
  logic                   closing;
  logic [LANES-1:0]       end_sent;
  logic [LANES-1:0]       end_send;
  logic                   end_done;

  // credits
  logic                   credit_clock [LANES];
  logic [4:0]             words [LANES];
  logic [4:0]             tracks [LANES];
  logic [2:0]             events [LANES];
  logic [4:0]             words_next [LANES];
  logic [LANES-1:0]       word_take;
  logic [LANES-1:0]       track_take;

  // release
  logic [4:0]             release_count [2][LANES];
  logic [LANES-1:0]       release_wait [2];
  logic [1:0]             release_armed;

  // output word
  logic                   output_clock;
  logic                   output_load;
  logic                   word_out;
  logic                   word_first;
  logic                   word_last;
  logic [1:0]             word_lane;

  // event queue; an event holds its candidate buffer until it is done or dropped
  for (genvar index = 0; index < 2; index++) begin : g_event
    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (event_start && event_write_pointer == 1'(index))
          || (event_done && finish_pointer == 1'(index))),
      .test_mode(test_mode),
      .gated_clk(event_clock[index])
    );

    logic [TAG_BITS:0] stored;
    logic [8:0]        stored_words;

    always_ff @(posedge event_clock[index]) begin
      if (event_start && event_write_pointer == 1'(index)) begin
        stored <= {event_copy, event_tag};
      end
      if (event_done && finish_pointer == 1'(index)) begin
        stored_words <= event_words;
      end
    end

    assign event_entry[index] = stored;
    assign entry_words[index] = stored_words;
  end

  assign {current_copy, current_tag} = event_entry[event_read_pointer];
  assign current_words = entry_words[event_read_pointer];
  assign current_finished = entry_finished[event_read_pointer];
  assign buffer_free = ~buffer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= 1'b0;
      event_read_pointer <= 1'b0;
      finish_pointer <= 1'b0;
      event_count <= '0;
      entry_finished <= '0;
      buffer_busy <= '0;
      current_buffer <= 1'b0;
    end else begin
      if (event_start) begin
        event_write_pointer <= !event_write_pointer;
      end
      if (event_done) begin
        finish_pointer <= !finish_pointer;
      end
      if (event_pop) begin
        event_read_pointer <= !event_read_pointer;
        current_buffer <= !current_buffer;
      end
      event_count <= event_count + 2'(event_start) - 2'(event_pop);
      for (int index = 0; index < 2; index++) begin
        if (event_start && event_write_pointer == 1'(index)) begin
          entry_finished[index] <= 1'b0;
        end else if (event_done && finish_pointer == 1'(index)) begin
          entry_finished[index] <= 1'b1;
        end
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (event_start && event_buffer == 1'(buffer)) begin
          buffer_busy[buffer] <= 1'b1;
        end else if (event_pop && current_buffer == 1'(buffer)) begin
          buffer_busy[buffer] <= 1'b0;
        end
      end
    end
  end

  // pairing of the oldest candidate event with the oldest stub event not yet paired or
  // dropped; a stub buffer still shows its previous event until the cycle after its release
  assign stub_tag = stub_tags[stub_current*TAG_BITS +: TAG_BITS];
  assign stub_known = stub_begun[stub_current] && !release_armed[stub_current] && !stub_release[stub_current];
  assign stub_complete = stub_known && stub_buffer_full[stub_current];
  assign tag_difference = stub_tag - current_tag;
  assign event_valid = event_count != 2'd0;
  assign paired = event_valid && stub_known && tag_difference == '0;
  assign cand_drop = event_valid && stub_known && tag_difference != '0 && !tag_difference[TAG_BITS-1]
      && current_finished;
  assign stub_drop = event_valid && stub_complete && tag_difference[TAG_BITS-1];
  assign event_ready = paired && stub_complete && copy_ready[current_copy];

  assign event_drop = cand_drop;
  assign drop_copy = current_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stub_current <= 1'b0;
      pair_dropped <= 1'b0;
    end else begin
      if (end_done || stub_drop) begin
        stub_current <= !stub_current;
      end
      pair_dropped <= cand_drop || stub_drop;
    end
  end

  // Lane choice: most track credits among lanes that can take the group, lowest index on a
  // tie. A lane can take it only with one word and one track to spare for a scan read in
  // flight to it, whose result may still take them.
  always_comb begin
    if (!group_waiting) begin
      words_needed = 5'd1;
    end else if (group_extra >= 8'(LANE_WORD_CREDITS - 1)) begin
      words_needed = 5'(LANE_WORD_CREDITS);
    end else begin
      words_needed = 5'(group_extra) + 5'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reserved[lane] = scan_in_flight && scan_lane == 2'(lane);
      word_room[lane] = words[lane] - 5'(reserved[lane]);
      eligible[lane] = tracks[lane] > 5'(reserved[lane]) && word_room[lane] >= words_needed;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pick[lane] = eligible[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && eligible[other] && tracks[other] >= tracks[lane]) begin
          lane_pick[lane] = 1'b0;
        end
        if (other > lane && eligible[other] && tracks[other] > tracks[lane]) begin
          lane_pick[lane] = 1'b0;
        end
      end
    end
    lane_number = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pick[lane]) begin
        lane_number = 2'(lane);
      end
    end
  end

  // Scan of the store words in address order. Tails leave the window in arrival order,
  // so groups come out in closing order. The finder writes only the oldest unfinished
  // event, so the words written so far bound the scan until the event is finished.
  assign scan_limit = current_finished ? current_words : written_count;
  assign scan_issue = event_ready && !walking && !group_waiting && scan_addr < scan_limit
      && !write_busy[current_buffer] && (|eligible);

  // Scan reads go out back to back. A closing word that returns while a group waits is
  // refused, and the scan steps back to read it again after the walk.
  assign result_several = read_data[STORE_BITS-1];
  assign result_closing = read_data[STORE_BITS-2];
  assign scan_single = scan_in_flight && result_closing && !result_several && !group_waiting;
  assign scan_several = scan_in_flight && result_closing && result_several && !group_waiting;
  assign scan_refused = scan_in_flight && result_closing && group_waiting;

  opaleye_clock_gate u_gate_scan (
    .clk(clk),
    .enable(!rst_n || scan_issue || scan_in_flight || start_group || event_pop),
    .test_mode(test_mode),
    .gated_clk(scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    if (!rst_n) begin
      scan_addr <= '0;
      scan_in_flight <= 1'b0;
      group_waiting <= 1'b0;
    end else begin
      if (event_pop) begin
        scan_addr <= '0;
      end else if (scan_refused) begin
        scan_addr <= scan_addr - 9'd1;
      end else if (scan_issue) begin
        scan_addr <= scan_addr + 9'd1;
      end
      scan_in_flight <= scan_issue;
      if (scan_issue) begin
        scan_lane <= lane_number;
      end
      if (scan_several) begin
        group_waiting <= 1'b1;
        group_head <= read_data[LINK_LSB +: 8];
        group_extra <= read_data[IDS_BITS +: 8];
      end else if (start_group) begin
        group_waiting <= 1'b0;
      end
    end
  end

  // a group is found only by the scan, which stops while a walk runs
  assign start_group = group_waiting && !walking && event_ready && (|eligible);

  // link walk: the next address comes straight from the read data when the last cycle read
  assign read_buffer = current_buffer;
  always_comb begin
    if (scan_issue) begin
      read_addr = scan_addr[7:0];
    end else if (chained) begin
      read_addr = read_data[LINK_LSB +: 8];
    end else begin
      read_addr = walk_addr;
    end
  end
  assign issue = walking && !write_busy[current_buffer] && words[walk_lane] != 5'd0;
  assign read_valid = issue || scan_issue;

  opaleye_clock_gate u_gate_walk (
    .clk(clk),
    .enable(!rst_n || start_group || walking || in_flight),
    .test_mode(test_mode),
    .gated_clk(walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      walking <= 1'b0;
      chained <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (start_group) begin
        walking <= 1'b1;
        walk_lane <= lane_number;
        walk_remaining <= 9'(group_extra) + 9'd1;
        walk_addr <= group_head;
        walk_first <= 1'b1;
      end else if (issue) begin
        walk_remaining <= walk_remaining - 9'd1;
        walk_first <= 1'b0;
        if (walk_remaining == 9'd1) begin
          walking <= 1'b0;
        end
      end else if (chained) begin
        walk_addr <= read_data[LINK_LSB +: 8];
      end
      chained <= issue && walk_remaining != 9'd1;
      in_flight <= issue;
      in_flight_first <= walk_first;
      in_flight_last <= walk_remaining == 9'd1;
      in_flight_lane <= walk_lane;
    end
  end

  // end of event: one end-of-event word per lane as its credits allow
  assign closing = event_ready && current_finished && scan_addr == current_words && !group_waiting
      && !walking && !in_flight && !scan_in_flight;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      end_send[lane] = closing && !end_sent[lane] && words[lane] != 5'd0 && events[lane] != 3'd0;
    end
  end

  assign end_done = closing && (&(end_sent | end_send));
  assign event_pop = end_done || cand_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent <= '0;
    end else if (end_done) begin
      end_sent <= '0;
    end else begin
      end_sent <= end_sent | end_send;
    end
  end

  // Credits. A scan result takes the credits of the lane chosen at its read, which were
  // kept back for it, and nothing else takes credits while a scan read is in flight.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_take[lane] = (issue && walk_lane == 2'(lane)) || (scan_single && scan_lane == 2'(lane))
          || end_send[lane];
      track_take[lane] = (start_group && lane_number == 2'(lane)) || (scan_single && scan_lane == 2'(lane));
      words_next[lane] = words[lane] + 5'(word_credit[lane]) - 5'(word_take[lane]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || word_credit[lane] || track_credit[lane] || event_credit[lane]
          || word_take[lane] || track_take[lane]),
      .test_mode(test_mode),
      .gated_clk(credit_clock[lane])
    );

    logic [4:0] word_count;
    logic [4:0] track_count;
    logic [2:0] event_count_lane;

    always_ff @(posedge credit_clock[lane]) begin
      if (!rst_n) begin
        word_count <= 5'(LANE_WORD_CREDITS);
        track_count <= 5'(LANE_TRACK_CREDITS);
        event_count_lane <= 3'(LANE_EVENT_CREDITS);
      end else begin
        word_count <= words_next[lane];
        track_count <= track_count + 5'(track_credit[lane]) - 5'(track_take[lane]);
        event_count_lane <= event_count_lane + 3'(event_credit[lane]) - 3'(end_send[lane]);
      end
    end

    assign words[lane] = word_count;
    assign tracks[lane] = track_count;
    assign events[lane] = event_count_lane;

    assign credits_out[lane] = words[lane] != 5'(LANE_WORD_CREDITS) || tracks[lane] != 5'(LANE_TRACK_CREDITS)
        || events[lane] != 3'(LANE_EVENT_CREDITS);
  end

  // Stub release: credits return in order, so count the words up to the end-of-event
  // word. A dropped stub event is released at once, because no lane has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_armed <= '0;
      stub_release <= '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        release_wait[buffer] <= '0;
      end
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (end_send[lane] && stub_current == 1'(buffer)) begin
            release_wait[buffer][lane] <= 1'b1;
            release_count[buffer][lane] <= 5'(LANE_WORD_CREDITS) - words_next[lane];
          end else if (word_credit[lane] && release_wait[buffer][lane]) begin
            release_count[buffer][lane] <= release_count[buffer][lane] - 5'd1;
            if (release_count[buffer][lane] == 5'd1) begin
              release_wait[buffer][lane] <= 1'b0;
            end
          end
        end
        if (end_done && stub_current == 1'(buffer)) begin
          release_armed[buffer] <= 1'b1;
        end else if (release_armed[buffer] && release_wait[buffer] == '0) begin
          release_armed[buffer] <= 1'b0;
        end
        stub_release[buffer] <= (release_armed[buffer] && release_wait[buffer] == '0)
            || (stub_drop && stub_current == 1'(buffer));
      end
    end
  end

  // lane words share one data register; each lane takes it only with its own valid
  assign word_out = in_flight || scan_single;
  assign word_first = !in_flight || in_flight_first;
  assign word_last = !in_flight || in_flight_last;
  assign word_lane = in_flight ? in_flight_lane : scan_lane;
  assign output_load = word_out || (|end_send);

  opaleye_clock_gate u_gate_output (
    .clk(clk),
    .enable(!rst_n || output_load),
    .test_mode(test_mode),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      disp_data <= '0;
    end else if (word_out) begin
      disp_data <= {1'b0, word_first, word_last, current_copy, stub_current, current_tag,
                    read_data[SEED_BITS + IDS_BITS - 1:0]};
    end else begin
      disp_data <= {1'b1, 2'b00, current_copy, stub_current, current_tag,
                    {SEED_BITS{1'b0}}, {LAYERS{7'(EMPTY_STUB_ID)}}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      disp_next[lane] = (word_out && word_lane == 2'(lane)) || end_send[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= disp_next;
    end
  end

  assign busy = event_count != 2'd0 || group_waiting || walking || in_flight || scan_in_flight
      || (|credits_out) || (|release_armed) || (|disp_valid) || (|stub_release) || pair_dropped;

endmodule
