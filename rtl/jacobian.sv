// Jacobian rows and weighted rows of one pixel for the normal-equation lanes.
// The 43 products of a pixel are shared out over Booth multipliers that each
// take a new operand every cycle, on a fixed schedule counted from the input
// strobe. At 14 lanes a pixel may come every four cycles, and 13 multipliers
// are used. At 7 to 13 lanes pixels are at least six cycles apart, and the
// same work fits on 9 multipliers. Both schedules keep every use of a unit
// within one window of the slot, so longer gaps between pixels never collide.
//
// Four-cycle schedule (14 lanes), issue cycles:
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
// Six-cycle schedule (7 to 13 lanes), issue cycles:
//
//   cycle  single   depth pair   intensity pair   entries 0 to 2   weights
//   0      gaz
//   1      gbz
//   2      xs xs    ys ys
//   3      xs ys
//   4      gai      mz
//   5      gbi      jz5
//   6               jz4          jz3
//   7                                             gaz iz
//   8                            mi               gbz iz
//   9                            ji5              gai iz
//   10                           ji4              gbi iz           ri rz z5
//   11                           ji3              mz iz            z4 z3 z0
//   12                                            mi iz            z1 i0
//   13                                                             i5 i1
//   14                                                             z2
//   15                                                             i3 i2 i4
//
// Operands are registered on the issue cycle, multiplied on the next and added
// on the one after. The pairs take a further cycle to round and saturate. The
// rows are loaded into the output register one cycle before the output strobe.
// In the six-cycle schedule every register that loads once a pixel sits behind
// a clock gate opened by the strobe delay line, in place of a hold mux.
module jacobian
  import rgbd_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] fx,
  input  logic [15:0] fy,
  input  weighted_t   in,
  output rows_t       out
);

  localparam int SLOT = slot_cycles(LANES);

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

  if (SLOT < 6) begin : four_cycle

    // Strobe delay line
    localparam int LATENCY = 16;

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

  end else begin : six_cycle

    // Strobe delay line
    localparam int LATENCY = 18;

    logic [LATENCY:1] pending;

    always_ff @(posedge clk)
      if (!rst_n)
        pending <= '0;
      else
        pending <= {pending[LATENCY-1:1], in.valid};

    // Clocks of the registers that load once a pixel
    logic        pixel_clk;
    logic [17:2] step_clk;

    clock_gate u_pixel_gate (
      .clk     (clk),
      .en      (in.valid),
      .test_en (scan_en),
      .gclk    (pixel_clk)
    );

    for (genvar k = 2; k <= 17; k++) begin : step
      clock_gate u_step_gate (
        .clk     (clk),
        .en      (pending[k]),
        .test_en (scan_en),
        .gclk    (step_clk[k])
      );
    end

    // Pixel fields, cycles 1 to 6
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
    logic signed [24:0] gyd_0;

    always_ff @(posedge pixel_clk) begin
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
      gyd_0 <= in.gyd;
    end

    // Copies for cycles 7 to 12
    logic               last_1;
    logic               ok_1;
    logic [16:0]        weight_1;
    logic signed [15:0] ri_1;
    logic signed [15:0] rz_1;
    logic signed [17:0] xs_1;
    logic signed [17:0] ys_1;
    logic [24:0]        iz_1;

    always_ff @(posedge step_clk[6]) begin
      last_1 <= last_0;
      ok_1 <= ok_0;
      weight_1 <= weight_0;
      ri_1 <= ri_0;
      rz_1 <= rz_0;
      xs_1 <= xs_0;
      ys_1 <= ys_0;
      iz_1 <= iz_0;
    end

    // Gradients and squares: gaz, gbz, xx, xy, gai, gbi on cycles 0 to 5
    // The depth gradients go first because their entries also need xp and yp,
    // which are only held until cycle 6.
    logic signed [24:0] single_a;
    logic signed [17:0] single_b;
    logic               single_offset;
    logic [1:0][41:0]   single_partial;
    logic [1:0][41:0]   single_pair;
    logic signed [41:0] single_product;
    logic signed [17:0] gai;
    logic signed [17:0] gbi;
    logic signed [17:0] gaz;
    logic signed [17:0] gbz;
    logic signed [21:0] xx_plus;
    logic signed [21:0] xy;

    always_ff @(posedge clk) begin
      if (in.valid) begin
        single_a <= in.gxd;
        single_b <= 18'({1'b0, fx});
      end else if (pending[1]) begin
        single_a <= gyd_0;
        single_b <= 18'({1'b0, fy});
      end else if (pending[2]) begin
        single_a <= 25'(xs_0);
        single_b <= xs_0;
      end else if (pending[3]) begin
        single_a <= 25'(xs_0);
        single_b <= ys_0;
      end else if (pending[4]) begin
        single_a <= 25'(gxi_0);
        single_b <= 18'({1'b0, fx});
      end else begin
        single_a <= 25'(gyi_0);
        single_b <= 18'({1'b0, fy});
      end
      single_offset <= pending[2];
    end

    lane_multiplier #(
      .A_WIDTH    (25),
      .B_WIDTH    (18),
      .WIDTH      (42),
      .ADDEND_ROW (1'b1)
    ) u_single (
      .a      (single_a),
      .b      (single_b),
      .negate (1'b0),
      .addend (42'(single_offset) << 28),
      .sum    (single_partial[0]),
      .carry  (single_partial[1])
    );

    assign single_product = single_pair[0] + single_pair[1];

    always_ff @(posedge clk)
      single_pair <= single_partial;

    always_ff @(posedge step_clk[2])
      gaz <= clamp18(48'(single_product >>> 12));

    always_ff @(posedge step_clk[3])
      gbz <= clamp18(48'(single_product >>> 12));

    always_ff @(posedge step_clk[4])
      xx_plus <= single_product[35:14];

    always_ff @(posedge step_clk[5])
      xy <= single_product[35:14];

    always_ff @(posedge step_clk[6])
      gai <= clamp18(48'(single_product >>> 12));

    always_ff @(posedge step_clk[7])
      gbi <= clamp18(48'(single_product >>> 12));

    // Depth pair: yy on cycle 2, mz, jz5, jz4 on cycles 4 to 6
    logic signed [21:0] depth_first_a;
    logic signed [17:0] depth_first_b;
    logic signed [21:0] depth_second_a;
    logic signed [17:0] depth_second_b;
    logic               depth_negate;
    logic signed [32:0] depth_position;
    logic               depth_half;
    logic [1:0][46:0]   depth_first_partial;
    logic [1:0][46:0]   depth_second_partial;
    logic [3:0][46:0]   depth_pair;
    logic [3:0][46:0]   depth_merged;
    logic signed [46:0] depth_total;
    logic signed [21:0] yy_plus;
    logic signed [17:0] mz;
    logic signed [15:0] jz4;
    logic signed [15:0] jz5;

    always_ff @(posedge clk) begin
      if (pending[2]) begin
        depth_first_a <= 22'(ys_0);
        depth_first_b <= ys_0;
        depth_second_a <= 22'(xs_0);
        depth_second_b <= '0;
      end else if (pending[4]) begin
        depth_first_a <= 22'(xs_0);
        depth_first_b <= gaz;
        depth_second_a <= 22'(ys_0);
        depth_second_b <= gbz;
      end else if (pending[5]) begin
        depth_first_a <= 22'(ys_0);
        depth_first_b <= gaz;
        depth_second_a <= 22'(xs_0);
        depth_second_b <= gbz;
      end else begin
        depth_first_a <= xx_plus;
        depth_first_b <= gaz;
        depth_second_a <= xy;
        depth_second_b <= gbz;
      end
      depth_negate <= pending[5];
      depth_position <= pending[6] ? xp_0 : (pending[2] ? 33'sd65536 : '0);
      depth_half <= pending[5] || pending[6];
    end

    lane_multiplier #(
      .A_WIDTH    (22),
      .B_WIDTH    (18),
      .WIDTH      (47),
      .ADDEND_ROW (1'b1)
    ) u_depth_first (
      .a      (depth_first_a),
      .b      (depth_first_b),
      .negate (depth_negate),
      .addend (47'(depth_position) << 12),
      .sum    (depth_first_partial[0]),
      .carry  (depth_first_partial[1])
    );

    lane_multiplier #(
      .A_WIDTH    (22),
      .B_WIDTH    (18),
      .WIDTH      (47),
      .ADDEND_ROW (1'b1)
    ) u_depth_second (
      .a      (depth_second_a),
      .b      (depth_second_b),
      .negate (1'b0),
      .addend (depth_half ? 47'(HALF_Z) : '0),
      .sum    (depth_second_partial[0]),
      .carry  (depth_second_partial[1])
    );

    // Two pairs to one
    always_comb begin
      depth_merged[0] = depth_pair[0] ^ depth_pair[1] ^ depth_pair[2];
      depth_merged[1] = ((depth_pair[0] & depth_pair[1]) | (depth_pair[0] & depth_pair[2]) | (depth_pair[1] & depth_pair[2])) << 1;
      depth_merged[2] = depth_merged[0] ^ depth_merged[1] ^ depth_pair[3];
      depth_merged[3] = ((depth_merged[0] & depth_merged[1]) | (depth_merged[0] & depth_pair[3]) | (depth_merged[1] & depth_pair[3])) << 1;
    end

    always_ff @(posedge clk) begin
      depth_pair <= {depth_second_partial[1], depth_second_partial[0], depth_first_partial[1], depth_first_partial[0]};
      depth_total <= depth_merged[2] + depth_merged[3];
    end

    always_ff @(posedge step_clk[5])
      yy_plus <= depth_total[35:14];

    always_ff @(posedge step_clk[7])
      mz <= clamp18(48'(depth_total >>> 14));

    always_ff @(posedge step_clk[8])
      jz5 <= clamp16(48'(depth_total >>> 24));

    always_ff @(posedge step_clk[9])
      jz4 <= clamp16(48'(depth_total >>> 24));

    // Intensity pair: jz3 on cycle 6, mi, ji5, ji4, ji3 on cycles 8 to 11
    // jz3 is issued here because the depth pair is busy with jz4 on cycle 6.
    // It subtracts Y' scaled by 2^12, with -Y' taken as ~Y' + 1.
    logic signed [21:0] intensity_first_a;
    logic signed [17:0] intensity_first_b;
    logic signed [21:0] intensity_second_a;
    logic signed [17:0] intensity_second_b;
    logic               intensity_first_negate;
    logic               intensity_second_negate;
    logic signed [32:0] intensity_position;
    logic [1:0]         intensity_half;
    logic [1:0][46:0]   intensity_first_partial;
    logic [1:0][46:0]   intensity_second_partial;
    logic [3:0][46:0]   intensity_pair;
    logic [3:0][46:0]   intensity_merged;
    logic signed [46:0] intensity_total;
    logic signed [17:0] mi;
    logic signed [15:0] jz3;
    logic signed [15:0] ji3;
    logic signed [15:0] ji4;
    logic signed [15:0] ji5;

    always_ff @(posedge clk) begin
      if (pending[6]) begin
        intensity_first_a <= xy;
        intensity_second_a <= yy_plus;
      end else if (pending[8]) begin
        intensity_first_a <= 22'(xs_1);
        intensity_second_a <= 22'(ys_1);
      end else if (pending[9]) begin
        intensity_first_a <= 22'(ys_1);
        intensity_second_a <= 22'(xs_1);
      end else if (pending[10]) begin
        intensity_first_a <= xx_plus;
        intensity_second_a <= xy;
      end else begin
        intensity_first_a <= xy;
        intensity_second_a <= yy_plus;
      end
      intensity_first_b <= pending[6] ? gaz : gai;
      intensity_second_b <= pending[6] ? gbz : gbi;
      intensity_first_negate <= pending[6] || pending[9] || pending[11];
      intensity_second_negate <= pending[6] || pending[11];
      intensity_position <= pending[6] ? ~yp_0 : '0;
      intensity_half <= {pending[6], pending[9] || pending[10] || pending[11]};
    end

    lane_multiplier #(
      .A_WIDTH    (22),
      .B_WIDTH    (18),
      .WIDTH      (47),
      .ADDEND_ROW (1'b1)
    ) u_intensity_first (
      .a      (intensity_first_a),
      .b      (intensity_first_b),
      .negate (intensity_first_negate),
      .addend (47'(intensity_position) << 12),
      .sum    (intensity_first_partial[0]),
      .carry  (intensity_first_partial[1])
    );

    lane_multiplier #(
      .A_WIDTH    (22),
      .B_WIDTH    (18),
      .WIDTH      (47),
      .ADDEND_ROW (1'b1)
    ) u_intensity_second (
      .a      (intensity_second_a),
      .b      (intensity_second_b),
      .negate (intensity_second_negate),
      .addend ((intensity_half[0] ? 47'(HALF_I) : '0) | (intensity_half[1] ? 47'(HALF_Z | (1 << 12)) : '0)),
      .sum    (intensity_second_partial[0]),
      .carry  (intensity_second_partial[1])
    );

    // Two pairs to one
    always_comb begin
      intensity_merged[0] = intensity_pair[0] ^ intensity_pair[1] ^ intensity_pair[2];
      intensity_merged[1] = ((intensity_pair[0] & intensity_pair[1]) | (intensity_pair[0] & intensity_pair[2]) | (intensity_pair[1] & intensity_pair[2])) << 1;
      intensity_merged[2] = intensity_merged[0] ^ intensity_merged[1] ^ intensity_pair[3];
      intensity_merged[3] = ((intensity_merged[0] & intensity_merged[1]) | (intensity_merged[0] & intensity_pair[3]) | (intensity_merged[1] & intensity_pair[3])) << 1;
    end

    always_ff @(posedge clk) begin
      intensity_pair <= {intensity_second_partial[1], intensity_second_partial[0], intensity_first_partial[1], intensity_first_partial[0]};
      intensity_total <= intensity_merged[2] + intensity_merged[3];
    end

    always_ff @(posedge step_clk[9])
      jz3 <= clamp16(48'(intensity_total >>> 24));

    always_ff @(posedge step_clk[11])
      mi <= clamp18(48'(intensity_total >>> 14));

    always_ff @(posedge step_clk[12])
      ji5 <= clamp16(48'(intensity_total >>> 17));

    always_ff @(posedge step_clk[13])
      ji4 <= clamp16(48'(intensity_total >>> 17));

    always_ff @(posedge step_clk[14])
      ji3 <= clamp16(48'(intensity_total >>> 17));

    // Entries 0 to 2: jz0, jz1, ji0, ji1, -(mz iz) - 4, -(mi iz) on cycles 7 to 12
    logic [24:0]        inverse_a;
    logic signed [17:0] inverse_b;
    logic               inverse_negate;
    logic [1:0]         inverse_kind;
    logic [1:0][44:0]   inverse_partial;
    logic [1:0][44:0]   inverse_pair;
    logic signed [44:0] inverse_product;
    logic signed [15:0] ji0;
    logic signed [15:0] ji1;
    logic signed [15:0] ji2;
    logic signed [15:0] jz0;
    logic signed [15:0] jz1;
    logic signed [15:0] jz2;

    always_ff @(posedge clk) begin
      inverse_a <= iz_1;
      if (pending[7])
        inverse_b <= gaz;
      else if (pending[8])
        inverse_b <= gbz;
      else if (pending[9])
        inverse_b <= gai;
      else if (pending[10])
        inverse_b <= gbi;
      else if (pending[11])
        inverse_b <= mz;
      else
        inverse_b <= mi;
      inverse_negate <= pending[11] || pending[12];
      inverse_kind <= {pending[11], pending[9] || pending[10] || pending[12]};
    end

    logic [44:0] inverse_addend;

    always_comb
      case (inverse_kind)
        2'b01:   inverse_addend = 45'(HALF_I);
        2'b10:   inverse_addend = 45'(HALF_Z - (64'd4 << 24));
        default: inverse_addend = 45'(HALF_Z);
      endcase

    lane_multiplier #(
      .A_WIDTH    (26),
      .B_WIDTH    (18),
      .WIDTH      (45),
      .ADDEND_ROW (1'b1)
    ) u_inverse (
      .a      ($signed({1'b0, inverse_a})),
      .b      (inverse_b),
      .negate (inverse_negate),
      .addend (inverse_addend),
      .sum    (inverse_partial[0]),
      .carry  (inverse_partial[1])
    );

    assign inverse_product = inverse_pair[0] + inverse_pair[1];

    always_ff @(posedge clk)
      inverse_pair <= inverse_partial;

    always_ff @(posedge step_clk[9])
      jz0 <= clamp16(48'(inverse_product >>> 24));

    always_ff @(posedge step_clk[10])
      jz1 <= clamp16(48'(inverse_product >>> 24));

    always_ff @(posedge step_clk[11])
      ji0 <= clamp16(48'(inverse_product >>> 17));

    always_ff @(posedge step_clk[12])
      ji1 <= clamp16(48'(inverse_product >>> 17));

    always_ff @(posedge step_clk[13])
      jz2 <= clamp16(48'(inverse_product >>> 24));

    always_ff @(posedge step_clk[14])
      ji2 <= clamp16(48'(inverse_product >>> 17));

    // Entries that are gone before the output load, copied on cycle 12
    logic               last_2;
    logic               ok_2;
    logic signed [15:0] ri_2;
    logic signed [15:0] rz_2;
    logic signed [15:0] jz0_2;
    logic signed [15:0] jz1_2;
    logic signed [15:0] jz3_2;
    logic signed [15:0] jz4_2;
    logic signed [15:0] jz5_2;

    always_ff @(posedge step_clk[12]) begin
      last_2 <= last_1;
      ok_2 <= ok_1;
      ri_2 <= ri_1;
      rz_2 <= rz_1;
      jz0_2 <= jz0;
      jz1_2 <= jz1;
      jz3_2 <= jz3;
      jz4_2 <= jz4;
      jz5_2 <= jz5;
    end

    // Weighted rows on cycles 10 to 15
    //
    //   cycle  10  11   12   13   14   15
    //   0      ri  jz4  jz1  ji5  jz2  ji3
    //   1      rz  jz3  ji0  ji1       ji2
    //   2      jz5 jz0                 ji4
    localparam int MULTIPLIERS = 3;

    // Weighted results kept until the output load
    localparam int HOLDS [MULTIPLIERS] = '{5, 4, 2};

    logic [16:0] weight_operand;

    always_ff @(posedge step_clk[10])
      weight_operand <= weight_1;

    logic signed [MULTIPLIERS-1:0][5:0][15:0] schedule;

    assign schedule[0] = {ji3, jz2, ji5, jz1, jz4, ri_1};
    assign schedule[1] = {ji2, 16'sd0, ji1, ji0, jz3, rz_1};
    assign schedule[2] = {ji4, 16'sd0, 16'sd0, 16'sd0, jz0, jz5};

    for (genvar m = 0; m < MULTIPLIERS; m++) begin : weigh
      logic signed [15:0]      entry;
      logic [1:0][34:0]        partial;
      logic [1:0][34:0]        pair;
      logic signed [34:0]      product;
      logic signed [15:0]      value;

      always_ff @(posedge clk)
        for (int c = 0; c < 6; c++)
          if (pending[10+c])
            entry <= schedule[m][c];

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

      always_ff @(posedge clk)
        pair <= partial;

      for (genvar c = 0; c < HOLDS[m]; c++) begin : hold
        logic signed [15:0] word;

        always_ff @(posedge step_clk[12+c])
          word <= value;
      end
    end

    // Output rows, held until the next pixel
    logic                    rows_last;
    logic                    rows_ok;
    logic signed [6:0][15:0] rows_ei;
    logic signed [6:0][15:0] rows_ez;
    logic signed [6:0][15:0] rows_wi;
    logic signed [6:0][15:0] rows_wz;

    always_ff @(posedge step_clk[17]) begin
      rows_last <= last_2;
      rows_ok <= ok_2;
      rows_ei <= {ri_2, ji5, ji4, ji3, ji2, ji1, ji0};
      rows_ez <= {rz_2, jz5_2, jz4_2, jz3_2, jz2, jz1_2, jz0_2};
      rows_wi <= {weigh[0].hold[0].word, weigh[0].hold[3].word, weigh[2].value, weigh[0].value, weigh[1].value, weigh[1].hold[3].word, weigh[1].hold[2].word};
      rows_wz <= {weigh[1].hold[0].word, weigh[2].hold[0].word, weigh[0].hold[1].word, weigh[1].hold[1].word, weigh[0].hold[4].word, weigh[0].hold[2].word, weigh[2].hold[1].word};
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

  end

endmodule
