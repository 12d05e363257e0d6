// Two copies of the lane configuration, written over the cfg_ port

module kf_config
  import kf_config_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic        write_copy,
  input  logic [4:0]  write_address,
  input  logic [15:0] write_data,
  output logic [15:0] word [2][20]
);

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar w = 0; w < 20; w++) begin : g_word
      logic        word_clk;
      logic [15:0] value;

      opaleye_clock_gate u_gate (
        .clk(clk),
        .enable((write && write_copy == 1'(c) && write_address == 5'(w)) || !rst_n),
        .test_mode(test_mode),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          value <= CFG_RESET_WORDS[16 * w +: 16];
        end else begin
          value <= write_data;
        end
      end

      assign word[c][w] = value;
    end
  end

endmodule
