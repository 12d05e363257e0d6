// Candidate path: duplicate finder, candidate store, dispatcher and lane configuration copies

module opaleye_cand_path
  import opaleye_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // candidate words
  input  logic                               cand_valid,
  output logic                               cand_ready,
  input  logic [CAND_WIDTH-1:0]              cand_data,

  // stub events and store
  input  logic [2*TAG_BITS-1:0]              stub_tags,
  input  logic [1:0]                         stub_begun,
  input  logic [1:0]                         stub_buffer_full,
  output logic [1:0]                         stub_release,
  output logic                               pair_dropped,

  // configuration registers and return path
  input  logic [3:0]                         cfg_threshold,
  input  logic [CFG_WORDS*CFG_DATA_BITS-1:0] cfg_words,
  input  logic                               ret_event_done,

  // lanes
  output logic [LANES-1:0]                   lane_disp_valid,
  output logic [LANES*DISP_WIDTH-1:0]        lane_disp_data,
  input  logic [LANES-1:0]                   lane_word_credit,
  input  logic [LANES-1:0]                   lane_track_credit,
  input  logic [LANES-1:0]                   lane_event_credit,
  output logic [LANES-1:0]                   lane_cfg_valid,
  output logic [LANES-1:0]                   lane_cfg_copy,
  output logic [LANES*CFG_ADDR_BITS-1:0]     lane_cfg_addr,
  output logic [LANES*CFG_DATA_BITS-1:0]     lane_cfg_data,

  // clock requests and counters
  output logic [LANES-1:0]                   lane_busy,
  output logic                               path_busy,
  output logic                               count_candidate,
  output logic                               count_group,
  output logic                               count_overflow,

  // MBIST
  input  logic                               mbist_mode,
  input  logic                               mbist_valid,
  input  logic                               mbist_write,
  input  logic [MBIST_ADDR_BITS-1:0]         mbist_addr,
  input  logic                               mbist_data,
  output logic                               mbist_fail
);

  localparam int STORE_BITS = 10 + SEED_BITS + LAYERS * STUB_ID_BITS;

  logic                      start_allowed;
  logic                      start_ok;
  logic                      event_start;
  logic [TAG_BITS-1:0]       event_tag;
  logic                      event_buffer;
  logic                      event_copy;
  logic [1:0]                buffer_free;
  logic [1:0]                copy_ready;
  logic                      store_write;
  logic [7:0]                store_addr;
  logic [STORE_BITS-1:0]     store_data;
  logic [1:0]                write_busy;
  logic                      read_valid;
  logic                      read_buffer;
  logic [7:0]                read_addr;
  logic [STORE_BITS-1:0]     read_data;
  logic                      event_done;
  logic [8:0]                event_words;
  logic [8:0]                written_count;
  logic                      event_drop;
  logic                      drop_copy;
  logic [DISP_WIDTH-1:0]     disp_data;
  logic [LANES-1:0]          disp_next;
  logic [LANES-1:0]          credits_out;
  logic                      cfg_valid;
  logic                      cfg_copy;
  logic [CFG_ADDR_BITS-1:0]  cfg_addr;
  logic [CFG_DATA_BITS-1:0]  cfg_data;
  logic                      finder_busy;
  logic                      dispatch_busy;
  logic                      config_writing;
  logic                      config_busy;

  assign start_allowed = start_ok && buffer_free[event_buffer];

  opaleye_finder #(
    .DEPTH(DEPTH)
  ) u_finder (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .start_allowed(start_allowed),
    .cfg_threshold(cfg_threshold),
    .event_start(event_start),
    .event_tag(event_tag),
    .event_buffer(event_buffer),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_data(store_data),
    .event_done(event_done),
    .event_words(event_words),
    .written_count(written_count),
    .count_candidate(count_candidate),
    .count_group(count_group),
    .count_overflow(count_overflow),
    .busy(finder_busy)
  );

  opaleye_cand_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(store_write),
    .write_buffer(event_buffer),
    .write_addr(store_addr),
    .write_data(store_data),
    .write_busy(write_busy),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_addr(read_addr),
    .read_data(read_data),
    .mbist_mode(mbist_mode),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail)
  );

  opaleye_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .event_start(event_start),
    .event_tag(event_tag),
    .event_copy(event_copy),
    .event_buffer(event_buffer),
    .event_done(event_done),
    .event_words(event_words),
    .written_count(written_count),
    .buffer_free(buffer_free),
    .stub_tags(stub_tags),
    .stub_begun(stub_begun),
    .stub_buffer_full(stub_buffer_full),
    .stub_release(stub_release),
    .pair_dropped(pair_dropped),
    .copy_ready(copy_ready),
    .event_drop(event_drop),
    .drop_copy(drop_copy),
    .write_busy(write_busy),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_addr(read_addr),
    .read_data(read_data),
    .disp_valid(lane_disp_valid),
    .disp_data(disp_data),
    .disp_next(disp_next),
    .word_credit(lane_word_credit),
    .track_credit(lane_track_credit),
    .event_credit(lane_event_credit),
    .credits_out(credits_out),
    .busy(dispatch_busy)
  );

  opaleye_lane_config u_lane_config (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cfg_words(cfg_words),
    .event_start(event_start),
    .ret_event_done(ret_event_done),
    .event_drop(event_drop),
    .drop_copy(drop_copy),
    .start_ok(start_ok),
    .event_copy(event_copy),
    .copy_ready(copy_ready),
    .cfg_valid(cfg_valid),
    .cfg_copy(cfg_copy),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .writing(config_writing),
    .busy(config_busy)
  );

  // lane ports: one register set drives every lane
  assign lane_disp_data = {LANES{disp_data}};
  assign lane_cfg_valid = {LANES{cfg_valid}};
  assign lane_cfg_copy = {LANES{cfg_copy}};
  assign lane_cfg_addr = {LANES{cfg_addr}};
  assign lane_cfg_data = {LANES{cfg_data}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_busy
    assign lane_busy[lane] = !rst_n || credits_out[lane] || disp_next[lane] || lane_disp_valid[lane] || config_writing;
  end

  assign path_busy = !rst_n || finder_busy || dispatch_busy || config_busy;

endmodule
