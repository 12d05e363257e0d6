// Dispatcher: group records to lanes by credit, link walk through the candidate store
//
// Group records queue in closing order. Once the stub store holds the event and the event's
// configuration copy is loaded, each group goes to the eligible lane with the most track
// credits, and its members are read one per free store cycle, leader first, by following the
// links. An event's marker record sends an end-of-event word to every lane, and the stub
// buffer is released when every lane has returned the word credit of that word.

module opaleye_dispatch
  import opaleye_pkg::*;
#(
  localparam int STORE_BITS = 8 + SEED_BITS + LAYERS * STUB_ID_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // finder
  input  logic                       record_valid,
  input  logic                       record_marker,
  input  logic [7:0]                 record_head,
  input  logic [7:0]                 record_extra,
  output logic                       record_full,
  input  logic                       event_start,
  input  logic [TAG_BITS-1:0]        event_tag,
  input  logic                       event_copy,
  input  logic                       event_buffer,
  output logic [1:0]                 buffer_free,

  // stub store and configuration copies
  input  logic [1:0]                 stub_buffer_full,
  output logic [1:0]                 stub_release,
  input  logic [1:0]                 copy_ready,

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

  localparam int QUEUE_DEPTH = 8;
  localparam int RECORD_BITS = 17;

  // group queue
  logic                   queue_clock [QUEUE_DEPTH];
  logic [RECORD_BITS-1:0] queue_record [QUEUE_DEPTH];
  logic [2:0]             queue_write_pointer;
  logic [2:0]             queue_read_pointer;
  logic [3:0]             queue_count;
  logic                   queue_pop;
  logic                   group_valid;
  logic                   group_marker;
  logic [7:0]             group_head;
  logic [7:0]             group_extra;

  // event queue
  logic                   event_clock [2];
  logic [TAG_BITS:0]      event_entry [2];
  logic                   event_write_pointer;
  logic                   event_read_pointer;
  logic [1:0]             event_count;
  logic                   event_pop;
  logic [TAG_BITS-1:0]    current_tag;
  logic                   current_copy;
  logic [1:0]             buffer_busy;
  logic                   current_buffer;
  logic                   event_ready;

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

  // group queue
  assign record_full = queue_count == 4'(QUEUE_DEPTH);
  assign group_valid = queue_count != 4'd0;
  assign {group_marker, group_head, group_extra} = queue_record[queue_read_pointer];

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (record_valid && queue_write_pointer == 3'(index))),
      .test_mode(test_mode),
      .gated_clk(queue_clock[index])
    );

    logic [RECORD_BITS-1:0] stored;

    always_ff @(posedge queue_clock[index]) begin
      stored <= {record_marker, record_head, record_extra};
    end

    assign queue_record[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (record_valid) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(record_valid) - 4'(queue_pop);
    end
  end

  // event queue; an event holds its candidate buffer until its marker has been sent
  for (genvar index = 0; index < 2; index++) begin : g_event
    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (event_start && event_write_pointer == 1'(index))),
      .test_mode(test_mode),
      .gated_clk(event_clock[index])
    );

    logic [TAG_BITS:0] stored;

    always_ff @(posedge event_clock[index]) begin
      stored <= {event_copy, event_tag};
    end

    assign event_entry[index] = stored;
  end

  assign {current_copy, current_tag} = event_entry[event_read_pointer];
  assign buffer_free = ~buffer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= 1'b0;
      event_read_pointer <= 1'b0;
      event_count <= '0;
      buffer_busy <= '0;
      current_buffer <= 1'b0;
    end else begin
      if (event_start) begin
        event_write_pointer <= !event_write_pointer;
      end
      if (event_pop) begin
        event_read_pointer <= !event_read_pointer;
        current_buffer <= !current_buffer;
      end
      event_count <= event_count + 2'(event_start) - 2'(event_pop);
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (event_start && event_buffer == 1'(buffer)) begin
          buffer_busy[buffer] <= 1'b1;
        end else if (event_pop && current_buffer == 1'(buffer)) begin
          buffer_busy[buffer] <= 1'b0;
        end
      end
    end
  end

  // stub_buffer_full still shows the previous event of this buffer until the cycle after its release
  assign event_ready = group_valid && event_count != 2'd0 && stub_buffer_full[current_buffer]
      && !release_armed[current_buffer] && !stub_release[current_buffer] && copy_ready[current_copy];

  // lane choice: most track credits among lanes that can take the group, lowest index on a tie
  assign words_needed = (group_extra >= 8'(LANE_WORD_CREDITS - 1)) ? 5'(LANE_WORD_CREDITS) : 5'(group_extra) + 5'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = tracks[lane] != 5'd0 && words[lane] >= words_needed;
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

  // a group can start in the cycle that reads the last member of the one before
  assign start_group = (!walking || (issue && walk_remaining == 9'd1)) && event_ready && !group_marker && (|eligible);

  // link walk: the next address comes straight from the read data when the last cycle read
  assign read_buffer = current_buffer;
  assign read_addr = chained ? read_data[STORE_BITS-1 -: 8] : walk_addr;
  assign issue = walking && !write_busy[current_buffer] && words[walk_lane] != 5'd0;
  assign read_valid = issue;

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
        walk_addr <= read_data[STORE_BITS-1 -: 8];
      end
      chained <= issue && walk_remaining != 9'd1;
      in_flight <= issue;
      in_flight_first <= walk_first;
      in_flight_last <= walk_remaining == 9'd1;
      in_flight_lane <= walk_lane;
    end
  end

  // end of event: one end-of-event word per lane as its credits allow
  assign closing = !walking && !in_flight && event_ready && group_marker;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      end_send[lane] = closing && !end_sent[lane] && words[lane] != 5'd0 && events[lane] != 3'd0;
    end
  end

  assign end_done = closing && (&(end_sent | end_send));
  assign queue_pop = start_group || end_done;
  assign event_pop = end_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent <= '0;
    end else if (end_done) begin
      end_sent <= '0;
    end else begin
      end_sent <= end_sent | end_send;
    end
  end

  // credits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_take[lane] = (issue && walk_lane == 2'(lane)) || end_send[lane];
      track_take[lane] = start_group && lane_number == 2'(lane);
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

  // stub release: credits return in order, so count the words up to the end-of-event word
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
          if (end_send[lane] && current_buffer == 1'(buffer)) begin
            release_wait[buffer][lane] <= 1'b1;
            release_count[buffer][lane] <= 5'(LANE_WORD_CREDITS) - words_next[lane];
          end else if (word_credit[lane] && release_wait[buffer][lane]) begin
            release_count[buffer][lane] <= release_count[buffer][lane] - 5'd1;
            if (release_count[buffer][lane] == 5'd1) begin
              release_wait[buffer][lane] <= 1'b0;
            end
          end
        end
        if (end_done && current_buffer == 1'(buffer)) begin
          release_armed[buffer] <= 1'b1;
        end else if (release_armed[buffer] && release_wait[buffer] == '0) begin
          release_armed[buffer] <= 1'b0;
        end
        stub_release[buffer] <= release_armed[buffer] && release_wait[buffer] == '0;
      end
    end
  end

  // lane words share one data register; each lane takes it only with its own valid
  assign output_load = in_flight || (|end_send);

  opaleye_clock_gate u_gate_output (
    .clk(clk),
    .enable(!rst_n || output_load),
    .test_mode(test_mode),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      disp_data <= '0;
    end else if (in_flight) begin
      disp_data <= {1'b0, in_flight_first, in_flight_last, current_copy, current_buffer, current_tag,
                    read_data[SEED_BITS + LAYERS*STUB_ID_BITS - 1:0]};
    end else begin
      disp_data <= {1'b1, 2'b00, current_copy, current_buffer, current_tag,
                    {SEED_BITS{1'b0}}, {LAYERS{7'(EMPTY_STUB_ID)}}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      disp_next[lane] = (in_flight && in_flight_lane == 2'(lane)) || end_send[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= disp_next;
    end
  end

  assign busy = group_valid || event_count != 2'd0 || walking || in_flight || (|credits_out)
      || (|release_armed) || (|disp_valid) || (|stub_release);

endmodule
