// Refit lane: unions each dispatched group's stubs, fits the merged track with the Kalman
// ring and returns the track words in event order. Every port is registered here or in the
// unit that owns it, and each register group sits behind its own clock gate, which is forced
// open while the lane reset is asserted.

module kf_lane
  import opaleye_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      disp_valid,
  input  logic [DISP_WIDTH-1:0]     disp_data,
  output logic                      disp_word_credit,
  output logic                      disp_track_credit,
  output logic                      disp_event_credit,

  output logic                      bank_ren,
  output logic [BANK_ADDR_BITS-1:0] bank_addr,
  input  logic [BANK_WIDTH-1:0]     bank_data,

  output logic                      ret_valid,
  output logic [TRACK_WIDTH-1:0]    ret_data,
  input  logic                      ret_credit,

  input  logic                      cfg_valid,
  input  logic                      cfg_copy,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]  cfg_data,

  input  logic                      mbist_mode,
  input  logic                      mbist_valid,
  input  logic                      mbist_write,
  input  logic [MBIST_ADDR_BITS-1:0] mbist_addr,
  input  logic                      mbist_data,
  output logic                      mbist_fail,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // port registers on the lane clock
  logic reset_n;
  logic disp_valid_q;
  logic ret_credit_q;
  logic cfg_valid_q;
  logic mbist_mode_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The port flops take the raw reset, so that a transfer in the first cycle after reset
  // is caught while the internal reset is still one cycle behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      ret_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      mbist_mode_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      ret_credit_q <= ret_credit;
      cfg_valid_q <= cfg_valid;
      mbist_mode_q <= mbist_mode;
    end
  end

  logic                  disp_clk;
  logic [DISP_WIDTH-1:0] disp_data_q;

  opaleye_clock_gate u_disp_gate (
    .clk(clk),
    .enable(disp_valid || !reset_n),
    .test_mode(test_mode),
    .gated_clk(disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_data_q <= disp_data;
  end

  logic        cfg_clk;
  logic        cfg_copy_q;
  logic [4:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  opaleye_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid || !reset_n),
    .test_mode(test_mode),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_copy_q <= cfg_copy;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  logic       mbist_clk;
  logic       mbist_valid_q;
  logic       mbist_write_q;
  logic [7:0] mbist_addr_q;
  logic       mbist_data_q;

  opaleye_clock_gate u_mbist_gate (
    .clk(clk),
    .enable(mbist_mode || !reset_n),
    .test_mode(test_mode),
    .gated_clk(mbist_clk)
  );

  always_ff @(posedge mbist_clk) begin
    if (!reset_n) begin
      mbist_valid_q <= 1'b0;
    end else begin
      mbist_valid_q <= mbist_valid;
    end
    mbist_write_q <= mbist_write;
    mbist_addr_q <= mbist_addr;
    mbist_data_q <= mbist_data;
  end

  // input buffer
  logic         head_valid;
  logic [123:0] head_word;
  logic         pop;

  kf_input_buffer u_input_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write(disp_valid_q),
    .write_word(disp_data_q),
    .head_valid(head_valid),
    .head_word(head_word),
    .pop(pop),
    .word_credit(disp_word_credit)
  );

  // configuration copies
  logic [15:0] config_word [2][20];

  kf_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write(cfg_valid_q),
    .write_copy(cfg_copy_q),
    .write_address(cfg_addr_q),
    .write_data(cfg_data_q),
    .word(config_word)
  );

  // union
  logic        union_clk;
  logic        union_busy;
  logic        list_wen;
  logic        list_wsel;
  logic [5:0]  list_waddr;
  logic [63:0] list_wdata;
  logic        lead_write;
  logic [3:0]  lead_slot;
  logic [58:0] lead_seed;
  logic        lead_copy;
  logic [3:0]  lead_tag;
  logic [2:0]  lead_event;
  logic        end_write;
  logic [3:0]  end_slot;
  logic [7:0]  end_stub_mask;
  logic [7:0]  end_missing;
  logic [4:0]  end_merged;
  logic        close_valid;
  logic [2:0]  close_event;
  logic [3:0]  close_tag;
  logic        free_valid;
  logic [3:0]  free_slot;

  opaleye_clock_gate u_union_gate (
    .clk(clk),
    .enable(union_busy || head_valid || free_valid || !reset_n),
    .test_mode(test_mode),
    .gated_clk(union_clk)
  );

  kf_union u_union (
    .clk(union_clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_word(head_word),
    .pop(pop),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .list_wen(list_wen),
    .list_wsel(list_wsel),
    .list_waddr(list_waddr),
    .list_wdata(list_wdata),
    .lead_write(lead_write),
    .lead_slot(lead_slot),
    .lead_seed(lead_seed),
    .lead_copy(lead_copy),
    .lead_tag(lead_tag),
    .lead_event(lead_event),
    .end_write(end_write),
    .end_slot(end_slot),
    .end_stub_mask(end_stub_mask),
    .end_missing(end_missing),
    .end_merged(end_merged),
    .close_valid(close_valid),
    .close_event(close_event),
    .close_tag(close_tag),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .busy(union_busy)
  );

  // slot records
  logic [58:0] slot_seed [16];
  logic        slot_copy [16];
  logic [3:0]  slot_tag [16];
  logic [2:0]  slot_event [16];
  logic [7:0]  slot_stub_mask [16];
  logic [7:0]  slot_missing [16];
  logic [4:0]  slot_merged [16];

  kf_slot_table u_slot_table (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .lead_write(lead_write),
    .lead_slot(lead_slot),
    .lead_seed(lead_seed),
    .lead_copy(lead_copy),
    .lead_tag(lead_tag),
    .lead_event(lead_event),
    .end_write(end_write),
    .end_slot(end_slot),
    .end_stub_mask(end_stub_mask),
    .end_missing(end_missing),
    .end_merged(end_merged),
    .seed(slot_seed),
    .copy(slot_copy),
    .tag(slot_tag),
    .event_number(slot_event),
    .stub_mask(slot_stub_mask),
    .missing(slot_missing),
    .merged(slot_merged)
  );

  // merged stub lists, slots 0 to 7 and 8 to 15
  logic        list_ren;
  logic        list_rsel;
  logic [5:0]  list_raddr;
  logic [63:0] list_rdata [2];
  logic [1:0]  list_fail;

  for (genvar b = 0; b < 2; b++) begin : g_list
    kf_regfile_64x64 u_list (
      .clk(clk),
      .rst_n(reset_n),
      .test_mode(test_mode),
      .wen(list_wen && list_wsel == 1'(b)),
      .waddr(list_waddr),
      .wdata(list_wdata),
      .ren(list_ren && list_rsel == 1'(b)),
      .raddr(list_raddr),
      .rdata(list_rdata[b]),
      .mbist_mode(mbist_mode_q),
      .mbist_valid(mbist_valid_q),
      .mbist_write(mbist_write_q),
      .mbist_addr(mbist_addr_q),
      .mbist_data(mbist_data_q),
      .mbist_fail(list_fail[b])
    );
  end

  // filter domain: preparation, coordinate fetch and ring
  logic       filter_clk;
  logic       prep_busy;
  logic       feed_busy;
  logic       ring_active;
  logic       filter_enable;

  // The busy signals of the three units overlap, so the gate stays open from the union's
  // first finished group until the last result has left the ring.
  assign filter_enable = end_write || prep_busy || feed_busy || ring_active;

  opaleye_clock_gate u_filter_gate (
    .clk(clk),
    .enable(filter_enable || !reset_n),
    .test_mode(test_mode),
    .gated_clk(filter_clk)
  );

  logic        entry_wen;
  logic [4:0]  entry_waddr;
  logic [45:0] entry_rphi;
  logic [45:0] entry_rz;
  logic        pop_valid;
  logic [2:0]  pop_position;
  logic [6:0]  entry_ready;
  logic [6:0]  read_pointer;

  kf_prep u_prep (
    .clk(filter_clk),
    .rst_n(reset_n),
    .push_valid(end_write),
    .push_slot(end_slot),
    .slot_stub_mask(slot_stub_mask),
    .list_ren(list_ren),
    .list_rsel(list_rsel),
    .list_raddr(list_raddr),
    .list_rdata(list_rdata),
    .entry_wen(entry_wen),
    .entry_waddr(entry_waddr),
    .entry_rphi(entry_rphi),
    .entry_rz(entry_rz),
    .pop_valid(pop_valid),
    .pop_position(pop_position),
    .ready(entry_ready),
    .read_pointer(read_pointer),
    .busy(prep_busy)
  );

  // coordinate files, r-phi and r-z
  logic        rphi_ren;
  logic        rz_ren;
  logic [4:0]  entry_raddr;
  logic [45:0] rphi_rdata;
  logic [45:0] rz_rdata;
  logic [1:0]  entry_fail;

  kf_regfile_32x46 u_rphi_file (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .wen(entry_wen),
    .waddr(entry_waddr),
    .wdata(entry_rphi),
    .ren(rphi_ren),
    .raddr(entry_raddr),
    .rdata(rphi_rdata),
    .mbist_mode(mbist_mode_q),
    .mbist_valid(mbist_valid_q),
    .mbist_write(mbist_write_q),
    .mbist_addr(mbist_addr_q),
    .mbist_data(mbist_data_q),
    .mbist_fail(entry_fail[0])
  );

  kf_regfile_32x46 u_rz_file (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .wen(entry_wen),
    .waddr(entry_waddr),
    .wdata(entry_rz),
    .ren(rz_ren),
    .raddr(entry_raddr),
    .rdata(rz_rdata),
    .mbist_mode(mbist_mode_q),
    .mbist_valid(mbist_valid_q),
    .mbist_write(mbist_write_q),
    .mbist_addr(mbist_addr_q),
    .mbist_data(mbist_data_q),
    .mbist_fail(entry_fail[1])
  );

  logic               ring_present;
  logic               ring_seed_select;
  logic               ring_last;
  logic               ring_update;
  logic [3:0]         ring_slot;
  logic               ring_view;
  logic signed [14:0] ring_h;
  logic [27:0]        ring_hh;
  logic signed [25:0] ring_m;
  logic [25:0]        ring_v;
  logic signed [24:0] ring_seed_x0;
  logic signed [25:0] ring_seed_x1;
  logic [27:0]        ring_seed_p00;
  logic [27:0]        ring_seed_p11;

  kf_feed u_feed (
    .clk(filter_clk),
    .rst_n(reset_n),
    .ready(entry_ready),
    .read_pointer(read_pointer),
    .pop_valid(pop_valid),
    .pop_position(pop_position),
    .rphi_ren(rphi_ren),
    .rz_ren(rz_ren),
    .raddr(entry_raddr),
    .rphi_rdata(rphi_rdata),
    .rz_rdata(rz_rdata),
    .slot_seed(slot_seed),
    .slot_copy(slot_copy),
    .config_word(config_word),
    .out_present(ring_present),
    .out_last(ring_last),
    .out_update(ring_update),
    .out_slot(ring_slot),
    .out_view(ring_view),
    .out_h(ring_h),
    .out_hh(ring_hh),
    .out_m(ring_m),
    .out_v(ring_v),
    .seed_select(ring_seed_select),
    .seed_x0(ring_seed_x0),
    .seed_x1(ring_seed_x1),
    .seed_p00(ring_seed_p00),
    .seed_p11(ring_seed_p11),
    .busy(feed_busy)
  );

  logic               done_valid;
  logic               done_view;
  logic [3:0]         done_slot;
  logic signed [24:0] done_x0;
  logic signed [25:0] done_x1;
  logic [19:0]        done_chi;

  kf_kalman u_kalman (
    .clk(filter_clk),
    .rst_n(reset_n),
    .in_present(ring_present),
    .in_last(ring_last),
    .in_update(ring_update),
    .in_slot(ring_slot),
    .in_view(ring_view),
    .in_h(ring_h),
    .in_hh(ring_hh),
    .in_m(ring_m),
    .in_v(ring_v),
    .in_seed_select(ring_seed_select),
    .in_seed_x0(ring_seed_x0),
    .in_seed_x1(ring_seed_x1),
    .in_seed_p00(ring_seed_p00),
    .in_seed_p11(ring_seed_p11),
    .done_valid(done_valid),
    .done_view(done_view),
    .done_slot(done_slot),
    .done_x0(done_x0),
    .done_x1(done_x1),
    .done_chi(done_chi),
    .active(ring_active)
  );

  // output stage
  kf_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .done_valid(done_valid),
    .done_view(done_view),
    .done_slot(done_slot),
    .done_x0(done_x0),
    .done_x1(done_x1),
    .done_chi(done_chi),
    .slot_tag(slot_tag),
    .slot_event(slot_event),
    .slot_stub_mask(slot_stub_mask),
    .slot_missing(slot_missing),
    .slot_merged(slot_merged),
    .open_valid(lead_write),
    .open_event(lead_event),
    .close_valid(close_valid),
    .close_event(close_event),
    .close_tag(close_tag),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_credit(ret_credit_q),
    .track_credit(disp_track_credit),
    .event_credit(disp_event_credit),
    .free_valid(free_valid),
    .free_slot(free_slot)
  );

  // MBIST result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_fail <= 1'b0;
    end else begin
      mbist_fail <= |{list_fail, entry_fail};
    end
  end

endmodule
