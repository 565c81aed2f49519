// Jacobian rows and weighted rows of one pixel for the normal-equation lanes.
// The 43 products of a pixel are spread over 13 Booth multipliers, each used on
// up to four consecutive cycles, so a new pixel can start every four cycles.
// Since a pixel's value stays in its register for four cycles at most, every
// operand is read inside the window of the register that holds it, and values
// that are needed later are copied. The issue cycles, counted from the input
// strobe, are:
//
//   cycle  gradients   squares   m, entry 5   entries 3, 4   entries 0, 1   entry 2   weights
//   1      gxi, gyi    xs xs
//   2      gxd, gyd    xs ys
//   3                  ys ys
//   5                            mi           ji4            gai iz
//   6                            mz           ji3            gbi iz
//   7                            ji5          jz4            gaz iz
//   8                            jz5          jz3            gbz iz
//   9                                                                       mi iz
//   10                                                                      mz iz     i0 i1 i4 i3
//   11                                                                                i5 z0 z4 z1
//   12                                                                                z5 z3 i2 ri
//   13                                                                                z2 rz
//
// Operands are registered on the issue cycle, multiplied on the next and added
// on the one after. The paired units (m, entries 3 to 5) take a further cycle
// to round and saturate. The rows are loaded into the output register on
// cycle 15.
module jacobian
  import rgbd_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fx,
  input  logic [15:0] fy,
  input  weighted_t   in,
  output rows_t       out
);

  // Input strobe to output strobe
  localparam int LATENCY = 16;

  // Rounding offsets of the entries
  localparam logic [63:0] HALF_I = 64'd1 << 16;
  localparam logic [63:0] HALF_Z = 64'd1 << 23;

  function automatic logic signed [15:0] clamp16(input logic signed [47:0] value);
    if (value > 48'sd32767)
      return 16'sd32767;
    else if (value < -48'sd32767)
      return -16'sd32767;
    else
      return 16'(value);
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [47:0] value);
    if (value > 48'sd131071)
      return 18'sd131071;
    else if (value < -48'sd131071)
      return -18'sd131071;
    else
      return 18'(value);
  endfunction

  // Strobe delay line
  logic [LATENCY:1] pending;

  always_ff @(posedge clk)
    if (!rst_n)
      pending <= '0;
    else
      pending <= {pending[LATENCY-1:1], in.valid};

  // Pixel fields, cycles 1 to 4
  logic               last_0;
  logic               ok_0;
  logic [16:0]        weight_0;
  logic signed [15:0] ri_0;
  logic signed [15:0] rz_0;
  logic signed [17:0] xs_0;
  logic signed [17:0] ys_0;
  logic [24:0]        iz_0;
  logic signed [32:0] xp_0;
  logic signed [32:0] yp_0;
  logic signed [17:0] gxi_0;
  logic signed [17:0] gyi_0;
  logic signed [24:0] gxd_0;
  logic signed [24:0] gyd_0;

  always_ff @(posedge clk)
    if (in.valid) begin
      last_0 <= in.last;
      ok_0 <= in.ok;
      weight_0 <= in.w;
      ri_0 <= in.ri;
      rz_0 <= in.rz;
      xs_0 <= 18'(in.xr >>> 2);
      ys_0 <= 18'(in.yr >>> 2);
      iz_0 <= in.iz;
      xp_0 <= in.xp;
      yp_0 <= in.yp;
      gxi_0 <= in.gxi;
      gyi_0 <= in.gyi;
      gxd_0 <= in.gxd;
      gyd_0 <= in.gyd;
    end

  // Copies for cycles 5 to 8
  logic               last_1;
  logic               ok_1;
  logic [16:0]        weight_1;
  logic signed [15:0] ri_1;
  logic signed [15:0] rz_1;
  logic signed [17:0] xs_1;
  logic signed [17:0] ys_1;
  logic [24:0]        iz_1;
  logic signed [32:0] xp_1;
  logic signed [32:0] yp_1;

  always_ff @(posedge clk)
    if (pending[4]) begin
      last_1 <= last_0;
      ok_1 <= ok_0;
      weight_1 <= weight_0;
      ri_1 <= ri_0;
      rz_1 <= rz_0;
      xs_1 <= xs_0;
      ys_1 <= ys_0;
      iz_1 <= iz_0;
      xp_1 <= xp_0;
      yp_1 <= yp_0;
    end

  // Copies for cycles 9 to 12
  logic               last_2;
  logic               ok_2;
  logic [16:0]        weight_2;
  logic signed [15:0] ri_2;
  logic signed [15:0] rz_2;

  always_ff @(posedge clk)
    if (pending[8]) begin
      last_2 <= last_1;
      ok_2 <= ok_1;
      weight_2 <= weight_1;
      ri_2 <= ri_1;
      rz_2 <= rz_1;
    end

  // Gradients in X/Z and Y/Z: intensity issued on cycle 1, depth on cycle 2
  logic signed [24:0] gradient_x_operand;
  logic signed [24:0] gradient_y_operand;
  logic [1:0][41:0]   gradient_x_partial;
  logic [1:0][41:0]   gradient_y_partial;
  logic [1:0][41:0]   gradient_x_pair;
  logic [1:0][41:0]   gradient_y_pair;
  logic signed [41:0] gradient_x_product;
  logic signed [41:0] gradient_y_product;
  logic signed [17:0] gai;
  logic signed [17:0] gbi;
  logic signed [17:0] gaz;
  logic signed [17:0] gbz;

  always_ff @(posedge clk) begin
    gradient_x_operand <= pending[1] ? 25'(gxi_0) : gxd_0;
    gradient_y_operand <= pending[1] ? 25'(gyi_0) : gyd_0;
  end

  lane_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (17),
    .WIDTH   (42)
  ) u_gradient_x (
    .a      (gradient_x_operand),
    .b      ($signed({1'b0, fx})),
    .negate (1'b0),
    .addend ('0),
    .sum    (gradient_x_partial[0]),
    .carry  (gradient_x_partial[1])
  );

  lane_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (17),
    .WIDTH   (42)
  ) u_gradient_y (
    .a      (gradient_y_operand),
    .b      ($signed({1'b0, fy})),
    .negate (1'b0),
    .addend ('0),
    .sum    (gradient_y_partial[0]),
    .carry  (gradient_y_partial[1])
  );

  assign gradient_x_product = gradient_x_pair[0] + gradient_x_pair[1];
  assign gradient_y_product = gradient_y_pair[0] + gradient_y_pair[1];

  always_ff @(posedge clk) begin
    gradient_x_pair <= gradient_x_partial;
    gradient_y_pair <= gradient_y_partial;
    if (pending[3]) begin
      gai <= clamp18(48'(gradient_x_product >>> 12));
      gbi <= clamp18(48'(gradient_y_product >>> 12));
    end
    if (pending[4]) begin
      gaz <= clamp18(48'(gradient_x_product >>> 12));
      gbz <= clamp18(48'(gradient_y_product >>> 12));
    end
  end

  // Squares: 16384 + xx on cycle 1, xy on cycle 2, 16384 + yy on cycle 3
  logic signed [17:0] square_a;
  logic signed [17:0] square_b;
  logic               square_offset;
  logic [1:0][35:0]   square_partial;
  logic [1:0][35:0]   square_pair;
  logic signed [35:0] square_product;
  logic signed [21:0] xx_plus;
  logic signed [21:0] xy;
  logic signed [21:0] yy_plus;

  always_ff @(posedge clk) begin
    square_a <= pending[3] ? ys_0 : xs_0;
    square_b <= pending[1] ? xs_0 : ys_0;
    square_offset <= pending[1] || pending[3];
  end

  lane_multiplier #(
    .A_WIDTH    (18),
    .B_WIDTH    (18),
    .WIDTH      (36),
    .ADDEND_ROW (1'b1)
  ) u_square (
    .a      (square_a),
    .b      (square_b),
    .negate (1'b0),
    .addend (36'(square_offset) << 28),
    .sum    (square_partial[0]),
    .carry  (square_partial[1])
  );

  assign square_product = square_pair[0] + square_pair[1];

  always_ff @(posedge clk) begin
    square_pair <= square_partial;
    if (pending[3])
      xx_plus <= square_product[35:14];
    if (pending[4])
      xy <= square_product[35:14];
    if (pending[5])
      yy_plus <= square_product[35:14];
  end

  // m and entry 5: mi, mz, ji5, jz5 issued on cycles 5 to 8
  logic signed [17:0] cross_first_a;
  logic signed [17:0] cross_first_b;
  logic signed [17:0] cross_second_a;
  logic signed [17:0] cross_second_b;
  logic               cross_negate;
  logic [1:0]         cross_offset;
  logic [1:0][36:0]   cross_first_partial;
  logic [1:0][36:0]   cross_second_partial;
  logic [3:0][36:0]   cross_pair;
  logic [3:0][36:0]   cross_merged;
  logic signed [36:0] cross_total;
  logic signed [17:0] mi;
  logic signed [17:0] mz;
  logic signed [15:0] ji5;
  logic signed [15:0] jz5;

  always_ff @(posedge clk) begin
    cross_first_a <= (pending[5] || pending[7]) ? gai : gaz;
    cross_first_b <= (pending[5] || pending[6]) ? xs_1 : ys_1;
    cross_second_a <= (pending[5] || pending[7]) ? gbi : gbz;
    cross_second_b <= (pending[5] || pending[6]) ? ys_1 : xs_1;
    cross_negate <= pending[7] || pending[8];
    cross_offset <= {pending[8], pending[7]};
  end

  lane_multiplier #(
    .A_WIDTH    (18),
    .B_WIDTH    (18),
    .WIDTH      (37),
    .ADDEND_ROW (1'b1)
  ) u_cross_first (
    .a      (cross_first_a),
    .b      (cross_first_b),
    .negate (cross_negate),
    .addend ((cross_offset[0] ? 37'(HALF_I) : '0) | (cross_offset[1] ? 37'(HALF_Z) : '0)),
    .sum    (cross_first_partial[0]),
    .carry  (cross_first_partial[1])
  );

  lane_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .WIDTH   (37)
  ) u_cross_second (
    .a      (cross_second_a),
    .b      (cross_second_b),
    .negate (1'b0),
    .addend ('0),
    .sum    (cross_second_partial[0]),
    .carry  (cross_second_partial[1])
  );

  // Two pairs to one
  always_comb begin
    cross_merged[0] = cross_pair[0] ^ cross_pair[1] ^ cross_pair[2];
    cross_merged[1] = ((cross_pair[0] & cross_pair[1]) | (cross_pair[0] & cross_pair[2]) | (cross_pair[1] & cross_pair[2])) << 1;
    cross_merged[2] = cross_merged[0] ^ cross_merged[1] ^ cross_pair[3];
    cross_merged[3] = ((cross_merged[0] & cross_merged[1]) | (cross_merged[0] & cross_pair[3]) | (cross_merged[1] & cross_pair[3])) << 1;
  end

  always_ff @(posedge clk) begin
    cross_pair <= {cross_second_partial[1], cross_second_partial[0], cross_first_partial[1], cross_first_partial[0]};
    cross_total <= cross_merged[2] + cross_merged[3];
    if (pending[8])
      mi <= clamp18(48'(cross_total >>> 14));
    if (pending[9])
      mz <= clamp18(48'(cross_total >>> 14));
    if (pending[10])
      ji5 <= clamp16(48'(cross_total >>> 17));
    if (pending[11])
      jz5 <= clamp16(48'(cross_total >>> 24));
  end

  // Entries 3 and 4: ji4, ji3, jz4, jz3 issued on cycles 5 to 8
  // The depth rows add X' and subtract Y' scaled by 2^12, with -Y' taken as ~Y' + 1
  logic signed [21:0] turn_first_a;
  logic signed [17:0] turn_first_b;
  logic signed [21:0] turn_second_a;
  logic signed [17:0] turn_second_b;
  logic               turn_negate;
  logic signed [32:0] turn_position;
  logic [1:0]         turn_offset;
  logic [1:0][46:0]   turn_first_partial;
  logic [1:0][46:0]   turn_second_partial;
  logic [3:0][46:0]   turn_pair;
  logic [3:0][46:0]   turn_merged;
  logic signed [46:0] turn_total;
  logic signed [15:0] ji3;
  logic signed [15:0] ji4;
  logic signed [15:0] jz3;
  logic signed [15:0] jz4;

  always_ff @(posedge clk) begin
    turn_first_a <= (pending[5] || pending[7]) ? xx_plus : xy;
    turn_first_b <= (pending[5] || pending[6]) ? gai : gaz;
    turn_second_a <= (pending[5] || pending[7]) ? xy : yy_plus;
    turn_second_b <= (pending[5] || pending[6]) ? gbi : gbz;
    turn_negate <= pending[6] || pending[8];
    turn_position <= pending[7] ? xp_1 : (pending[8] ? ~yp_1 : '0);
    turn_offset <= {pending[8], pending[7] || pending[8]};
  end

  lane_multiplier #(
    .A_WIDTH    (22),
    .B_WIDTH    (18),
    .WIDTH      (47),
    .ADDEND_ROW (1'b1)
  ) u_turn_first (
    .a      (turn_first_a),
    .b      (turn_first_b),
    .negate (turn_negate),
    .addend (47'(turn_position) << 12),
    .sum    (turn_first_partial[0]),
    .carry  (turn_first_partial[1])
  );

  lane_multiplier #(
    .A_WIDTH    (22),
    .B_WIDTH    (18),
    .WIDTH      (47),
    .ADDEND_ROW (1'b1)
  ) u_turn_second (
    .a      (turn_second_a),
    .b      (turn_second_b),
    .negate (turn_negate),
    .addend ((turn_offset[0] ? 47'(HALF_Z) : 47'(HALF_I)) | (turn_offset[1] ? 47'(1 << 12) : '0)),
    .sum    (turn_second_partial[0]),
    .carry  (turn_second_partial[1])
  );

  // Two pairs to one
  always_comb begin
    turn_merged[0] = turn_pair[0] ^ turn_pair[1] ^ turn_pair[2];
    turn_merged[1] = ((turn_pair[0] & turn_pair[1]) | (turn_pair[0] & turn_pair[2]) | (turn_pair[1] & turn_pair[2])) << 1;
    turn_merged[2] = turn_merged[0] ^ turn_merged[1] ^ turn_pair[3];
    turn_merged[3] = ((turn_merged[0] & turn_merged[1]) | (turn_merged[0] & turn_pair[3]) | (turn_merged[1] & turn_pair[3])) << 1;
  end

  always_ff @(posedge clk) begin
    turn_pair <= {turn_second_partial[1], turn_second_partial[0], turn_first_partial[1], turn_first_partial[0]};
    turn_total <= turn_merged[2] + turn_merged[3];
    if (pending[8])
      ji4 <= clamp16(48'(turn_total >>> 17));
    if (pending[9])
      ji3 <= clamp16(48'(turn_total >>> 17));
    if (pending[10])
      jz4 <= clamp16(48'(turn_total >>> 24));
    if (pending[11])
      jz3 <= clamp16(48'(turn_total >>> 24));
  end

  // Entries 0 and 1: gai, gbi, gaz, gbz times iz issued on cycles 5 to 8
  logic [24:0]        depth_a;
  logic signed [17:0] depth_b;
  logic               depth_intensity;
  logic [1:0][44:0]   depth_partial;
  logic [1:0][44:0]   depth_pair;
  logic signed [44:0] depth_product;
  logic signed [15:0] ji0;
  logic signed [15:0] ji1;
  logic signed [15:0] jz0;
  logic signed [15:0] jz1;

  always_ff @(posedge clk) begin
    depth_a <= iz_1;
    if (pending[5])
      depth_b <= gai;
    else if (pending[6])
      depth_b <= gbi;
    else if (pending[7])
      depth_b <= gaz;
    else
      depth_b <= gbz;
    depth_intensity <= pending[5] || pending[6];
  end

  lane_multiplier #(
    .A_WIDTH    (26),
    .B_WIDTH    (18),
    .WIDTH      (45),
    .ADDEND_ROW (1'b1)
  ) u_depth (
    .a      ($signed({1'b0, depth_a})),
    .b      (depth_b),
    .negate (1'b0),
    .addend (depth_intensity ? 45'(HALF_I) : 45'(HALF_Z)),
    .sum    (depth_partial[0]),
    .carry  (depth_partial[1])
  );

  assign depth_product = depth_pair[0] + depth_pair[1];

  always_ff @(posedge clk) begin
    depth_pair <= depth_partial;
    if (pending[7])
      ji0 <= clamp16(48'(depth_product >>> 17));
    if (pending[8])
      ji1 <= clamp16(48'(depth_product >>> 17));
    if (pending[9])
      jz0 <= clamp16(48'(depth_product >>> 24));
    if (pending[10])
      jz1 <= clamp16(48'(depth_product >>> 24));
  end

  // Entry 2: -(mi iz) issued on cycle 9, -(mz iz) - 4 on cycle 10
  // iz is taken on cycle 8, the last cycle its copy holds this pixel
  logic [24:0]        motion_a;
  logic signed [17:0] motion_b;
  logic               motion_intensity;
  logic [1:0][44:0]   motion_partial;
  logic [1:0][44:0]   motion_pair;
  logic signed [44:0] motion_product;
  logic signed [15:0] ji2;
  logic signed [15:0] jz2;

  always_ff @(posedge clk) begin
    if (pending[8])
      motion_a <= iz_1;
    motion_b <= pending[9] ? mi : mz;
    motion_intensity <= pending[9];
  end

  lane_multiplier #(
    .A_WIDTH    (26),
    .B_WIDTH    (18),
    .WIDTH      (45),
    .ADDEND_ROW (1'b1)
  ) u_motion (
    .a      ($signed({1'b0, motion_a})),
    .b      (motion_b),
    .negate (1'b1),
    .addend (motion_intensity ? 45'(HALF_I) : 45'(HALF_Z - (64'd4 << 24))),
    .sum    (motion_partial[0]),
    .carry  (motion_partial[1])
  );

  assign motion_product = motion_pair[0] + motion_pair[1];

  always_ff @(posedge clk) begin
    motion_pair <= motion_partial;
    if (pending[11])
      ji2 <= clamp16(48'(motion_product >>> 17));
    if (pending[12])
      jz2 <= clamp16(48'(motion_product >>> 24));
  end

  // Entries that are gone before the output load, copied on cycle 11
  logic               last_3;
  logic               ok_3;
  logic signed [15:0] ri_3;
  logic signed [15:0] rz_3;
  logic signed [15:0] ji0_3;
  logic signed [15:0] ji1_3;
  logic signed [15:0] ji3_3;
  logic signed [15:0] ji4_3;
  logic signed [15:0] ji5_3;
  logic signed [15:0] jz0_3;
  logic signed [15:0] jz1_3;
  logic signed [15:0] jz4_3;

  always_ff @(posedge clk)
    if (pending[11]) begin
      last_3 <= last_2;
      ok_3 <= ok_2;
      ri_3 <= ri_2;
      rz_3 <= rz_2;
      ji0_3 <= ji0;
      ji1_3 <= ji1;
      ji3_3 <= ji3;
      ji4_3 <= ji4;
      ji5_3 <= ji5;
      jz0_3 <= jz0;
      jz1_3 <= jz1;
      jz4_3 <= jz4;
    end

  // Weighted rows, issued on cycles 10 to 13 as in the table above
  localparam int MULTIPLIERS = 4;

  logic [16:0] weight_operand;

  always_ff @(posedge clk)
    if (pending[10])
      weight_operand <= weight_2;

  logic signed [MULTIPLIERS-1:0][3:0][15:0] schedule;

  assign schedule[0] = {jz2, jz5, ji5, ji0};
  assign schedule[1] = {rz_3, jz3, jz0, ji1};
  assign schedule[2] = {16'sd0, ji2, jz4, ji4};
  assign schedule[3] = {16'sd0, ri_3, jz1, ji3};

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : weigh
    logic signed [15:0] entry;
    logic [1:0][34:0]   partial;
    logic [1:0][34:0]   pair;
    logic signed [34:0] product;
    logic signed [15:0] value;
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic signed [15:0] third;

    always_ff @(posedge clk)
      if (pending[10])
        entry <= schedule[m][0];
      else if (pending[11])
        entry <= schedule[m][1];
      else if (pending[12])
        entry <= schedule[m][2];
      else
        entry <= schedule[m][3];

    lane_multiplier #(
      .A_WIDTH (18),
      .B_WIDTH (16),
      .WIDTH   (35),
      .ADDEND  (35'd1 << 15)
    ) u_weight (
      .a      ($signed({1'b0, weight_operand})),
      .b      (entry),
      .negate (1'b0),
      .addend ('0),
      .sum    (partial[0]),
      .carry  (partial[1])
    );

    assign product = pair[0] + pair[1];
    assign value = clamp16(48'(product >>> 16));

    always_ff @(posedge clk) begin
      pair <= partial;
      if (pending[12])
        first <= value;
      if (pending[13])
        second <= value;
      if (pending[14])
        third <= value;
    end
  end

  // Output rows, held until the next pixel
  logic                    rows_last;
  logic                    rows_ok;
  logic signed [6:0][15:0] rows_ei;
  logic signed [6:0][15:0] rows_ez;
  logic signed [6:0][15:0] rows_wi;
  logic signed [6:0][15:0] rows_wz;

  always_ff @(posedge clk)
    if (pending[15]) begin
      rows_last <= last_3;
      rows_ok <= ok_3;
      rows_ei <= {ri_3, ji5_3, ji4_3, ji3_3, ji2, ji1_3, ji0_3};
      rows_ez <= {rz_3, jz5, jz4_3, jz3, jz2, jz1_3, jz0_3};
      rows_wi <= {weigh[3].third, weigh[0].second, weigh[2].first, weigh[3].first, weigh[2].third, weigh[1].first, weigh[0].first};
      rows_wz <= {weigh[1].value, weigh[0].third, weigh[2].second, weigh[1].third, weigh[0].value, weigh[3].second, weigh[1].second};
    end

  always_comb begin
    out.valid = pending[LATENCY];
    out.last = rows_last;
    out.ok = rows_ok;
    out.ei = rows_ei;
    out.ez = rows_ez;
    out.wi = rows_wi;
    out.wz = rows_wz;
  end

endmodule
