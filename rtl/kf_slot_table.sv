// Per-track-slot record: seed and event of the leader, masks and member count of the group

module kf_slot_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        lead_write,
  input  logic [3:0]  lead_slot,
  input  logic [58:0] lead_seed,
  input  logic        lead_copy,
  input  logic [3:0]  lead_tag,
  input  logic [2:0]  lead_event,

  input  logic        end_write,
  input  logic [3:0]  end_slot,
  input  logic [7:0]  end_stub_mask,
  input  logic [7:0]  end_missing,
  input  logic [4:0]  end_merged,

  output logic [58:0] seed [16],
  output logic        copy [16],
  output logic [3:0]  tag [16],
  output logic [2:0]  event_number [16],
  output logic [7:0]  stub_mask [16],
  output logic [7:0]  missing [16],
  output logic [4:0]  merged [16]
);

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        lead_clk;
    logic        end_clk;
    logic [58:0] seed_value;
    logic        copy_value;
    logic [3:0]  tag_value;
    logic [2:0]  event_value;
    logic [7:0]  stub_mask_value;
    logic [7:0]  missing_value;
    logic [4:0]  merged_value;

    opaleye_clock_gate u_lead_gate (
      .clk(clk),
      .enable((lead_write && lead_slot == 4'(s)) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(lead_clk)
    );

    opaleye_clock_gate u_end_gate (
      .clk(clk),
      .enable((end_write && end_slot == 4'(s)) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(end_clk)
    );

    always_ff @(posedge lead_clk) begin
      seed_value <= lead_seed;
      copy_value <= lead_copy;
      tag_value <= lead_tag;
      event_value <= lead_event;
    end

    always_ff @(posedge end_clk) begin
      stub_mask_value <= end_stub_mask;
      missing_value <= end_missing;
      merged_value <= end_merged;
    end

    assign seed[s] = seed_value;
    assign copy[s] = copy_value;
    assign tag[s] = tag_value;
    assign event_number[s] = event_value;
    assign stub_mask[s] = stub_mask_value;
    assign missing[s] = missing_value;
    assign merged[s] = merged_value;
  end

endmodule
