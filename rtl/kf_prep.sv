// Measurement preparation of the refit lane.
// Finished unions queue here by slot. Each queued track is given to one of the seven ring
// positions, and its stubs are read from the merged stub list in layer order, one per cycle,
// into that position's two entries (current and next) of the r-phi and r-z coordinate files.
// A track without stubs gets one skip entry so that its seed still goes round the ring.

module kf_prep (
  input  logic         clk,
  input  logic         rst_n,

  // finished unions
  input  logic         push_valid,
  input  logic [3:0]   push_slot,
  input  logic [7:0]   slot_stub_mask [16],

  // merged stub list
  output logic         list_ren,
  output logic         list_rsel,
  output logic [5:0]   list_raddr,
  input  logic [63:0]  list_rdata [2],

  // coordinate files
  output logic         entry_wen,
  output logic [4:0]   entry_waddr,
  output logic [45:0]  entry_rphi,
  output logic [45:0]  entry_rz,

  // entries consumed by the ring
  input  logic         pop_valid,
  input  logic [2:0]   pop_position,
  output logic [6:0]   ready,
  output logic [6:0]   read_pointer,

  output logic         busy
);

  localparam int POSITIONS = 7;

  typedef struct packed {
    logic       valid;
    logic [2:0] position;
    logic       pointer;
    logic [3:0] slot;
    logic [2:0] layer;
    logic       first;
    logic       last;
    logic       skip;
  } issue_t;

  // queue of finished unions
  logic [3:0] queue [16];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [4:0] queue_count;
  logic [3:0] queue_slot;
  logic [7:0] queue_mask;
  logic       assign_valid;

  assign queue_slot = queue[queue_read];
  assign queue_mask = slot_stub_mask[queue_slot];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[queue_write] <= push_slot;
    end
  end

  // ring positions
  logic       open [POSITIONS];
  logic [3:0] slot [POSITIONS];
  logic [7:0] remaining [POSITIONS];
  logic       started [POSITIONS];
  logic [1:0] fill [POSITIONS];
  logic [1:0] written [POSITIONS];
  logic       write_pointer [POSITIONS];

  logic       issue_found;
  logic [2:0] issue_position;
  logic       free_found;
  logic [2:0] free_position;

  always_comb begin
    issue_found = 1'b0;
    issue_position = '0;
    free_found = 1'b0;
    free_position = '0;
    for (int t = POSITIONS - 1; t >= 0; t--) begin
      if (open[t] && fill[t] != 2'd2) begin
        issue_found = 1'b1;
        issue_position = 3'(t);
      end
      if (!open[t]) begin
        free_found = 1'b1;
        free_position = 3'(t);
      end
    end
  end

  assign assign_valid = queue_count != 5'd0 && free_found;

  // next stub of the chosen position
  issue_t     issue_d;
  logic [7:0] issue_remaining;
  logic [7:0] issue_lowest;
  logic [2:0] issue_layer;

  assign issue_remaining = remaining[issue_position];
  assign issue_lowest = issue_remaining & (~issue_remaining + 8'd1);

  always_comb begin
    issue_layer = '0;
    for (int l = 7; l >= 0; l--) begin
      if (issue_remaining[l]) begin
        issue_layer = 3'(l);
      end
    end
    issue_d.valid = issue_found;
    issue_d.position = issue_position;
    issue_d.pointer = write_pointer[issue_position];
    issue_d.slot = slot[issue_position];
    issue_d.layer = issue_layer;
    issue_d.first = !started[issue_position];
    issue_d.last = (issue_remaining & ~issue_lowest) == 8'd0;
    issue_d.skip = issue_remaining == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      for (int t = 0; t < POSITIONS; t++) begin
        open[t] <= 1'b0;
        fill[t] <= '0;
        written[t] <= '0;
        write_pointer[t] <= 1'b0;
        read_pointer[t] <= 1'b0;
      end
    end else begin
      if (push_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (assign_valid) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(push_valid) - 5'(assign_valid);
      for (int t = 0; t < POSITIONS; t++) begin
        if (assign_valid && free_position == 3'(t)) begin
          open[t] <= 1'b1;
        end else if (issue_d.valid && issue_position == 3'(t) && issue_d.last) begin
          open[t] <= 1'b0;
        end
        if (issue_d.valid && issue_position == 3'(t)) begin
          write_pointer[t] <= !write_pointer[t];
        end
        if (pop_valid && pop_position == 3'(t)) begin
          read_pointer[t] <= !read_pointer[t];
        end
        fill[t] <= fill[t] + 2'(issue_d.valid && issue_position == 3'(t))
                 - 2'(pop_valid && pop_position == 3'(t));
        written[t] <= written[t] + 2'(entry_wen && entry_waddr[3:1] == 3'(t))
                    - 2'(pop_valid && pop_position == 3'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < POSITIONS; t++) begin
      if (assign_valid && free_position == 3'(t)) begin
        slot[t] <= queue_slot;
        remaining[t] <= queue_mask;
        started[t] <= 1'b0;
      end else if (issue_d.valid && issue_position == 3'(t)) begin
        remaining[t] <= issue_remaining & ~issue_lowest;
        started[t] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < POSITIONS; t++) begin
      ready[t] = written[t] != 2'd0;
    end
  end

  // list read, then coordinate write
  issue_t      issue_q1;
  issue_t      issue_q2;
  issue_t      issue_q3;
  logic [48:0] stub_q3;

  assign list_ren = issue_q1.valid && !issue_q1.skip;
  assign list_rsel = issue_q1.slot[3];
  assign list_raddr = {issue_q1.slot[2:0], issue_q1.layer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q1 <= '0;
      issue_q2 <= '0;
      issue_q3 <= '0;
    end else begin
      issue_q1 <= issue_d;
      issue_q2 <= issue_q1;
      issue_q3 <= issue_q2;
    end
    stub_q3 <= list_rdata[issue_q2.slot[3]][48:0];
  end

  logic [9:0] entry_flags;

  assign entry_flags = {issue_q3.first, issue_q3.last, issue_q3.skip, issue_q3.layer, issue_q3.slot};
  assign entry_wen = issue_q3.valid;
  assign entry_waddr = {1'b0, issue_q3.position, issue_q3.pointer};
  assign entry_rphi = {2'b0, entry_flags, stub_q3[48:35], stub_q3[34:15]};
  assign entry_rz = {2'b0, entry_flags, stub_q3[48:35], {5{stub_q3[14]}}, stub_q3[14:0]};

  always_comb begin
    busy = queue_count != 5'd0 || issue_q1.valid || issue_q2.valid || issue_q3.valid;
    for (int t = 0; t < POSITIONS; t++) begin
      busy = busy || open[t] || fill[t] != 2'd0;
    end
  end

endmodule
