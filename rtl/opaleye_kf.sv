// Opaleye-KF top level: west input stage, stores, candidate path, four refit lanes and return

module opaleye_kf
  import opaleye_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   ctrl_rst_n,

  // west
  input  logic                   stub_valid,
  output logic                   stub_ready,
  input  logic [STUB_WIDTH-1:0]  stub_data,
  input  logic                   cand_valid,
  output logic                   cand_ready,
  input  logic [CAND_WIDTH-1:0]  cand_data,

  // east
  output logic                   track_valid,
  input  logic                   track_ready,
  output logic [TRACK_WIDTH-1:0] track_data,

  // control
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   ctrl_phase,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // clocks and resets
  logic                               ctrl_clk;
  logic [LANES-1:0]                   lane_clk;
  logic                               stub_clk;
  logic                               path_clk;
  logic                               stub_clock_on;
  logic                               path_clock_on;
  logic                               core_rst_sync_n;
  logic                               both_rst_n;
  logic                               core_reset_active;
  logic                               ctrl_rst_sync_n;
  logic [LANES-1:0]                   lane_wake;
  logic                               stub_wake;
  logic                               path_wake;
  logic                               input_stub_wake;
  logic                               input_cand_wake;

  // stub store
  logic                               store_valid;
  logic                               store_close;
  logic                               store_buffer;
  logic [STUB_ID_BITS-1:0]            store_id;
  logic [BANK_WIDTH-2:0]              store_data;
  logic [1:0]                         stub_buffer_full;
  logic [1:0]                         stub_release;
  logic [2*TAG_BITS-1:0]              stub_tags;
  logic [1:0]                         stub_begun;
  logic                               pair_dropped;
  logic [LANES-1:0]                   bank_ren;
  logic [LANES*BANK_ADDR_BITS-1:0]    bank_addr;
  logic [LANES*BANK_WIDTH-1:0]        bank_data;

  // candidate path
  logic                               path_cand_valid;
  logic                               path_cand_ready;
  logic [CAND_WIDTH-1:0]              path_cand_data;
  logic [3:0]                         cfg_threshold;
  logic [CFG_WORDS*CFG_DATA_BITS-1:0] cfg_words;
  logic [LANES-1:0]                   lane_disp_valid;
  logic [LANES*DISP_WIDTH-1:0]        lane_disp_data;
  logic [LANES-1:0]                   lane_word_credit;
  logic [LANES-1:0]                   lane_track_credit;
  logic [LANES-1:0]                   lane_event_credit;
  logic [LANES-1:0]                   lane_cfg_valid;
  logic [LANES-1:0]                   lane_cfg_copy;
  logic [LANES*CFG_ADDR_BITS-1:0]     lane_cfg_addr;
  logic [LANES*CFG_DATA_BITS-1:0]     lane_cfg_data;
  logic [LANES-1:0]                   lane_busy;
  logic                               path_busy;

  // return
  logic [LANES-1:0]                   ret_valid;
  logic [LANES*TRACK_WIDTH-1:0]       ret_data;
  logic [LANES-1:0]                   ret_credit;
  logic                               ret_event_done;
  logic [LANES-1:0]                   return_pending;
  logic                               return_event_pending;

  // counters
  logic                               count_event;
  logic                               count_candidate;
  logic                               count_group;
  logic                               count_track;
  logic [3:0]                         count_missing;
  logic                               count_overflow;
  logic [1:0]                         count_dropped;
  logic                               counter_clear;
  logic [31:0]                        events;
  logic [31:0]                        candidates;
  logic [31:0]                        groups;
  logic [31:0]                        tracks;
  logic [31:0]                        missing;
  logic [31:0]                        overflow;
  logic [31:0]                        dropped;

  // MBIST
  logic                               mbist_mode_sync;
  logic                               mbist_valid;
  logic                               mbist_write;
  logic [MBIST_ADDR_BITS-1:0]         mbist_addr;
  logic                               mbist_data;
  logic                               mbist_running;
  logic                               stub_mbist_fail;
  logic                               path_mbist_fail;
  logic [LANES-1:0]                   lane_mbist_fail;

  // resets
  opaleye_reset_sync u_reset (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_async_n(core_rst_n),
    .ctrl_rst_async_n(ctrl_rst_n),
    .core_rst_n(core_rst_sync_n),
    .both_rst_n(both_rst_n),
    .core_reset_active(core_reset_active),
    .ctrl_rst_n(ctrl_rst_sync_n)
  );

  // clock root
  assign lane_wake = lane_busy | return_pending;
  assign stub_wake = input_stub_wake || (|stub_buffer_full);
  assign path_wake = path_busy || input_cand_wake || return_event_pending;

  opaleye_clock_root u_clock (
    .clk(clk),
    .test_mode(test_mode),
    .both_rst_n(both_rst_n),
    .core_reset_active(core_reset_active),
    .mbist_mode(mbist_mode_sync),
    .lane_wake(lane_wake),
    .stub_wake(stub_wake),
    .path_wake(path_wake),
    .ctrl_clk(ctrl_clk),
    .ctrl_phase(ctrl_phase),
    .lane_clk(lane_clk),
    .stub_clk(stub_clk),
    .path_clk(path_clk),
    .stub_clock_on(stub_clock_on),
    .path_clock_on(path_clock_on)
  );

  // west input stage
  opaleye_input u_input (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .both_rst_n(both_rst_n),
    .core_reset_active(core_reset_active),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode_sync),
    .stub_valid(stub_valid),
    .stub_ready(stub_ready),
    .stub_data(stub_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .stub_clock_on(stub_clock_on),
    .path_clock_on(path_clock_on),
    .stub_wake(input_stub_wake),
    .cand_wake(input_cand_wake),
    .stub_buffer_full(stub_buffer_full),
    .stub_release(stub_release),
    .store_valid(store_valid),
    .store_close(store_close),
    .store_buffer(store_buffer),
    .store_id(store_id),
    .store_data(store_data),
    .stub_tags(stub_tags),
    .stub_begun(stub_begun),
    .path_cand_valid(path_cand_valid),
    .path_cand_ready(path_cand_ready),
    .path_cand_data(path_cand_data),
    .pair_dropped(pair_dropped),
    .count_dropped(count_dropped)
  );

  // stub store
  opaleye_stub_store u_stub_store (
    .clk(stub_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .store_valid(store_valid),
    .store_close(store_close),
    .store_buffer(store_buffer),
    .store_id(store_id),
    .store_data(store_data),
    .buffer_full(stub_buffer_full),
    .buffer_release(stub_release),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(stub_mbist_fail)
  );

  // candidate path
  opaleye_cand_path u_cand_path (
    .clk(path_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .cand_valid(path_cand_valid),
    .cand_ready(path_cand_ready),
    .cand_data(path_cand_data),
    .stub_tags(stub_tags),
    .stub_begun(stub_begun),
    .stub_buffer_full(stub_buffer_full),
    .stub_release(stub_release),
    .pair_dropped(pair_dropped),
    .cfg_threshold(cfg_threshold),
    .cfg_words(cfg_words),
    .ret_event_done(ret_event_done),
    .lane_disp_valid(lane_disp_valid),
    .lane_disp_data(lane_disp_data),
    .lane_word_credit(lane_word_credit),
    .lane_track_credit(lane_track_credit),
    .lane_event_credit(lane_event_credit),
    .lane_cfg_valid(lane_cfg_valid),
    .lane_cfg_copy(lane_cfg_copy),
    .lane_cfg_addr(lane_cfg_addr),
    .lane_cfg_data(lane_cfg_data),
    .lane_busy(lane_busy),
    .path_busy(path_busy),
    .count_candidate(count_candidate),
    .count_group(count_group),
    .count_overflow(count_overflow),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(path_mbist_fail)
  );

  // refit lanes

  kf_lane u_lane0 (
    .clk(lane_clk[0]),
    .rst_n(core_rst_sync_n),
    .disp_valid(lane_disp_valid[0]),
    .disp_data(lane_disp_data[0*DISP_WIDTH +: DISP_WIDTH]),
    .disp_word_credit(lane_word_credit[0]),
    .disp_track_credit(lane_track_credit[0]),
    .disp_event_credit(lane_event_credit[0]),
    .bank_ren(bank_ren[0]),
    .bank_addr(bank_addr[0*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .bank_data(bank_data[0*BANK_WIDTH +: BANK_WIDTH]),
    .ret_valid(ret_valid[0]),
    .ret_data(ret_data[0*TRACK_WIDTH +: TRACK_WIDTH]),
    .ret_credit(ret_credit[0]),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_copy(lane_cfg_copy[0]),
    .cfg_addr(lane_cfg_addr[0*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_data(lane_cfg_data[0*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(lane_mbist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  kf_lane u_lane1 (
    .clk(lane_clk[1]),
    .rst_n(core_rst_sync_n),
    .disp_valid(lane_disp_valid[1]),
    .disp_data(lane_disp_data[1*DISP_WIDTH +: DISP_WIDTH]),
    .disp_word_credit(lane_word_credit[1]),
    .disp_track_credit(lane_track_credit[1]),
    .disp_event_credit(lane_event_credit[1]),
    .bank_ren(bank_ren[1]),
    .bank_addr(bank_addr[1*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .bank_data(bank_data[1*BANK_WIDTH +: BANK_WIDTH]),
    .ret_valid(ret_valid[1]),
    .ret_data(ret_data[1*TRACK_WIDTH +: TRACK_WIDTH]),
    .ret_credit(ret_credit[1]),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_copy(lane_cfg_copy[1]),
    .cfg_addr(lane_cfg_addr[1*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_data(lane_cfg_data[1*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(lane_mbist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  kf_lane u_lane2 (
    .clk(lane_clk[2]),
    .rst_n(core_rst_sync_n),
    .disp_valid(lane_disp_valid[2]),
    .disp_data(lane_disp_data[2*DISP_WIDTH +: DISP_WIDTH]),
    .disp_word_credit(lane_word_credit[2]),
    .disp_track_credit(lane_track_credit[2]),
    .disp_event_credit(lane_event_credit[2]),
    .bank_ren(bank_ren[2]),
    .bank_addr(bank_addr[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .bank_data(bank_data[2*BANK_WIDTH +: BANK_WIDTH]),
    .ret_valid(ret_valid[2]),
    .ret_data(ret_data[2*TRACK_WIDTH +: TRACK_WIDTH]),
    .ret_credit(ret_credit[2]),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_copy(lane_cfg_copy[2]),
    .cfg_addr(lane_cfg_addr[2*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_data(lane_cfg_data[2*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(lane_mbist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  kf_lane u_lane3 (
    .clk(lane_clk[3]),
    .rst_n(core_rst_sync_n),
    .disp_valid(lane_disp_valid[3]),
    .disp_data(lane_disp_data[3*DISP_WIDTH +: DISP_WIDTH]),
    .disp_word_credit(lane_word_credit[3]),
    .disp_track_credit(lane_track_credit[3]),
    .disp_event_credit(lane_event_credit[3]),
    .bank_ren(bank_ren[3]),
    .bank_addr(bank_addr[3*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .bank_data(bank_data[3*BANK_WIDTH +: BANK_WIDTH]),
    .ret_valid(ret_valid[3]),
    .ret_data(ret_data[3*TRACK_WIDTH +: TRACK_WIDTH]),
    .ret_credit(ret_credit[3]),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_copy(lane_cfg_copy[3]),
    .cfg_addr(lane_cfg_addr[3*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_data(lane_cfg_data[3*CFG_DATA_BITS +: CFG_DATA_BITS]),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(lane_mbist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // return
  opaleye_return u_return (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_credit(ret_credit),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .event_done(ret_event_done),
    .lane_pending(return_pending),
    .event_pending(return_event_pending),
    .count_event(count_event),
    .count_track(count_track),
    .count_missing(count_missing)
  );

  // counters and registers
  opaleye_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .clear(counter_clear),
    .count_event(count_event),
    .count_candidate(count_candidate),
    .count_group(count_group),
    .count_track(count_track),
    .count_missing(count_missing),
    .count_overflow(count_overflow),
    .count_dropped(count_dropped),
    .events(events),
    .candidates(candidates),
    .groups(groups),
    .tracks(tracks),
    .missing(missing),
    .overflow(overflow),
    .dropped(dropped)
  );

  opaleye_axi u_axi (
    .clk(ctrl_clk),
    .rst_n(ctrl_rst_sync_n),
    .test_mode(test_mode),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_threshold(cfg_threshold),
    .cfg_words(cfg_words),
    .counter_clear(counter_clear),
    .events(events),
    .candidates(candidates),
    .groups(groups),
    .tracks(tracks),
    .missing(missing),
    .overflow(overflow),
    .dropped(dropped),
    .mbist_status({mbist_running, mbist_fail, mbist_done})
  );

  // MBIST
  opaleye_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .mbist_mode_async(mbist_mode),
    .mbist_start_async(mbist_start),
    .mbist_mode(mbist_mode_sync),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .fails({lane_mbist_fail, path_mbist_fail, stub_mbist_fail}),
    .done(mbist_done),
    .fail(mbist_fail),
    .running(mbist_running)
  );

endmodule
