// Residuals, t-distribution weight and scale-pass terms of one pixel.
// Booth multipliers are shared by the intensity and the depth side on
// consecutive cycles: the squares of the residuals, their products with the
// scale reciprocals, and the weighted squares. Pixel fields that are not worked
// on are carried in registers that are reloaded every four cycles, which is as
// long as a register can hold one pixel when pixels arrive every four cycles.
module residual_weight
  import rgbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] rcp_i,
  input  logic [23:0] rcp_z,
  input  sampled_t    in,
  output weighted_t   out
);

  // Input strobe to output strobe
  localparam int LATENCY = 15;

  // Strobe delay line
  logic [LATENCY:1] pending;

  always_ff @(posedge clk)
    if (!rst_n)
      pending <= '0;
    else
      pending <= {pending[LATENCY-1:1], in.valid};

  // Residuals
  logic signed [25:0] intensity_difference;
  logic signed [16:0] intensity_rounded;
  logic signed [22:0] depth_difference;
  logic signed [15:0] intensity_residual;
  logic signed [15:0] depth_residual;

  assign intensity_difference = $signed({2'b0, in.it}) - $signed({2'b0, in.iref, 16'd0}) + 26'sd256;
  assign intensity_rounded = 17'(intensity_difference >>> 9);
  assign depth_difference = $signed({7'd0, in.dt[31:16]}) - $signed({1'b0, in.zp[23:2]});

  always_comb begin
    if (intensity_rounded > 17'sd32767)
      intensity_residual = 16'sd32767;
    else if (intensity_rounded < -17'sd32767)
      intensity_residual = -16'sd32767;
    else
      intensity_residual = 16'(intensity_rounded);
  end

  always_comb begin
    if (depth_difference > 23'sd32767)
      depth_residual = 16'sd32767;
    else if (depth_difference < -23'sd32767)
      depth_residual = -16'sd32767;
    else
      depth_residual = 16'(depth_difference);
  end

  // Pixel fields, reloaded every four cycles
  typedef struct packed {
    logic               last;
    logic               ok;
    logic signed [15:0] ri;
    logic signed [15:0] rz;
    logic signed [19:0] xr;
    logic signed [19:0] yr;
    logic [24:0]        iz;
    logic signed [32:0] xp;
    logic signed [32:0] yp;
    logic signed [17:0] gxi;
    logic signed [17:0] gyi;
    logic signed [24:0] gxd;
    logic signed [24:0] gyd;
  } carried_t;

  carried_t [3:0] carried;

  always_ff @(posedge clk) begin
    if (in.valid) begin
      carried[0].last <= in.last;
      carried[0].ok <= in.ok;
      carried[0].ri <= intensity_residual;
      carried[0].rz <= depth_residual;
      carried[0].xr <= in.xr;
      carried[0].yr <= in.yr;
      carried[0].iz <= in.iz;
      carried[0].xp <= in.xp;
      carried[0].yp <= in.yp;
      carried[0].gxi <= in.gxi;
      carried[0].gyi <= in.gyi;
      carried[0].gxd <= in.gxd;
      carried[0].gyd <= in.gyd;
    end
    if (pending[4])
      carried[1] <= carried[0];
    if (pending[8])
      carried[2] <= carried[1];
    if (pending[12])
      carried[3] <= carried[2];
  end

  // Squares: ri^2 on cycle 1, rz^2 on cycle 2
  // The operand is registered so that no select sits in front of the tree.
  logic signed [15:0] residual;
  logic [29:0]        square_partial_sum;
  logic [29:0]        square_partial_carry;
  logic [29:0]        square_sum;
  logic [29:0]        square_carry;
  logic [29:0]        square;

  always_ff @(posedge clk)
    if (in.valid)
      residual <= intensity_residual;
    else
      residual <= carried[0].rz;

  lane_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (30)
  ) u_square (
    .a      (residual),
    .b      (residual),
    .negate (1'b0),
    .addend ('0),
    .sum    (square_partial_sum),
    .carry  (square_partial_carry)
  );

  always_ff @(posedge clk) begin
    square_sum <= square_partial_sum;
    square_carry <= square_partial_carry;
    square <= square_sum + square_carry;
  end

  // Each square is needed again on cycle 12 or 13
  logic [1:0][29:0] square_i;
  logic [1:0][29:0] square_z;

  always_ff @(posedge clk) begin
    if (pending[3])
      square_i[0] <= square;
    if (pending[4])
      square_z[0] <= square;
    if (pending[7])
      square_i[1] <= square_i[0];
    if (pending[8])
      square_z[1] <= square_z[0];
  end

  // Squares over the scales: cycle 3 for q_I, cycle 4 for q_Z
  logic [23:0] reciprocal_operand;
  logic [45:0] quotient_partial_sum;
  logic [45:0] quotient_partial_carry;
  logic [45:0] quotient_sum;
  logic [45:0] quotient_carry;
  logic [45:0] quotient;
  logic [19:0] quotient_limited;
  logic [19:0] qi;
  logic [19:0] qz;

  always_ff @(posedge clk)
    reciprocal_operand <= pending[2] ? rcp_i : rcp_z;

  lane_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (23),
    .WIDTH   (46)
  ) u_quotient (
    .a      ($signed({1'b0, reciprocal_operand})),
    .b      ($signed({1'b0, square[29:8]})),
    .negate (1'b0),
    .addend ('0),
    .sum    (quotient_partial_sum),
    .carry  (quotient_partial_carry)
  );

  assign quotient = quotient_sum + quotient_carry;
  assign quotient_limited = (quotient[45:36] != '0) ? '1 : quotient[35:16];

  always_ff @(posedge clk) begin
    quotient_sum <= quotient_partial_sum;
    quotient_carry <= quotient_partial_carry;
    if (pending[4])
      qi <= quotient_limited;
    if (pending[5])
      qz <= quotient_limited;
  end

  // Weight denominator, valid on cycles 7 and 8, and its reciprocal on cycle 11
  logic [21:0] denominator;

  always_ff @(posedge clk)
    denominator <= 22'd1280 + 22'(qi) + 22'(qz);

  logic [16:0] inverse;
  logic [4:0]  exponent;

  reciprocal u_reciprocal (
    .clk (clk),
    .z   (24'(denominator)),
    .y1  (inverse),
    .p   (exponent)
  );

  // Weight from cycle 12
  logic [26:0] weight_scaled;
  logic [26:0] weight_shifted;
  logic [16:0] weight;

  assign weight_scaled = {(19'(inverse) << 2) + 19'(inverse), 8'd0};
  assign weight_shifted = weight_scaled >> exponent;

  always_ff @(posedge clk)
    if (pending[11])
      weight <= (weight_shifted > 27'd65536) ? 17'd65536 : weight_shifted[16:0];

  // Scale-pass terms: w ri^2 on cycle 12, w rz^2 on cycle 13
  // The weight is split into a low nine and a high eight bits, each with its
  // own tree, which halves the Booth digits behind the weight register. The
  // two carry-save pairs are merged in front of the carry-propagate add.
  logic [29:0] weighted_operand;
  logic [46:0] low_partial_sum;
  logic [46:0] low_partial_carry;
  logic [37:0] high_partial_sum;
  logic [37:0] high_partial_carry;
  logic [46:0] low_sum;
  logic [46:0] low_carry;
  logic [37:0] high_sum;
  logic [37:0] high_carry;
  logic [46:0] merge_sum;
  logic [46:0] merge_carry;
  logic [46:0] term_sum;
  logic [46:0] term_carry;
  logic [46:0] term;
  logic [30:0] ti;
  logic [30:0] tz;

  always_ff @(posedge clk)
    weighted_operand <= pending[11] ? square_i[1] : square_z[1];

  lane_multiplier #(
    .A_WIDTH (31),
    .B_WIDTH (10),
    .WIDTH   (47)
  ) u_term_low (
    .a      ($signed({1'b0, weighted_operand})),
    .b      ($signed({1'b0, weight[8:0]})),
    .negate (1'b0),
    .addend ('0),
    .sum    (low_partial_sum),
    .carry  (low_partial_carry)
  );

  lane_multiplier #(
    .A_WIDTH (31),
    .B_WIDTH (9),
    .WIDTH   (38)
  ) u_term_high (
    .a      ($signed({1'b0, weighted_operand})),
    .b      ($signed({1'b0, weight[16:9]})),
    .negate (1'b0),
    .addend ('0),
    .sum    (high_partial_sum),
    .carry  (high_partial_carry)
  );

  always_ff @(posedge clk) begin
    low_sum <= low_partial_sum;
    low_carry <= low_partial_carry;
    high_sum <= high_partial_sum;
    high_carry <= high_partial_carry;
  end

  // Four rows to two, then the add
  assign merge_sum = low_sum ^ low_carry ^ {high_sum, 9'd0};
  assign merge_carry = ((low_sum & low_carry) | (low_sum & {high_sum, 9'd0}) | (low_carry & {high_sum, 9'd0})) << 1;
  assign term_sum = merge_sum ^ merge_carry ^ {high_carry, 9'd0};
  assign term_carry = ((merge_sum & merge_carry) | (merge_sum & {high_carry, 9'd0}) | (merge_carry & {high_carry, 9'd0})) << 1;
  assign term = term_sum + term_carry;

  always_ff @(posedge clk) begin
    if (pending[13])
      ti <= term[46:16];
    if (pending[14])
      tz <= term[46:16];
  end

  // Output on cycle 15
  always_comb begin
    out.valid = pending[LATENCY];
    out.last = carried[3].last;
    out.ok = carried[3].ok;
    out.w = weight;
    out.ri = carried[3].ri;
    out.rz = carried[3].rz;
    out.ti = ti;
    out.tz = tz;
    out.xr = carried[3].xr;
    out.yr = carried[3].yr;
    out.iz = carried[3].iz;
    out.xp = carried[3].xp;
    out.yp = carried[3].yp;
    out.gxi = carried[3].gxi;
    out.gyi = carried[3].gyi;
    out.gxd = carried[3].gxd;
    out.gyd = carried[3].gyd;
  end

endmodule
