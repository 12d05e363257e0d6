// West stream port: input register and one holding stage on the balanced branch
//
// The port valid is registered every cycle as the wake-up request, and a word
// is accepted only while ready (a flop) is high. Ready rises one cycle after a
// request or a held word is seen, so the root gate behind the port, which is
// opened by the same request, is always open while ready is high. The head is
// the holding stage when it is full, else the input register, and a word that
// is not taken moves into the holding stage, so two words are in flight at most.

module opaleye_input_port #(
  parameter int WIDTH = 64,
  parameter int EOE = 63
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             both_rst_n,
  input  logic             test_mode,
  input  logic             allow,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take,
  output logic             wake,
  output logic             mid_event
);

  logic             request;
  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             accept;
  logic             in_clk;
  logic             hold_clk;
  logic             hold_load;
  logic             hold_valid_next;
  logic             in_valid_next;

  assign accept = port_valid && port_ready;

  // request and input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      request <= port_valid;
      in_valid <= in_valid_next;
    end
  end

  opaleye_clock_gate u_in_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_mode(test_mode),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= port_data;
  end

  // head
  assign head_valid = hold_valid || in_valid;
  assign head_data = hold_valid ? hold_data : in_data;

  // A word stays in the input register only while the holding stage is full
  // and not taken, and ready is low then.
  assign in_valid_next = accept || (in_valid && hold_valid && !head_take);

  // holding stage
  assign hold_load = in_valid && (hold_valid ? head_take : !head_take);

  always_comb begin
    if (hold_valid) begin
      hold_valid_next = !head_take || in_valid;
    end else begin
      hold_valid_next = in_valid && !head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  opaleye_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load || !rst_n),
    .test_mode(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  // registered ready
  assign wake = request || head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= allow && wake && !(in_valid_next && hold_valid_next);
    end
  end

  // Mid-event flag of the upstream source. It keeps its state through a reset
  // of either domain alone, so the words left of an interrupted event can be
  // discarded after a core reset.
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      mid_event <= 1'b0;
    end else if (accept) begin
      mid_event <= !port_data[EOE];
    end
  end

endmodule
