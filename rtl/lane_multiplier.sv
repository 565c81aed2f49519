// Signed radix-4 Booth multiplier that leaves its result in carry-save form.
// The digits of b select 0, a or 2a for each row, a row's sign extension is
// replaced by one inverted bit and a shared constant, and 3:2 compressors
// reduce the rows to two. sum + carry equals (negate ? -a * b : a * b) + ADDEND,
// plus addend when ADDEND_ROW is set, modulo 2^WIDTH. The caller registers the
// pair and does the carry-propagate add in the next stage.
module lane_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 56,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter bit ADDEND_ROW = 1'b0
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      negate,
  input  logic        [WIDTH-1:0]   addend,
  output logic        [WIDTH-1:0]   sum,
  output logic        [WIDTH-1:0]   carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int LAST_NEG = 2 * (DIGITS - 1);

  // Each row stands for {~s, r} - 2^A_WIDTH, so the rows share this constant
  function automatic logic [WIDTH-1:0] row_constant();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int i = 0; i < DIGITS; i++)
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = row_constant();

  // The sign bit of the last digit shares the constant row when that column is free
  localparam bit NEG_SHARES = !CONSTANT[LAST_NEG];
  localparam int ROWS = DIGITS + (NEG_SHARES ? 1 : 2) + (ADDEND_ROW ? 1 : 0);

  function automatic int rows_after(input int depth);
    int count;
    count = ROWS;
    for (int l = 0; l < depth; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2)
      depth++;
    return depth;
  endfunction

  localparam int LEVELS = tree_levels();

  logic signed [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0] digits;

  assign extended = (2 * DIGITS)'(b);
  assign digits = {extended, 1'b0};

  wire [WIDTH-1:0] first_rows [ROWS];

  // Booth rows
  // Flipping the sign of every digit negates the product. A zero digit with its
  // sign set still adds nothing, because its inverted row and its increment cancel.
  logic [DIGITS-1:0] flip;

  for (genvar i = 0; i < DIGITS; i++) begin : booth
    logic [2:0] triple;
    logic one;
    logic two;
    logic [A_WIDTH:0] chosen;
    logic [A_WIDTH:0] row;
    logic [WIDTH-1:0] placed;

    assign triple = digits[2*i+2 -: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) || (triple == 3'b011);
    assign flip[i] = triple[2] ^ negate;
    assign chosen = one ? {a[A_WIDTH-1], a} : (two ? {a, 1'b0} : '0);
    assign row = chosen ^ {(A_WIDTH + 1){flip[i]}};
    assign placed = WIDTH'({~row[A_WIDTH], row[A_WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : first
      assign first_rows[i] = placed;
    end else begin : later
      assign first_rows[i] = placed | (WIDTH'(flip[i-1]) << (2 * i - 2));
    end
  end

  // Constant row
  localparam int ADDEND_INDEX = ROWS - 1;

  if (NEG_SHARES) begin : shared
    assign first_rows[DIGITS] = CONSTANT | (WIDTH'(flip[DIGITS-1]) << LAST_NEG);
  end else begin : separate
    assign first_rows[DIGITS] = CONSTANT;
    assign first_rows[DIGITS+1] = WIDTH'(flip[DIGITS-1]) << LAST_NEG;
  end

  if (ADDEND_ROW) begin : extra
    assign first_rows[ADDEND_INDEX] = addend;
  end

  // 3:2 reduction
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);

    wire [WIDTH-1:0] rows [COUNT];

    if (l == 0) begin : start
      for (genvar r = 0; r < COUNT; r++) begin : copy
        assign rows[r] = first_rows[r];
      end
    end else begin : reduce
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        wire [WIDTH-1:0] x = level[l-1].rows[3*g];
        wire [WIDTH-1:0] y = level[l-1].rows[3*g+1];
        wire [WIDTH-1:0] z = level[l-1].rows[3*g+2];

        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : pass
        assign rows[r-GROUPS] = level[l-1].rows[r];
      end
    end
  end

  assign sum = level[LEVELS].rows[0];
  assign carry = level[LEVELS].rows[1];

endmodule
