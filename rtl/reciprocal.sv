// Reciprocal of a 24-bit unsigned value as y1 * 2^-(16 + p), shared by warp
// and residual_weight. The input is normalized by its leading-one count, a
// 128-entry table gives a first estimate from the seven bits after the leading
// one, and one Newton-Raphson step refines it. Both products are written out
// as Booth terms and carry-save trees, which synthesis keeps far shallower
// than its own multipliers. A zero input gives a meaningless result, so the
// callers screen it out.
module reciprocal (
  input  logic        clk,
  input  logic [23:0] z,
  output logic [16:0] y1,
  output logic [4:0]  p
);

  // z to y1 and p
  localparam int LATENCY = 3;

  // Arithmetic helpers
  // Terms and digits are kept in flat vectors, row i at bits WORD * i and
  // digit i at bits 3 * i, because some simulators reject a variable index
  // into a two-dimensional packed array.
  localparam int WORD = 40;
  localparam int TERMS = 12;
  localparam int DIGITS = 8;

  typedef logic [WORD-1:0] word_t;
  typedef logic [TERMS*WORD-1:0] terms_t;
  typedef logic [3*DIGITS-1:0] digits_t;

  // Radix-4 Booth digits of a multiplier as {negate, double, single}, with
  // the sign of every digit flipped when negative is set.
  // The multiplier must be sign- or zero-extended so that its top digit reads
  // the right sign.
  function automatic digits_t booth_digits(input word_t multiplier, input int digits, input logic negative);
    digits_t             codes;
    logic [WORD:0]       extended;
    logic [2:0]          group;
    codes = '0;
    extended = {multiplier, 1'b0};
    for (int i = 0; i < digits; i++) begin
      group = extended[2 * i +: 3];
      codes[3 * i] = group[1] ^ group[0];
      codes[3 * i + 1] = (group == 3'b011) | (group == 3'b100);
      codes[3 * i + 2] = (group[2] ^ negative) & (group != 3'b000) & (group != 3'b111);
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

  // Tables
  // Entry i is 2^24 / (2i + 257). The base table holds an entry times the top
  // nine mantissa bits, modulo 2^18 because only bits 32 to 23 of m * y0 are
  // kept. Its address bit 0 is mantissa bit 15, which would otherwise need a
  // Booth digit of its own.
  function automatic logic [128*16-1:0] build_table();
    logic [128*16-1:0] entries;
    for (int i = 0; i < 128; i++) begin
      entries[16 * i +: 16] = 16'((1 << 24) / (2 * i + 257));
    end
    return entries;
  endfunction

  function automatic logic [256*18-1:0] build_base();
    logic [256*18-1:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[18 * i +: 18] = 18'(((1 << 24) / ((i & 254) + 257)) * (256 + i));
    end
    return entries;
  endfunction

  localparam logic [128*16-1:0] RECIP_TABLE = build_table();
  localparam logic [256*18-1:0] BASE_TABLE = build_base();

  // Normalize
  // The leading zeros are counted by a tree over pairs, so all five shift
  // controls are ready together. Node j of level k sits at 64 - 2^(6-k) + j,
  // and ones padded below z stop the count at 24.
  logic [62:0]   found;
  logic [314:0]  count;
  logic [4:0]    zeros;
  logic [23:0]   mantissa;

  assign found[31:0] = {z, 8'hff};
  assign count[159:0] = '0;

  for (genvar level = 0; level < 5; level++) begin : g_count
    for (genvar i = 0; i < (16 >> level); i++) begin : g_node
      localparam int LOW = 64 - (64 >> level) + 2 * i;
      localparam int NODE = 64 - (32 >> level) + i;
      assign found[NODE] = found[LOW + 1] | found[LOW];
      assign count[5 * NODE +: 5] = found[LOW + 1] ? count[5 * (LOW + 1) +: 5]
                                                   : count[5 * LOW +: 5] | 5'(1 << level);
    end
  end

  assign zeros = count[5 * 62 +: 5];
  assign mantissa = z << zeros;

  // Table estimate
  logic [17:0] base_1;
  digits_t     fraction_1;
  logic [15:0] estimate_1;
  logic [4:0]  exponent_1;

  always_ff @(posedge clk) begin
    base_1 <= BASE_TABLE[18 * mantissa[22:15] +: 18];
    fraction_1 <= booth_digits(word_t'(mantissa[14:0]), 8, 1'b0);
    estimate_1 <= RECIP_TABLE[16 * mantissa[22:16] +: 16];
    exponent_1 <= 5'd23 - zeros;
  end

  // Error term
  // With m = 2^15 (256 + table address) + fraction, the address part of
  // m * y0 comes from a second table, so only fifteen fraction bits are
  // multiplied. Over every mantissa e lies in 65,280 to 65,789, so its low
  // nine bits, read as signed, give e - 2^16.
  terms_t      error_terms;
  logic [32:0] scaled;
  logic [8:0]  error_2;
  logic [15:0] estimate_2;
  logic [4:0]  exponent_2;

  // The base joins term 8, which holds only the last increment at bit 14
  assign error_terms = compress(booth_terms(word_t'(estimate_1), fraction_1, 8)
                                | (terms_t'({base_1, 15'd0}) << (8 * WORD)), 9, 2);
  assign scaled = 33'(error_terms[WORD-1:0]) + 33'(error_terms[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    error_2 <= scaled[31:23];
    estimate_2 <= estimate_1;
    exponent_2 <= exponent_1;
  end

  // Newton-Raphson step
  // y1 = (y0 * 2^16 - y0 * (e - 2^16)) >> 16
  terms_t      step_terms;
  logic [32:0] refined;

  // y0 * 2^16 joins term 5, which holds only the last increment at bit 8
  assign step_terms = compress(booth_terms(word_t'(estimate_2), booth_digits(word_t'(signed'(error_2)), 5, 1'b1), 5)
                               | (terms_t'({estimate_2, 16'd0}) << (5 * WORD)), 6, 2);
  assign refined = 33'(step_terms[WORD-1:0]) + 33'(step_terms[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    y1 <= refined[32:16];
    p <= exponent_2;
  end

endmodule
