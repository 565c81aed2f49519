// Warp of one reference pixel into the target camera. The pixel is
// back-projected with the level's inverse focal lengths, rotated and moved by
// the pose, tested against the minimum depth and projected through 1/Z' from
// the shared reciprocal. Every product is a Booth tree whose carry-save result
// is registered ahead of its carry-propagate add, and each multiplier serves
// the x and y (or all three) rows of a pixel in consecutive cycles, so a new
// pixel may enter every four cycles.
module warp
  import rgbd_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic       clk,
  input  logic       rst_n,
  input  level_cfg_t cfg,
  input  pose_t      pose,
  input  pixel_t     in,
  output warped_t    out
);

  // in.valid to out.valid
  localparam int LATENCY = 19;

  // Arithmetic helpers
  // Terms and digits are kept in flat vectors, row i at bits WORD * i and
  // digit i at bits 3 * i, because some simulators reject a variable index
  // into a two-dimensional packed array.
  localparam int WORD = 52;
  localparam int TERMS = 36;
  localparam int DIGITS = 10;

  typedef logic [WORD-1:0] word_t;
  typedef logic [TERMS*WORD-1:0] terms_t;
  typedef logic [3*DIGITS-1:0] digits_t;

  // Radix-4 Booth digits of a multiplier as {negate, double, single}.
  // The multiplier must be sign- or zero-extended so that its top digit reads
  // the right sign.
  function automatic digits_t booth_digits(input word_t multiplier, input int digits);
    digits_t             codes;
    logic [WORD:0]       extended;
    logic [2:0]          group;
    codes = '0;
    extended = {multiplier, 1'b0};
    for (int i = 0; i < digits; i++) begin
      group = extended[2 * i +: 3];
      codes[3 * i] = group[1] ^ group[0];
      codes[3 * i + 1] = (group == 3'b011) | (group == 3'b100);
      codes[3 * i + 2] = group[2] & (group != 3'b111);
    end
    return codes;
  endfunction

  // Partial products of multiplicand times the digits, modulo 2^WORD. The
  // increment of a negated term goes into a free low bit of the next term, and
  // the last one alone into term number digits.
  function automatic terms_t booth_terms(input word_t multiplicand, input digits_t codes, input int digits);
    terms_t terms;
    word_t  chosen;
    terms = '0;
    for (int i = 0; i < digits; i++) begin
      chosen = ({WORD{codes[3 * i]}} & multiplicand) | ({WORD{codes[3 * i + 1]}} & (multiplicand << 1));
      chosen = {WORD{codes[3 * i + 2]}} ^ chosen;
      terms[WORD * i +: WORD] = terms[WORD * i +: WORD] | (chosen << (2 * i));
      terms[WORD * (i + 1) + 2 * i] = codes[3 * i + 2];
    end
    return terms;
  endfunction

  // Carry-save reduction of the first count terms until at most target remain
  function automatic terms_t compress(input terms_t terms, input int count, input int target);
    terms_t level;
    terms_t next;
    word_t  a;
    word_t  b;
    word_t  c;
    int     n;
    int     m;
    level = terms;
    n = count;
    for (int depth = 0; depth < 10; depth++) begin
      if (n > target) begin
        next = '0;
        m = 0;
        for (int i = 0; i < TERMS; i += 3) begin
          if (i + 2 < n) begin
            a = level[WORD * i +: WORD];
            b = level[WORD * (i + 1) +: WORD];
            c = level[WORD * (i + 2) +: WORD];
            next[WORD * m +: WORD] = a ^ b ^ c;
            next[WORD * (m + 1) +: WORD] = ((a & b) | (a & c) | (b & c)) << 1;
            m += 2;
          end else if (i < n) begin
            next[WORD * m +: WORD] = level[WORD * i +: WORD];
            m += 1;
            if (i + 1 < n) begin
              next[WORD * m +: WORD] = level[WORD * (i + 1) +: WORD];
              m += 1;
            end
          end
        end
        level = next;
        n = m;
      end
    end
    return level;
  endfunction

  // Pixel timing
  // stage[k] is high in the k-th cycle after the input strobe. Each register
  // below is written in one such cycle and read at most four cycles later,
  // before the next pixel can reach it.
  logic [LATENCY:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[LATENCY-1:1], in.valid};
    end
  end

  // Pixel capture
  logic signed [17:0] column_offset;
  logic signed [17:0] row_offset;
  digits_t            row_digits;
  digits_t            depth_digits;
  logic [15:0]        depth;
  logic [17:0]        side_0;

  assign column_offset = 18'({in.u, 4'd0}) - 18'(cfg.cx);
  assign row_offset = 18'({in.v, 4'd0}) - 18'(cfg.cy);

  always_ff @(posedge clk) begin
    if (in.valid) begin
      row_digits <= booth_digits(word_t'(row_offset), 9);
      depth_digits <= booth_digits(word_t'(in.d), 9);
      depth <= in.d;
      side_0 <= {in.iref, in.v, in.last, in.row_end};
    end
  end

  // Back-projection
  // One multiplier forms xn, yn, x and y in stages 1 to 4, and its carry-save
  // result is added a cycle later. Its operands are loaded a cycle ahead, so
  // the selection stays out of the tree. z = 4d, so x = (xn * d) >> 14.
  digits_t     back_digits;
  logic signed [24:0] back_operand;
  terms_t      back_terms;
  logic [2*WORD-1:0] back_pair;
  logic [40:0] back_sum;
  logic signed [26:0] point_x;
  logic signed [26:0] point_y;
  logic [15:0] depth_hold;

  assign back_terms = compress(booth_terms(word_t'(back_operand), back_digits, 9), 10, 2);
  assign back_sum = 41'(back_pair[WORD-1:0]) + 41'(back_pair[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    if (in.valid) begin
      back_digits <= booth_digits(word_t'(column_offset), 9);
      back_operand <= 25'(cfg.ifx);
    end else if (stage[1]) begin
      back_digits <= row_digits;
      back_operand <= 25'(cfg.ify);
    end else begin
      back_digits <= depth_digits;
      back_operand <= back_sum[32:8];
    end
    back_pair <= back_terms[2*WORD-1:0];
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      point_x <= back_sum[40:14];
      depth_hold <= depth;
    end
    if (stage[5]) begin
      point_y <= back_sum[40:14];
    end
  end

  // Rotation, one row a cycle in the order Z', X', Y'
  // The rotation words are cut to Q1.18 and their digits registered a cycle
  // ahead. The translation joins the tree shifted by 18 bits, which adds it
  // after the shift exactly.
  logic signed [19:0] coefficient_x;
  logic signed [19:0] coefficient_y;
  logic signed [19:0] coefficient_z;
  logic signed [31:0] translation_word;
  digits_t            coefficient_x_digits;
  digits_t            coefficient_y_digits;
  digits_t            coefficient_z_digits;
  logic signed [31:0] translation;
  terms_t             rotation_terms;
  logic [6*WORD-1:0]  rotation_rows;

  always_comb begin
    if (stage[5]) begin
      coefficient_x = pose.r[6][31:12];
      coefficient_y = pose.r[7][31:12];
      coefficient_z = pose.r[8][31:12];
      translation_word = pose.t[2];
    end else if (stage[6]) begin
      coefficient_x = pose.r[0][31:12];
      coefficient_y = pose.r[1][31:12];
      coefficient_z = pose.r[2][31:12];
      translation_word = pose.t[0];
    end else begin
      coefficient_x = pose.r[3][31:12];
      coefficient_y = pose.r[4][31:12];
      coefficient_z = pose.r[5][31:12];
      translation_word = pose.t[1];
    end
  end

  always_ff @(posedge clk) begin
    coefficient_x_digits <= booth_digits(word_t'(coefficient_x), 10);
    coefficient_y_digits <= booth_digits(word_t'(coefficient_y), 10);
    coefficient_z_digits <= booth_digits(word_t'(coefficient_z), 10);
    translation <= translation_word;
  end

  // Each product fills terms 0 to 10, so the three stack without overlap
  assign rotation_terms = booth_terms(word_t'(point_x), coefficient_x_digits, 10)
                          | (booth_terms(word_t'(point_y), coefficient_y_digits, 10) << (11 * WORD))
                          | (booth_terms(word_t'({depth_hold, 2'd0}), coefficient_z_digits, 10) << (22 * WORD))
                          | (terms_t'(word_t'(signed'({translation, 18'd0}))) << (33 * WORD));

  always_ff @(posedge clk) begin
    rotation_rows <= compress(rotation_terms, 34, 6);
  end

  // Moved point
  terms_t      rotation_pair;
  logic [50:0] rotation_sum;
  logic signed [32:0] moved_z;
  logic signed [32:0] moved_x;
  logic signed [32:0] moved_y;

  assign rotation_pair = compress(terms_t'(rotation_rows), 6, 2);
  assign rotation_sum = 51'(rotation_pair[WORD-1:0]) + 51'(rotation_pair[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      moved_z <= rotation_sum[50:18];
    end
    if (stage[8]) begin
      moved_x <= rotation_sum[50:18];
    end
    if (stage[9]) begin
      moved_y <= rotation_sum[50:18];
    end
  end

  // Depth test and reciprocal
  // Z' is tested before its reciprocal is used, so the reciprocal only has to
  // be right for 16 <= Z' < 2^24.
  logic        depth_ok;
  logic [16:0] inverse;
  logic [4:0]  exponent;

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      depth_ok <= (depth_hold != 16'd0)
                  && (moved_z >= 33'(signed'({1'b0, cfg.zmin, 2'd0})))
                  && (moved_z >= 33'sd16)
                  && (moved_z < 33'sd16777216);
    end
  end

  reciprocal u_reciprocal (
    .clk(clk),
    .z  (moved_z[23:0]),
    .y1 (inverse),
    .p  (exponent)
  );

  // X'/Z' and Y'/Z'
  // The reciprocal result is valid only in stage 12. Its digits are held for
  // both products and the operands are loaded a cycle ahead of each tree.
  logic [16:0] inverse_hold;
  logic [4:0]  exponent_hold;
  digits_t     inverse_digits;
  logic signed [32:0] ratio_operand;
  terms_t      ratio_terms;
  logic [2*WORD-1:0] ratio_pair;
  logic [49:0] ratio_sum;
  logic signed [49:0] ratio_product;
  logic signed [49:0] ratio_shifted;
  logic signed [19:0] ratio;
  logic signed [19:0] ratio_value;
  logic signed [19:0] ratio_x;
  logic signed [19:0] ratio_y;
  logic [24:0] inverse_depth;

  always_ff @(posedge clk) begin
    if (stage[12]) begin
      inverse_hold <= inverse;
      exponent_hold <= exponent;
      inverse_digits <= booth_digits(word_t'(inverse), 9);
    end
    ratio_operand <= stage[12] ? moved_x : moved_y;
  end

  assign ratio_terms = compress(booth_terms(word_t'(ratio_operand), inverse_digits, 9), 10, 2);

  always_ff @(posedge clk) begin
    ratio_pair <= ratio_terms[2*WORD-1:0];
  end

  // Shift by the multiple of four in p right after the add, and by the rest
  // before the saturation, to split the shifter between two stages.
  assign ratio_sum = 50'(ratio_pair[WORD-1:0]) + 50'(ratio_pair[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    ratio_product <= signed'(ratio_sum) >>> {exponent_hold[4:2], 2'd0};
  end

  assign ratio_shifted = ratio_product >>> exponent_hold[1:0];

  always_comb begin
    if (ratio_shifted > 50'sd524287) begin
      ratio = 20'sd524287;
    end else if (ratio_shifted < -50'sd524287) begin
      ratio = -20'sd524287;
    end else begin
      ratio = ratio_shifted[19:0];
    end
  end

  always_ff @(posedge clk) begin
    ratio_value <= ratio;
    if (stage[15]) begin
      ratio_x <= ratio;
      inverse_depth <= 25'({inverse_hold, 12'd0} >> exponent_hold);
    end
    if (stage[16]) begin
      ratio_y <= ratio;
    end
  end

  // Target coordinates, u' then v'
  digits_t     image_digits;
  logic [15:0] image_offset;
  terms_t      image_products;
  terms_t      image_terms;
  logic [2*WORD-1:0] image_pair;
  logic [36:0] image_sum;
  logic signed [24:0] target_u;
  logic signed [24:0] target_v;

  always_ff @(posedge clk) begin
    image_digits <= booth_digits(word_t'(stage[15] ? cfg.fx : cfg.fy), 9);
    image_offset <= stage[15] ? cfg.cx : cfg.cy;
  end

  assign image_products = booth_terms(word_t'(ratio_value), image_digits, 9)
                          | (terms_t'({image_offset, 16'd0}) << (10 * WORD));

  assign image_terms = compress(image_products, 11, 2);

  always_ff @(posedge clk) begin
    image_pair <= image_terms[2*WORD-1:0];
  end

  assign image_sum = 37'(image_pair[WORD-1:0]) + 37'(image_pair[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    if (stage[17]) begin
      target_u <= image_sum[36:12];
    end
    if (stage[18]) begin
      target_v <= image_sum[36:12];
    end
  end

  // Results held to the output strobe
  logic [17:0]        side_1;
  logic [17:0]        side_2;
  logic [17:0]        side_3;
  logic [17:0]        side_4;
  logic               depth_ok_1;
  logic               depth_ok_2;
  logic [23:0]        moved_z_1;
  logic [23:0]        moved_z_2;
  logic signed [32:0] moved_x_1;
  logic signed [32:0] moved_x_2;
  logic signed [32:0] moved_y_1;
  logic signed [32:0] moved_y_2;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      side_1 <= side_0;
    end
    if (stage[8]) begin
      side_2 <= side_1;
    end
    if (stage[11]) begin
      moved_z_1 <= moved_z[23:0];
    end
    if (stage[12]) begin
      side_3 <= side_2;
      depth_ok_1 <= depth_ok;
      moved_x_1 <= moved_x;
      moved_y_1 <= moved_y;
    end
    if (stage[15]) begin
      moved_z_2 <= moved_z_1;
    end
    if (stage[16]) begin
      side_4 <= side_3;
      depth_ok_2 <= depth_ok_1;
      moved_x_2 <= moved_x_1;
      moved_y_2 <= moved_y_1;
    end
  end

  always_comb begin
    out.valid = stage[LATENCY];
    {out.iref, out.v, out.last, out.row_end} = side_4;
    out.ok = depth_ok_2;
    out.up = target_u;
    out.vp = target_v;
    out.zp = moved_z_2;
    out.xr = ratio_x;
    out.yr = ratio_y;
    out.iz = inverse_depth;
    out.xp = moved_x_2;
    out.yp = moved_y_2;
  end

endmodule
