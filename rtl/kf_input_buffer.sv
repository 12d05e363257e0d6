// Dispatch word buffer of the refit lane, 16 entries, one word credit per freed entry

module kf_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write,
  input  logic [123:0] write_word,
  output logic         head_valid,
  output logic [123:0] head_word,
  input  logic         pop,
  output logic         word_credit
);

  localparam int DEPTH = 16;

  logic [123:0] entry [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   count;

  // entries, each behind its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [123:0] value;

    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable((write && write_pointer == 4'(i)) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_word;
    end

    assign entry[i] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      word_credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(write) - 5'(pop);
      word_credit <= pop;
    end
  end

  assign head_valid = count != 5'd0;
  assign head_word = entry[read_pointer];

endmodule
