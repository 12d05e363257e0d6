// AXI4-Lite slave on ctrl_clk with the configuration registers and the read mux
//
// Write address and data are taken independently and the write is done once
// both are held, then the response is given. A read is answered in the cycle
// after its address is taken. The configuration registers are read by the core
// directly, because both clocks come from one tree.

module opaleye_axi
  import opaleye_pkg::*;
  import kf_config_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // registers to the core
  output logic [3:0]            cfg_threshold,
  output logic [CFG_WORDS*CFG_DATA_BITS-1:0] cfg_words,
  output logic                  counter_clear,

  // read-only values
  input  logic [31:0]           events,
  input  logic [31:0]           candidates,
  input  logic [31:0]           groups,
  input  logic [31:0]           tracks,
  input  logic [31:0]           missing,
  input  logic [31:0]           overflow,
  input  logic [31:0]           dropped,
  input  logic [2:0]            mbist_status
);

  localparam logic [11:0] THRESHOLD_ADDR = 12'h000;
  localparam logic [11:0] CFG_FIRST_ADDR = 12'h010;
  localparam logic [11:0] CFG_LAST_ADDR = 12'h05C;
  localparam logic [11:0] EVENTS_ADDR = 12'h100;
  localparam logic [11:0] CANDIDATES_ADDR = 12'h104;
  localparam logic [11:0] GROUPS_ADDR = 12'h108;
  localparam logic [11:0] TRACKS_ADDR = 12'h10C;
  localparam logic [11:0] MISSING_ADDR = 12'h110;
  localparam logic [11:0] OVERFLOW_ADDR = 12'h114;
  localparam logic [11:0] DROPPED_ADDR = 12'h118;
  localparam logic [11:0] CLEAR_ADDR = 12'h120;
  localparam logic [11:0] MBIST_STATUS_ADDR = 12'h200;

  logic                     write_address_held;
  logic [11:0]              write_address;
  logic                     write_data_held;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic                     write_do;
  logic                     write_address_next;
  logic                     write_data_next;
  logic                     bvalid_next;
  logic                     address_clk;
  logic                     data_clk;
  logic                     read_take;
  logic                     read_clk;
  logic [31:0]              read_value;
  logic [11:0]              read_word;
  logic                     handshake_clk;
  logic                     handshake_enable;
  logic                     address_ready;
  logic                     data_ready;
  logic                     read_ready;
  logic                     write_is_cfg;
  logic [4:0]               write_cfg_index;
  logic [3:0]               threshold_written;
  logic [3:0]               threshold_clamped;
  logic                     threshold_clk;
  logic [CFG_DATA_BITS-1:0] cfg_word [CFG_WORDS];
  logic                     read_is_cfg;
  logic [4:0]               read_cfg_index;

  // write channels
  assign write_do = write_address_held && write_data_held && !axi_bvalid;
  assign write_address_next = (write_address_held && !write_do) || (axi_awvalid && axi_awready);
  assign write_data_next = (write_data_held && !write_do) || (axi_wvalid && axi_wready);
  assign bvalid_next = write_do || (axi_bvalid && !axi_bready);
  assign read_take = axi_arvalid && axi_arready;

  assign handshake_enable = !rst_n || axi_awvalid || axi_wvalid || axi_arvalid || write_address_held || write_data_held || axi_bvalid || axi_rvalid || counter_clear || !address_ready || !data_ready || !read_ready;

  opaleye_clock_gate u_handshake_gate (
    .clk(clk),
    .enable(handshake_enable),
    .test_mode(test_mode),
    .gated_clk(handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      address_ready <= !write_address_next;
      data_ready <= !write_data_next;
      axi_bvalid <= bvalid_next;
      read_ready <= !(read_take || (axi_rvalid && !axi_rready));
      axi_rvalid <= read_take || (axi_rvalid && !axi_rready);
      counter_clear <= write_do && write_address == CLEAR_ADDR && write_strobe[0] && write_data[0];
    end
  end

  // The readies fall with the reset flop itself, so no transfer is taken at the
  // edge that puts the slave into reset.
  assign axi_awready = address_ready && rst_n;
  assign axi_wready = data_ready && rst_n;
  assign axi_arready = read_ready && rst_n;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  opaleye_clock_gate u_address_gate (
    .clk(clk),
    .enable(!rst_n || (axi_awvalid && axi_awready)),
    .test_mode(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= {axi_awaddr[11:2], 2'b00};
  end

  opaleye_clock_gate u_data_gate (
    .clk(clk),
    .enable(!rst_n || (axi_wvalid && axi_wready)),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // threshold, clamped into 1..8
  assign threshold_written = write_strobe[0] ? write_data[3:0] : cfg_threshold;

  always_comb begin
    if (threshold_written == 4'd0) begin
      threshold_clamped = 4'd1;
    end else if (threshold_written > 4'd8) begin
      threshold_clamped = 4'd8;
    end else begin
      threshold_clamped = threshold_written;
    end
  end

  opaleye_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(!rst_n || (write_do && write_address == THRESHOLD_ADDR)),
    .test_mode(test_mode),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      cfg_threshold <= 4'd4;
    end else begin
      cfg_threshold <= threshold_clamped;
    end
  end

  // lane configuration words, contiguous from 0x010
  assign write_is_cfg = write_address >= CFG_FIRST_ADDR && write_address <= CFG_LAST_ADDR;
  assign write_cfg_index = 5'((write_address - CFG_FIRST_ADDR) >> 2);

  for (genvar i = 0; i < CFG_WORDS; i++) begin : g_cfg
    logic                     word_clk;
    logic [CFG_DATA_BITS-1:0] word;

    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_do && write_is_cfg && write_cfg_index == 5'(i))),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= CFG_RESET_WORDS[i*CFG_DATA_BITS +: CFG_DATA_BITS];
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (write_strobe[b]) begin
            word[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end

    assign cfg_word[i] = word;
    assign cfg_words[i*CFG_DATA_BITS +: CFG_DATA_BITS] = word;
  end

  // read mux, word addressed
  assign read_word = {axi_araddr[11:2], 2'b00};
  assign read_is_cfg = read_word >= CFG_FIRST_ADDR && read_word <= CFG_LAST_ADDR;
  assign read_cfg_index = 5'((read_word - CFG_FIRST_ADDR) >> 2);

  always_comb begin
    read_value = 32'd0;
    if (read_word == THRESHOLD_ADDR) begin
      read_value = 32'(cfg_threshold);
    end
    if (read_is_cfg) begin
      read_value = 32'(cfg_word[read_cfg_index]);
    end
    case (read_word)
      EVENTS_ADDR: read_value = events;
      CANDIDATES_ADDR: read_value = candidates;
      GROUPS_ADDR: read_value = groups;
      TRACKS_ADDR: read_value = tracks;
      MISSING_ADDR: read_value = missing;
      OVERFLOW_ADDR: read_value = overflow;
      DROPPED_ADDR: read_value = dropped;
      MBIST_STATUS_ADDR: read_value = 32'(mbist_status);
      default: ;
    endcase
  end

  opaleye_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_take || !rst_n),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_value;
  end

endmodule
