// Lane configuration copies: per-event copy choice and the rewrite of the lanes' other copy
//
// An event keeps the copy of the event before it when the configuration words are unchanged,
// and otherwise takes the other copy once no event of that copy is in flight or waiting and
// no earlier rewrite is pending. The new words are written into that copy of every lane
// before the event's first word is dispatched. An event leaves the count of its copy when
// its tracks have returned or when pairing drops it. Both copies count as unknown after a
// core reset, so the first event always loads its copy.

module opaleye_lane_config
  import opaleye_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  input  logic [CFG_WORDS*CFG_DATA_BITS-1:0] cfg_words,
  input  logic                              event_start,
  input  logic                              ret_event_done,
  input  logic                              event_drop,
  input  logic                              drop_copy,
  output logic                              start_ok,
  output logic                              event_copy,
  output logic [1:0]                        copy_ready,

  // lane configuration port, the same for every lane
  output logic                              cfg_valid,
  output logic                              cfg_copy,
  output logic [CFG_ADDR_BITS-1:0]          cfg_addr,
  output logic [CFG_DATA_BITS-1:0]          cfg_data,
  output logic                              writing,
  output logic                              busy
);

  logic                               image_clock;
  logic                               write_clock;
  logic [CFG_WORDS*CFG_DATA_BITS-1:0] image;
  logic                               image_valid;
  logic                               same;
  logic                               current;
  logic                               loading;
  logic [CFG_ADDR_BITS-1:0]           load_addr;
  logic [3:0]                         in_flight [2];
  logic                               older_copy;
  logic                               switch_copy;
  logic                               cfg_tail;

  assign same = image_valid && cfg_words == image;
  assign start_ok = same || (in_flight[!current] == 4'd0 && !loading);
  assign event_copy = same ? current : !current;
  assign switch_copy = event_start && !same;
  assign copy_ready[0] = !(loading && !current);
  assign copy_ready[1] = !(loading && current);

  // Events return in dispatch order, and the older copy's events are all ahead. A dropped
  // event was never dispatched, so a returning event is older and the order still holds.
  assign older_copy = (in_flight[!current] != 4'd0) ? !current : current;

  opaleye_clock_gate u_gate_image (
    .clk(clk),
    .enable(!rst_n || switch_copy),
    .test_mode(test_mode),
    .gated_clk(image_clock)
  );

  always_ff @(posedge image_clock) begin
    image <= cfg_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_valid <= 1'b0;
      current <= 1'b0;
      loading <= 1'b0;
      load_addr <= '0;
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      if (switch_copy) begin
        image_valid <= 1'b1;
        current <= !current;
        loading <= 1'b1;
        load_addr <= '0;
      end else if (loading) begin
        load_addr <= load_addr + 5'd1;
        if (load_addr == 5'(CFG_WORDS - 1)) begin
          loading <= 1'b0;
        end
      end
      for (int copy = 0; copy < 2; copy++) begin
        in_flight[copy] <= in_flight[copy] + 4'(event_start && event_copy == 1'(copy))
            - 4'(ret_event_done && older_copy == 1'(copy)) - 4'(event_drop && drop_copy == 1'(copy));
      end
    end
  end

  // writes to the lanes
  opaleye_clock_gate u_gate_write (
    .clk(clk),
    .enable(!rst_n || loading),
    .test_mode(test_mode),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      cfg_copy <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_copy <= current;
      cfg_addr <= load_addr;
      cfg_data <= image[load_addr*CFG_DATA_BITS +: CFG_DATA_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_tail <= 1'b0;
    end else begin
      cfg_valid <= loading;
      cfg_tail <= cfg_valid;
    end
  end

  assign writing = loading || cfg_valid || cfg_tail;
  assign busy = writing || in_flight[0] != 4'd0 || in_flight[1] != 4'd0;

endmodule
