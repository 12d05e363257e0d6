// Multiplier that stops before the carry-propagate adder.
// The partial products of a times b (one row per bit of b) go through a Wallace tree of
// full adders down to a sum and a carry vector, with sum + carry equal to the product
// modulo 2^WIDTH. The stage that registers both vectors leaves the final addition to the
// carry-save tree of the next stage. Signed operands invert their negative-weight terms
// and add one constant row, so no row is sign-extended.

module kf_carry_save_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH = 32
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = B_WIDTH + 1;

  // tree shape
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // a term a[i] b[j] of negative weight
  function automatic bit negative(input int i, input int j);
    return (A_SIGNED && i == A_WIDTH - 1) != (B_SIGNED && j == B_WIDTH - 1);
  endfunction

  // Each negative term -x 2^k is added as (1 - x) 2^k - 2^k. The -2^k parts sum to this row.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < B_WIDTH; j++) begin
      for (int i = 0; i < A_WIDTH; i++) begin
        if (negative(i, j) && i + j < WIDTH) begin
          value = value - (WIDTH'(1) << (i + j));
        end
      end
    end
    return value;
  endfunction

  function automatic logic [WIDTH-1:0] partial_row(input int j, input logic [A_WIDTH-1:0] value,
                                                   input logic select);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int i = 0; i < A_WIDTH; i++) begin
      if (i + j < WIDTH) begin
        row[i + j] = negative(i, j) ? !(value[i] && select) : value[i] && select;
      end
    end
    return row;
  endfunction

  localparam int LEVELS = tree_levels();

  // Rows are reduced in place: each level writes rows below those it has still to read.
  always_comb begin
    logic [WIDTH-1:0] row [ROWS];
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    // partial products
    for (int j = 0; j < B_WIDTH; j++) begin
      row[j] = partial_row(j, a, b[j]);
    end
    row[B_WIDTH] = constant_row();

    // full adders, three rows into two per level
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_at(l) / 3; g++) begin
        x = row[3 * g];
        y = row[3 * g + 1];
        z = row[3 * g + 2];
        row[2 * g] = x ^ y ^ z;
        row[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 0; r < rows_at(l) % 3; r++) begin
        row[rows_at(l) / 3 * 2 + r] = row[rows_at(l) / 3 * 3 + r];
      end
    end

    sum = row[0];
    carry = row[1];
  end

endmodule
