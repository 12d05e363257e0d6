// Self-checking top-level testbench of opaleye_kf, driven by the cases in tests/cases

`timescale 1ns / 1ps

module opaleye_kf_tb;

  // design ports; the clock and resets start low with no event at time zero
  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         stub_valid;
  logic         stub_ready;
  logic [63:0]  stub_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [127:0] cand_data;
  logic         track_valid;
  logic         track_ready;
  logic [127:0] track_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         ctrl_phase;
  logic         test_mode;
  logic         scan_en;
  logic [opaleye_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [opaleye_pkg::SCAN_CHAINS-1:0] scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  opaleye_kf dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .stub_valid(stub_valid),
    .stub_ready(stub_ready),
    .stub_data(stub_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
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
    .ctrl_phase(ctrl_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // script opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_LIMIT = 8'h01;
  localparam logic [7:0] OP_WAIT_SENT = 8'h02;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h03;
  localparam logic [7:0] OP_WAIT_DRAIN = 8'h04;
  localparam logic [7:0] OP_AXI_WRITE = 8'h05;
  localparam logic [7:0] OP_AXI_READ = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_CTRL_RESET = 8'h08;
  localparam logic [7:0] OP_SEGMENT = 8'h09;
  localparam logic [7:0] OP_SLOT = 8'h0A;
  localparam logic [7:0] OP_READY_MODE = 8'h0B;
  localparam logic [7:0] OP_MBIST_MODE = 8'h0C;
  localparam logic [7:0] OP_MBIST_START = 8'h0D;
  localparam logic [7:0] OP_MBIST_WAIT = 8'h0E;
  localparam logic [7:0] OP_MBIST_EXPECT = 8'h0F;
  localparam logic [7:0] OP_MEASURE = 8'h10;
  localparam logic [7:0] OP_AXI_WRITE_BACKGROUND = 8'h11;
  localparam logic [7:0] OP_AXI_READ_BACKGROUND = 8'h12;
  localparam logic [7:0] OP_AXI_WAIT = 8'h13;
  localparam logic [7:0] OP_WAIT_PROGRESS = 8'h15;
  localparam logic [7:0] OP_WAIT_TAKEN = 8'h16;
  localparam logic [7:0] OP_READY_WATCH = 8'h17;
  localparam logic [7:0] OP_LATENCY = 8'h18;
  localparam logic [7:0] OP_HEADER = 8'hF0;
  localparam logic [7:0] OP_SIZES = 8'hF1;

  // ready patterns of track_ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_PERIODIC = 3;

  // limits of the case memories
  localparam int STUB_WORDS = 16384;
  localparam int CAND_WORDS = 16384;
  localparam int EXPECT_WORDS = 16384;
  localparam int SCRIPT_WORDS = 8192;
  localparam int SEGMENTS = 16;
  localparam int EVENTS = 1024;
  localparam int EVENT_TRACKS = 512;

  // streams, as indices of the ready watch
  localparam int STUB = 0;
  localparam int CAND = 1;

  // a word offered at a rising edge must be taken by the second one after it
  localparam int READY_RISE_CYCLES = 2;

  // cycles after a reset pin falls before the ports must show it
  localparam int CORE_RESET_GRACE = 8;
  localparam int CTRL_RESET_GRACE = 10;
  localparam int MBIST_GRACE = 6;
  localparam int DIVIDER_GRACE = 6;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int INITIAL_RESET_GRACE = 10;
  localparam int AXI_TIMEOUT = 4000;
  localparam int PROGRESS_TIMEOUT = 20000;
  localparam int SLOT_CYCLES = 382;

  // throughput targets
  localparam real TRACKS_PER_SLOT_MIN = 90.0;
  localparam real SIX_STUB_CYCLES_MAX = 3.0;

  // March C- over 256 addresses: ten operations per address, one per cycle at most
  localparam int MARCH_OPERATIONS = 2560;

  // A range with its low end above its high end never comes from the generator. It fills
  // the range memory before loading, so a missing or short range file is caught.
  localparam logic [47:0] RANGE_UNLOADED = {12'hFFF, 12'h000, 12'hFFF, 12'h000};

  // case memories
  logic [71:0]  stub_memory [STUB_WORDS];
  logic [135:0] cand_memory [CAND_WORDS];
  logic [127:0] expect_memory [EXPECT_WORDS];
  logic [47:0]  range_memory [EXPECT_WORDS];
  logic [63:0]  script_memory [SCRIPT_WORDS];

  string test_name;
  bit    verbose;
  bit    mbist_fault_run;
  string case_folder;
  string case_prefix;
  real   period_ns;
  int    stub_count;
  int    cand_count;
  int    expect_count;
  int    window_depth;
  longint watchdog_cycles;

  // run state
  longint cycle;
  longint test_start_cycle;
  longint mbist_start_cycle;
  bit     judging = 1'b0;
  int     errors = 0;
  int     test_errors = 0;
  int     script_index;

  // time from an event's release to its last track word
  longint latency_start;
  longint latency_first;

  // failure report
  task automatic fail(input string message);
    errors++;
    test_errors++;
    $display("BENCH FAIL [%0s] cycle %0d: %0s", test_name, cycle, message);
    if (test_errors >= 8) begin
      if (test_errors == 8) $display("BENCH FAIL [%0s] too many errors, stopping", test_name);
      $finish;
    end
  endtask

  // clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pseudo-random source, the same in every simulator and start state
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ready watch, armed per stream for its next event
  bit watch_armed [2];
  bit watch_risen [2];
  int watch_waited [2];
  int watch_taken [2];

  task automatic watch_ready(input int stream, input bit offer, input logic ready, input bit last);
    string name;
    if (!watch_armed[stream]) begin
      return;
    end
    name = (stream == STUB) ? "stub" : "cand";
    if (ready === 1'b1) begin
      watch_risen[stream] = 1'b1;
    end else if (watch_risen[stream]) begin
      fail($sformatf("%0s_ready fell after %0d words of the event, before its end-of-event word was taken",
                     name, watch_taken[stream]));
      watch_armed[stream] = 1'b0;
      return;
    end else if (offer) begin
      watch_waited[stream]++;
      if (watch_waited[stream] > READY_RISE_CYCLES) begin
        fail($sformatf("%0s_ready still low %0d cycles after the first word of the event was offered",
                       name, watch_waited[stream]));
        watch_armed[stream] = 1'b0;
        return;
      end
    end
    if (offer && ready === 1'b1) begin
      watch_taken[stream]++;
      if (last) begin
        watch_armed[stream] = 1'b0;
      end
    end
  endtask

  // stub stream
  // Inputs change on the falling edge, and a transfer is decided there, half a cycle
  // before the rising edge that makes it. That holds because every ready is a flip-flop.
  int     stub_index;
  int     stub_limit;
  int     stub_gap;
  bit     stub_gap_loaded;
  int     stub_slot_events;
  longint slot_base;
  int     slot_period;

  always @(negedge clk) begin
    bit offer;
    bit event_start;
    offer = 1'b0;
    if (judging && stub_index < stub_limit && stub_index < stub_count) begin
      if (!stub_gap_loaded) begin
        stub_gap = int'(stub_memory[stub_index][71:64]);
        stub_gap_loaded = 1'b1;
      end
      event_start = (stub_index == 0) || stub_memory[stub_index - 1][63];
      if (stub_gap > 0) begin
        stub_gap--;
      end else if (slot_period == 0 || !event_start || cycle >= slot_base + longint'(stub_slot_events) * slot_period) begin
        offer = 1'b1;
      end
    end
    stub_valid = offer;
    random_state = next_random(random_state);
    stub_data = offer ? stub_memory[stub_index][63:0] : {random_state, ~random_state};
    watch_ready(STUB, offer, stub_ready, stub_memory[stub_index][63]);
    if (offer && stub_ready === 1'b1) begin
      if (stub_memory[stub_index][63]) begin
        stub_slot_events++;
      end
      stub_index++;
      stub_gap_loaded = 1'b0;
    end
  end

  // candidate stream
  int cand_index;
  int cand_limit;
  int cand_gap;
  bit cand_gap_loaded;
  int cand_slot_events;

  always @(negedge clk) begin
    bit offer;
    bit event_start;
    offer = 1'b0;
    if (judging && cand_index < cand_limit && cand_index < cand_count) begin
      if (!cand_gap_loaded) begin
        cand_gap = int'(cand_memory[cand_index][135:128]);
        cand_gap_loaded = 1'b1;
      end
      event_start = (cand_index == 0) || cand_memory[cand_index - 1][127];
      if (cand_gap > 0) begin
        cand_gap--;
      end else if (slot_period == 0 || !event_start || cycle >= slot_base + longint'(cand_slot_events) * slot_period) begin
        offer = 1'b1;
      end
    end
    cand_valid = offer;
    random_state = next_random(random_state);
    cand_data = offer ? cand_memory[cand_index][127:0] : {4{random_state}};
    watch_ready(CAND, offer, cand_ready, cand_memory[cand_index][127]);
    if (offer && cand_ready === 1'b1) begin
      if (cand_memory[cand_index][127]) begin
        cand_slot_events++;
      end
      cand_index++;
      cand_gap_loaded = 1'b0;
    end
  end

  // expected output, by segment
  int segment_start [SEGMENTS];
  int segment_events [SEGMENTS];
  int segment_count;
  int event_header [EVENTS];
  int event_total;

  // output checker state
  int     segment;
  int     segment_event;
  int     header_index;
  int     event_words;
  bit     matched [EVENT_TRACKS];
  longint event_done_cycle [EVENTS];
  int     event_eight_stub [EVENTS];
  int     event_six_stub [EVENTS];
  int     words_received;
  int     tracks_received;
  bit     output_open;
  bit     old_segment_lost;

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  function automatic string track_fields(input logic [127:0] word);
    return $sformatf("eoe %0d tag %0d curv %0d phi0 %0d tanl %0d z0 %0d chi2 %0d/%0d stubs %02h merged %0d missing %02h low %02h",
                     word[127], word[126:123], $signed(word[122:105]), $signed(word[104:87]),
                     $signed(word[86:69]), $signed(word[68:53]), word[52:41], word[40:29],
                     word[28:21], word[20:16], word[15:8], word[7:0]);
  endfunction

  task automatic report_mismatch(input logic [127:0] word, input int count);
    int shown;
    fail($sformatf("track word not expected in event %0d of segment %0d: %0s",
                   segment_event, segment, track_fields(word)));
    shown = 0;
    for (int index = 0; index < count && shown < 4; index++) begin
      if (!matched[index] && expect_memory[header_index + 1 + index][28:21] == word[28:21]) begin
        $display("  expected, same stub mask: %0s", track_fields(expect_memory[header_index + 1 + index]));
        shown++;
      end
    end
    for (int index = 0; index < count && shown < 2; index++) begin
      if (!matched[index]) begin
        $display("  expected, unmatched: %0s", track_fields(expect_memory[header_index + 1 + index]));
        shown++;
      end
    end
  endtask

  // chi-squares against the double-precision fit, LSB 2^-4
  task automatic check_chi_square(input string view, input logic [11:0] value, input logic [11:0] low,
                                  input logic [11:0] high, input logic [127:0] word);
    if (value < low || value > high) begin
      fail($sformatf("event %0d of segment %0d: chi2 %0s %0.4f outside %0.4f to %0.4f of the double fit: %0s",
                     segment_event, segment, view, real'(value) / 16.0, real'(low) / 16.0, real'(high) / 16.0,
                     track_fields(word)));
    end
  endtask

  task automatic finish_event();
    int count;
    count = int'(expect_memory[header_index][15:0]);
    event_done_cycle[segment_event] = cycle;
    header_index += 1 + count;
    segment_event++;
    event_words = 0;
    for (int index = 0; index < EVENT_TRACKS; index++) begin
      matched[index] = 1'b0;
    end
  endtask

  task automatic receive_word(input logic [127:0] word);
    logic [127:0] header;
    logic [47:0]  chi_range;
    logic [3:0]   tag;
    int           count;
    int           found;
    bit           last;
    words_received++;
    if (verbose) begin
      $display("bench: cycle %0d received %0s", cycle, track_fields(word));
    end
    if (segment_event >= segment_events[segment]) begin
      fail($sformatf("track word after the last expected event of segment %0d: %0s", segment, track_fields(word)));
      return;
    end
    header = expect_memory[header_index];
    tag = header[126:123];
    count = int'(header[15:0]);
    if (word[126:123] != tag) begin
      fail($sformatf("event %0d of segment %0d: tag %0d, expected %0d: %0s",
                     segment_event, segment, word[126:123], tag, track_fields(word)));
    end
    if (count == 0) begin
      if (word != {1'b1, tag, 123'b0}) begin
        fail($sformatf("event %0d of segment %0d has no track, framing word expected: %0s",
                       segment_event, segment, track_fields(word)));
      end
      finish_event();
      return;
    end
    last = (event_words == count - 1);
    if (word[127] != last) begin
      fail($sformatf("event %0d of segment %0d: end-of-event bit %0d on word %0d of %0d",
                     segment_event, segment, word[127], event_words + 1, count));
    end
    found = -1;
    for (int index = 0; index < count; index++) begin
      if (!matched[index] && expect_memory[header_index + 1 + index][126:0] == word[126:0]) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      report_mismatch(word, count);
    end else begin
      matched[found] = 1'b1;
      chi_range = range_memory[header_index + 1 + found];
      check_chi_square("r-phi", word[52:41], chi_range[47:36], chi_range[35:24], word);
      check_chi_square("r-z", word[40:29], chi_range[23:12], chi_range[11:0], word);
    end
    tracks_received++;
    if (popcount8(word[28:21]) == 8) begin
      event_eight_stub[segment_event]++;
    end
    if (popcount8(word[28:21]) == 6) begin
      event_six_stub[segment_event]++;
    end
    event_words++;
    if (last || word[127]) begin
      finish_event();
    end
  endtask

  // track port, with its ready pattern
  int           ready_mode;
  int           ready_parameter;
  int           ready_phase;
  bit           track_waiting;
  logic [127:0] track_held;

  always @(negedge clk) begin
    bit ready;
    case (ready_mode)
      READY_RANDOM: begin
        random_state = next_random(random_state);
        ready = (int'(random_state[7:4]) < ready_parameter);
      end
      READY_LOW: ready = 1'b0;
      READY_PERIODIC: begin
        ready = (ready_phase == 0);
        ready_phase = (ready_phase + 1 >= ready_parameter) ? 0 : ready_phase + 1;
      end
      default: ready = 1'b1;
    endcase
    track_ready = ready;
    if (judging && core_reset_cycles == 0 && track_waiting && (track_valid !== 1'b1 || track_data !== track_held)) begin
      fail($sformatf("track word withdrawn or changed before its transfer: %0s", track_fields(track_held)));
    end
    track_waiting = judging && track_valid === 1'b1 && !ready;
    track_held = track_data;
    if (judging && output_open && ready && track_valid === 1'b1) begin
      receive_word(track_data);
    end
  end

  // reset and mode guards
  int core_reset_cycles;
  int ctrl_reset_cycles;
  int mbist_mode_cycles;
  int mbist_low_cycles;
  bit last_phase;
  int divider_cycles;

  always @(negedge clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (!ctrl_rst_n) begin
      ctrl_reset_cycles++;
    end else begin
      ctrl_reset_cycles = 0;
    end
    if (mbist_mode) begin
      mbist_mode_cycles++;
      mbist_low_cycles = 0;
    end else begin
      mbist_mode_cycles = 0;
      mbist_low_cycles++;
    end
    if (judging) begin
      if (core_reset_cycles > CORE_RESET_GRACE) begin
        if (stub_ready !== 1'b0 || cand_ready !== 1'b0 || track_valid !== 1'b0) begin
          fail($sformatf("core reset asserted, stub_ready %b cand_ready %b track_valid %b",
                         stub_ready, cand_ready, track_valid));
        end
      end
      if (mbist_mode_cycles > MBIST_GRACE) begin
        if (stub_ready !== 1'b0 || cand_ready !== 1'b0) begin
          fail($sformatf("mbist_mode high, stub_ready %b cand_ready %b", stub_ready, cand_ready));
        end
      end
      // The fault run's macro models fail on purpose, so there mbist_fail may be high with
      // mbist_mode and must clear after it falls.
      if (mbist_fail !== 1'b0 && !(mbist_fault_run && mbist_fail === 1'b1 && (mbist_mode || mbist_low_cycles <= MBIST_GRACE))) begin
        fail("mbist_fail is high");
      end
      if (!mbist_mode && mbist_low_cycles > MBIST_GRACE && mbist_done !== 1'b0) begin
        fail("mbist_done is high with mbist_mode low");
      end
      if (!core_rst_n && !ctrl_rst_n) begin
        divider_cycles = 0;
      end else if (divider_cycles < DIVIDER_GRACE) begin
        divider_cycles++;
      end else if (ctrl_phase !== 1'b0 && ctrl_phase !== 1'b1) begin
        fail("ctrl_phase is unknown");
      end else if (ctrl_phase == last_phase) begin
        fail("ctrl_phase did not toggle");
      end
      last_phase = ctrl_phase;
    end
  end

  // AXI inputs change in the first core cycle of a ctrl_clk period and handshakes are
  // judged in the second, just before the ctrl_clk edge, so a ready that follows its
  // valid within the cycle is still seen.
  // ctrl_clk alignment
  task automatic ctrl_drive_point();
    do begin
      @(negedge clk);
    end while (ctrl_phase !== 1'b0);
  endtask

  task automatic ctrl_sample_point();
    do begin
      @(negedge clk);
    end while (ctrl_phase !== 1'b1);
  endtask

  // no AXI handshake while the control reset is asserted
  always @(negedge clk) begin
    if (judging && ctrl_reset_cycles > CTRL_RESET_GRACE) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail($sformatf("control reset asserted, awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end
  end

  int axi_busy;
  int unsigned axi_delay_state;

  // A response seen before its ready rises must stay until the transfer.
  task automatic response_wait(ref logic response_valid, input string name);
    int delay;
    bit seen;
    axi_delay_state = axi_delay_state * 1103515245 + 12345;
    delay = (axi_delay_state >>> 16) & 3;
    seen = 1'b0;
    repeat (delay) begin
      ctrl_sample_point();
      if (seen && response_valid !== 1'b1) begin
        fail($sformatf("axi_%0s withdrawn before its ready", name));
      end
      seen = seen || response_valid === 1'b1;
      ctrl_drive_point();
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int waited;
    int lead;
    axi_busy++;

    // address and data together, or either one a ctrl_clk cycle ahead
    axi_delay_state = axi_delay_state * 1103515245 + 12345;
    lead = (axi_delay_state >>> 16) % 3;
    ctrl_drive_point();
    axi_awvalid = (lead != 2);
    axi_awaddr = address;
    axi_wvalid = (lead != 1);
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      ctrl_sample_point();
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      ctrl_drive_point();
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      if (address_done) begin
        axi_awaddr = 12'hFFF;
      end
      if (data_done) begin
        axi_wdata = 32'hDEAD_BEEF;
        axi_wstrb = 4'hF;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h not taken", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_busy--;
        return;
      end
    end
    response_wait(axi_bvalid, "bvalid");
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      ctrl_sample_point();
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== 2'b00) begin
          fail($sformatf("AXI write to %03h: bresp %b", address, axi_bresp));
        end
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h: no response", address));
        break;
      end
    end
    ctrl_drive_point();
    axi_bready = 1'b0;
    axi_busy--;
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    axi_busy++;
    ctrl_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      ctrl_sample_point();
      if (axi_arready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h not taken", address));
        axi_arvalid = 1'b0;
        axi_busy--;
        return;
      end
    end
    ctrl_drive_point();
    axi_arvalid = 1'b0;
    axi_araddr = 12'hFFF;
    response_wait(axi_rvalid, "rvalid");
    axi_rready = 1'b1;
    waited = 0;
    forever begin
      ctrl_sample_point();
      if (axi_rvalid === 1'b1) begin
        if (axi_rresp !== 2'b00) begin
          fail($sformatf("AXI read of %03h: rresp %b", address, axi_rresp));
        end
        if (axi_rdata !== expected) begin
          fail($sformatf("AXI read of %03h: %08h, expected %08h", address, axi_rdata, expected));
        end
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h: no data", address));
        break;
      end
    end
    ctrl_drive_point();
    axi_rready = 1'b0;
    axi_busy--;
  endtask

  // stray AXI responses
  always @(negedge clk) begin
    if (judging && ctrl_phase === 1'b1 && ctrl_rst_n) begin
      if (axi_bvalid === 1'b1 && !axi_bready && axi_busy == 0) begin
        fail("axi_bvalid without a write");
      end
      if (axi_rvalid === 1'b1 && !axi_rready && axi_busy == 0) begin
        fail("axi_rvalid without a read");
      end
    end
  end

  // throughput figures
  int measure_kind;
  int measure_first;
  int measure_last;

  task automatic print_figures();
    longint cycles;
    int     tracks;
    real    figure;
    if (measure_kind == 0) begin
      return;
    end
    if (measure_last >= segment_event || measure_first >= measure_last) begin
      fail("throughput window not reached");
      return;
    end
    cycles = event_done_cycle[measure_last] - event_done_cycle[measure_first];
    tracks = 0;
    for (int index = measure_first + 1; index <= measure_last; index++) begin
      tracks += (measure_kind == 1) ? event_eight_stub[index] : event_six_stub[index];
    end
    if (tracks == 0 || cycles <= 0) begin
      fail("no tracks in the throughput window");
      return;
    end
    if (measure_kind == 1) begin
      figure = real'(tracks) * SLOT_CYCLES / real'(cycles);
      $display("FIGURE tracks_per_slot %0.2f", figure);
    end else begin
      figure = real'(cycles) / real'(tracks);
      $display("FIGURE cycles_per_six_stub_track %0.3f", figure);
    end
    $display("bench: %0d tracks over %0d cycles, events %0d to %0d", tracks, cycles, measure_first + 1, measure_last);

    // A lane that never takes work still returns every track, so only the throughput shows it.
    if (measure_kind == 1 && figure < TRACKS_PER_SLOT_MIN) begin
      fail($sformatf("%0.2f eight-stub tracks per slot, below the target of %0.0f", figure, TRACKS_PER_SLOT_MIN));
    end
    if (measure_kind != 1 && figure > SIX_STUB_CYCLES_MAX) begin
      fail($sformatf("%0.3f cycles per six-stub track, above the target of %0.1f", figure, SIX_STUB_CYCLES_MAX));
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle - test_start_cycle > watchdog_cycles) begin
      $display("BENCH FAIL [%0s] watchdog at cycle %0d: script %0d, stubs %0d/%0d, candidates %0d/%0d, segment %0d event %0d of %0d, %0d words",
               test_name, cycle, script_index, stub_index, stub_limit, cand_index, cand_limit,
               segment, segment_event, segment_events[segment], event_words);
      $finish;
    end
  end

  // case files
  task automatic load_case();
    logic [63:0] command;
    int          index;
    int          header;
    $readmemh({case_prefix, ".script.hex"}, script_memory);
    command = script_memory[0];
    if (command[63:56] != OP_HEADER) begin
      $display("BENCH FAIL [%0s] %0s.script.hex missing or without its header", test_name, case_prefix);
      $finish;
    end
    window_depth = int'(command[55:44]);
    watchdog_cycles = longint'(command[31:0]);
    command = script_memory[1];
    stub_count = int'(command[31:16]);
    cand_count = int'(command[15:0]);
    expect_count = int'(command[55:32]);
    if (stub_count > 0) begin
      $readmemh({case_prefix, ".stub.hex"}, stub_memory, 0, stub_count - 1);
    end
    if (cand_count > 0) begin
      $readmemh({case_prefix, ".cand.hex"}, cand_memory, 0, cand_count - 1);
    end
    if (expect_count > 0) begin
      $readmemh({case_prefix, ".expect.hex"}, expect_memory, 0, expect_count - 1);
      for (int entry = 0; entry < expect_count; entry++) begin
        range_memory[entry] = RANGE_UNLOADED;
      end
      $readmemh({case_prefix, ".chi2.hex"}, range_memory, 0, expect_count - 1);
    end
    for (int entry = 0; entry < expect_count; entry++) begin
      if (range_memory[entry][47:36] > range_memory[entry][35:24] || range_memory[entry][23:12] > range_memory[entry][11:0]) begin
        $display("BENCH FAIL [%0s] %0s.chi2.hex missing, short or malformed at word %0d", test_name, case_prefix, entry);
        $finish;
      end
    end

    // index the segments and events
    segment_count = 0;
    event_total = 0;
    index = 0;
    while (index < expect_count) begin
      header = index;
      if (expect_memory[index][127] !== 1'b1) begin
        $display("BENCH FAIL [%0s] expected output malformed at word %0d", test_name, index);
        $finish;
      end
      if (expect_memory[index][122:120] == 3'b001) begin
        segment_start[segment_count] = index + 1;
        segment_events[segment_count] = int'(expect_memory[index][15:0]);
        segment_count++;
        index++;
      end else begin
        event_header[event_total] = header;
        event_total++;
        index += 1 + int'(expect_memory[index][15:0]);
      end
    end
    $display("bench: %0s: %0d stub words, %0d candidate words, %0d segments, %0d events, window %0d",
             test_name, stub_count, cand_count, segment_count, event_total, window_depth);
  endtask

  task automatic open_segment(input int number);
    if (number >= segment_count) begin
      fail($sformatf("segment %0d not in the expected output", number));
      return;
    end
    if (number != segment) begin
      $display("bench: segment %0d closed after %0d of %0d events", segment, segment_event, segment_events[segment]);
    end
    segment = number;
    segment_event = 0;
    header_index = segment_start[number];
    event_words = 0;
    for (int index = 0; index < EVENT_TRACKS; index++) begin
      matched[index] = 1'b0;
    end
    for (int index = 0; index < EVENTS; index++) begin
      event_eight_stub[index] = 0;
      event_six_stub[index] = 0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // script interpreter
  task automatic run_script();
    logic [63:0] command;
    logic [7:0]  opcode;
    logic [11:0] field_a;
    logic [11:0] field_b;
    logic [31:0] field_c;
    longint      started;
    int          target;
    int          stub_first;
    int          cand_first;
    longint      latency;
    script_index = 2;
    forever begin
      command = script_memory[script_index];
      opcode = command[63:56];
      field_a = command[55:44];
      field_b = command[43:32];
      field_c = command[31:0];
      script_index++;
      case (opcode)
        OP_END: begin
          return;
        end
        OP_LIMIT: begin
          // Both drivers see limits set after a rising edge at the same falling edge, so
          // the two streams start offering in the same cycle.
          if (field_a[0]) begin
            @(posedge clk);
          end
          stub_limit = int'(field_c[31:16]);
          cand_limit = int'(field_c[15:0]);
        end
        OP_WAIT_SENT: begin
          while ((!field_a[0] && stub_index < stub_limit) || (!field_a[1] && cand_index < cand_limit)) begin
            @(negedge clk);
          end
          wait_cycles(1);
        end
        OP_WAIT_PROGRESS: begin
          started = cycle;
          while (stub_index < int'(field_c[31:16]) || cand_index < int'(field_c[15:0])) begin
            @(negedge clk);
            if (cycle - started > PROGRESS_TIMEOUT) begin
              fail($sformatf("streams did not reach words %0d and %0d", field_c[31:16], field_c[15:0]));
              break;
            end
          end
          wait_cycles(int'(field_a));
          stub_limit = stub_index;
          cand_limit = cand_index;
          $display("bench: streams stopped at stub word %0d and candidate word %0d", stub_index, cand_index);
        end
        OP_WAIT_TAKEN: begin
          started = cycle;
          stub_first = stub_index;
          cand_first = cand_index;
          while (stub_index < int'(field_c[31:16]) || cand_index < int'(field_c[15:0])) begin
            @(negedge clk);
            if (cycle - started > longint'(field_a)) begin
              fail($sformatf("after %0d cycles %0d of %0d stub words and %0d of %0d candidate words taken (stub_ready %b, cand_ready %b)",
                             field_a, stub_index - stub_first, int'(field_c[31:16]) - stub_first,
                             cand_index - cand_first, int'(field_c[15:0]) - cand_first, stub_ready, cand_ready));
              break;
            end
          end

          // the last word counted is taken at the next rising edge
          wait_cycles(1);
        end
        OP_READY_WATCH: begin
          for (int stream = 0; stream < 2; stream++) begin
            if (field_a[stream]) begin
              watch_armed[stream] = 1'b1;
              watch_risen[stream] = 1'b0;
              watch_waited[stream] = 0;
              watch_taken[stream] = 0;
            end
          end
        end
        OP_WAIT_CYCLES: begin
          wait_cycles(int'(field_c));
        end
        OP_WAIT_DRAIN: begin
          started = cycle;
          target = (field_a == 0) ? segment_events[segment] : int'(field_a);
          while (segment_event < target) begin
            @(negedge clk);
            if (cycle - started > longint'(field_c)) begin
              fail($sformatf("output of segment %0d stopped at event %0d of %0d after %0d words of it",
                             segment, segment_event, target, event_words));
              break;
            end
          end
        end
        OP_AXI_WRITE: begin
          axi_write(field_a, field_c, field_b[3:0]);
        end
        OP_AXI_READ: begin
          axi_read(field_a, field_c);
        end
        OP_AXI_WRITE_BACKGROUND: begin
          fork
            axi_write(field_a, field_c, field_b[3:0]);
          join_none
          #0;
        end
        OP_AXI_READ_BACKGROUND: begin
          fork
            axi_read(field_a, field_c);
          join_none
          #0;
        end
        OP_AXI_WAIT: begin
          while (axi_busy != 0) begin
            @(negedge clk);
          end
        end
        OP_CORE_RESET: begin
          @(negedge clk);
          core_rst_n = field_a[0];
        end
        OP_CTRL_RESET: begin
          @(negedge clk);
          ctrl_rst_n = field_a[0];
        end
        OP_SEGMENT: begin
          open_segment(int'(field_c));
        end
        OP_SLOT: begin
          slot_period = int'(field_c);
          slot_base = cycle;
          stub_slot_events = 0;
          cand_slot_events = 0;
        end
        OP_READY_MODE: begin
          ready_mode = int'(field_a);
          ready_parameter = int'(field_c);
          ready_phase = 0;
        end
        OP_MBIST_MODE: begin
          @(negedge clk);
          mbist_mode = field_a[0];
        end
        OP_MBIST_START: begin
          @(negedge clk);
          if (field_a[0] && !mbist_start && mbist_mode) begin
            mbist_start_cycle = cycle;
          end
          mbist_start = field_a[0];
        end
        OP_MBIST_WAIT: begin
          started = cycle;
          while (mbist_done !== 1'b1) begin
            @(negedge clk);
            if (cycle - started > longint'(field_c)) begin
              fail("mbist_done did not rise");
              break;
            end
          end
          $display("bench: memory test done %0d cycles after mbist_start", cycle - mbist_start_cycle);
          if (cycle - mbist_start_cycle < MARCH_OPERATIONS) begin
            fail($sformatf("mbist_done %0d cycles after mbist_start, March C- needs %0d operations",
                           cycle - mbist_start_cycle, MARCH_OPERATIONS));
          end
        end
        OP_MBIST_EXPECT: begin
          if (mbist_done !== field_a[0] || mbist_fail !== field_a[1]) begin
            fail($sformatf("mbist_done %b mbist_fail %b, expected %b %b", mbist_done, mbist_fail, field_a[0], field_a[1]));
          end
        end
        OP_MEASURE: begin
          measure_kind = int'(field_a);
          measure_first = int'(field_c[31:16]);
          measure_last = int'(field_c[15:0]);
        end
        OP_LATENCY: begin
          // A unit with no work is clock gated and keeps its state, so an event sent again
          // after the same steps must take exactly as long, however long the stall before it.
          if (!field_a[0]) begin
            latency_start = cycle;
          end else if (segment_event == 0) begin
            fail("latency: no event of the segment has left");
          end else begin
            latency = event_done_cycle[segment_event - 1] - latency_start;
            $display("bench: event %0d of segment %0d left %0d cycles after its release", segment_event - 1, segment, latency);
            if (latency_first < 0) begin
              latency_first = latency;
            end else if (latency != latency_first) begin
              fail($sformatf("the repeated event left %0d cycles after its release, %0d the first time", latency, latency_first));
            end
          end
        end
        default: begin
          fail($sformatf("unknown script command %016h at %0d", command, script_index - 1));
          return;
        end
      endcase
    end
  endtask

  // bench state at the start of each test
  task automatic start_test();
    test_start_cycle = cycle;
    test_errors = 0;
    mbist_start_cycle = cycle;
    judging = 1'b0;
    output_open = 1'b0;
    divider_cycles = 0;
    random_state = 32'h1234_5678;
    stub_index = 0;
    stub_limit = 0;
    stub_gap = 0;
    stub_gap_loaded = 1'b0;
    stub_slot_events = 0;
    cand_index = 0;
    cand_limit = 0;
    cand_gap = 0;
    cand_gap_loaded = 1'b0;
    cand_slot_events = 0;
    slot_base = 0;
    slot_period = 0;
    for (int stream = 0; stream < 2; stream++) begin
      watch_armed[stream] = 1'b0;
      watch_risen[stream] = 1'b0;
      watch_waited[stream] = 0;
      watch_taken[stream] = 0;
    end
    segment = 0;
    segment_event = 0;
    header_index = 0;
    event_words = 0;
    words_received = 0;
    tracks_received = 0;
    ready_mode = READY_ALWAYS;
    ready_parameter = 0;
    ready_phase = 0;
    track_waiting = 1'b0;
    track_held = '0;
    axi_busy = 0;
    axi_delay_state = 7;
    measure_kind = 0;
    measure_first = 0;
    measure_last = 0;
    latency_start = 0;
    latency_first = -1;
    watchdog_cycles = 0;
    segment_count = 0;
    for (int index = 0; index < SEGMENTS; index++) begin
      segment_events[index] = 0;
      segment_start[index] = 0;
    end
  endtask

  // both resets, as at power-up
  task automatic reset_engine();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wait_cycles(INITIAL_RESET_GRACE);
    repeat (INITIAL_RESET_CYCLES - INITIAL_RESET_GRACE) begin
      @(negedge clk);
      if (stub_ready !== 1'b0 || cand_ready !== 1'b0 || track_valid !== 1'b0 || axi_awready !== 1'b0 ||
          axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail($sformatf("both resets asserted, ready %b%b%b%b%b valid %b%b%b (stub cand aw w ar, track b r)",
                       stub_ready, cand_ready, axi_awready, axi_wready, axi_arready,
                       track_valid, axi_bvalid, axi_rvalid));
      end
    end
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    judging = 1'b1;
    output_open = 1'b1;
  endtask

  task automatic finish_test();

    // nothing more may leave
    wait_cycles(64);
    if (segment_event < segment_events[segment]) begin
      fail($sformatf("segment %0d ended after %0d of %0d events", segment, segment_event, segment_events[segment]));
    end
    if (segment != segment_count - 1) begin
      fail($sformatf("script ended in segment %0d of %0d", segment, segment_count));
    end
    print_figures();
    $display("bench: %0s: %0d track words, %0d tracks, %0d cycles, %0d errors",
             test_name, words_received, tracks_received, cycle - test_start_cycle, test_errors);
  endtask

  // main sequence
  initial begin
    string tests;
    string names [$];
    int    first;
    cycle = 0;
    errors = 0;
    core_reset_cycles = 0;
    ctrl_reset_cycles = 0;
    mbist_mode_cycles = 0;
    mbist_low_cycles = 0;
    last_phase = 1'b0;

    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    stub_valid = 1'b0;
    stub_data = '0;
    cand_valid = 1'b0;
    cand_data = '0;
    track_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;

    // The sign-off takes at most twelve runs, so +test= may name several short cases,
    // separated by commas. Each starts from both resets, as at power-up.
    verbose = $test$plusargs("verbose");
    mbist_fault_run = $test$plusargs("mbist_fault");
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    first = 0;
    for (int position = 0; position <= tests.len(); position++) begin
      if (position == tests.len() || tests[position] == ",") begin
        names.push_back(tests.substr(first, position - 1));
        first = position + 1;
      end
    end
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));

    foreach (names[number]) begin
      test_name = names[number];
      start_test();
      case_prefix = {case_folder, "/", test_name};
      load_case();
      open_segment(0);
      reset_engine();
      run_script();
      finish_test();
    end

    test_name = tests;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%0s] %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
