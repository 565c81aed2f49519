// Reciprocal of a 24-bit unsigned value as y1 * 2^-(16 + p), shared by warp
// and residual_weight. The input is normalized by its leading-one count, a
// 128-entry table gives a first estimate from the seven bits after the leading
// one, and one Newton-Raphson step refines it. Both products are written out
// as Booth terms and carry-save trees, which synthesis keeps far shallower
// than its own multipliers, and each tree is cut by a register so that no
// stage holds more than one carry-propagate add. A zero input gives a
// meaningless result, so the callers screen it out.
module reciprocal (
  input  logic        clk,
  input  logic [23:0] z,
  output logic [16:0] y1,
  output logic [4:0]  p
);

  // z to y1 and p
  localparam int LATENCY = 4;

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

  // Bit b of every entry, for the OR planes
  function automatic logic [256*16-1:0] recip_columns();
    logic [128*16-1:0] table_entries;
    logic [256*16-1:0] columns;
    table_entries = build_table();
    for (int i = 0; i < 256; i++) begin
      for (int b = 0; b < 16; b++) begin
        columns[256 * b + i] = table_entries[16 * (i / 2) + b];
      end
    end
    return columns;
  endfunction

  function automatic logic [256*18-1:0] base_columns();
    logic [256*18-1:0] table_entries;
    logic [256*18-1:0] columns;
    table_entries = build_base();
    for (int i = 0; i < 256; i++) begin
      for (int b = 0; b < 18; b++) begin
        columns[256 * b + i] = table_entries[18 * i + b];
      end
    end
    return columns;
  endfunction

  localparam logic [256*16-1:0] RECIP_COLUMNS = recip_columns();
  localparam logic [256*18-1:0] BASE_COLUMNS = base_columns();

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

  logic [22:0] mantissa_1;
  logic [4:0]  exponent_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= mantissa[22:0];
    exponent_1 <= 5'd23 - zeros;
  end

  // Table estimate and error rows
  // With m = 2^15 (256 + table address) + fraction, the address part of
  // m * y0 comes from a second table, so only fifteen fraction bits are
  // multiplied. The tree stops at six rows, and only their low 32 bits are
  // kept because e needs bits 31 to 23 of the product.
  logic [17:0] base;
  logic [15:0] estimate;
  terms_t      error_terms;
  logic [191:0] error_rows_2;
  logic [15:0] estimate_2;
  logic [4:0]  exponent_2;

  // Each table is read as one OR plane an output bit over the decoded
  // address. Read as an indexed array, a table becomes a ROM in synthesis,
  // which merges the address register into its read port and so moves the
  // register behind the table.
  logic [255:0] hit;

  for (genvar i = 0; i < 256; i++) begin : g_hit
    assign hit[i] = mantissa_1[22:15] == 8'(i);
  end

  for (genvar b = 0; b < 18; b++) begin : g_base_bit
    assign base[b] = |(hit & BASE_COLUMNS[256 * b +: 256]);
  end

  for (genvar b = 0; b < 16; b++) begin : g_estimate_bit
    assign estimate[b] = |(hit & RECIP_COLUMNS[256 * b +: 256]);
  end

  // The base joins term 8, which holds only the last increment at bit 14
  assign error_terms = compress(booth_terms(word_t'(estimate), booth_digits(word_t'(mantissa_1[14:0]), 8, 1'b0), 8)
                                | (terms_t'({base, 15'd0}) << (8 * WORD)), 9, 6);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      error_rows_2[32 * i +: 32] <= error_terms[WORD * i +: 32];
    end
    estimate_2 <= estimate;
    exponent_2 <= exponent_1;
  end

  // Error term
  // Over every mantissa e lies in 65,280 to 65,789, so its low nine bits,
  // read as signed, give e - 2^16. Their Booth digits are registered for the
  // next step.
  terms_t      error_pair;
  logic [31:0] scaled;
  digits_t     error_digits_3;
  logic [15:0] estimate_3;
  logic [4:0]  exponent_3;

  always_comb begin
    error_pair = '0;
    for (int i = 0; i < 6; i++) begin
      error_pair[WORD * i +: 32] = error_rows_2[32 * i +: 32];
    end
    error_pair = compress(error_pair, 6, 2);
  end
  assign scaled = error_pair[31:0] + error_pair[WORD +: 32];

  always_ff @(posedge clk) begin
    error_digits_3 <= booth_digits(word_t'(signed'(scaled[31:23])), 5, 1'b1);
    estimate_3 <= estimate_2;
    exponent_3 <= exponent_2;
  end

  // Newton-Raphson step
  // y1 = (y0 * 2^16 - y0 * (e - 2^16)) >> 16
  terms_t      step_terms;
  logic [32:0] refined;

  // y0 * 2^16 joins term 5, which holds only the last increment at bit 8
  assign step_terms = compress(booth_terms(word_t'(estimate_3), error_digits_3, 5)
                               | (terms_t'({estimate_3, 16'd0}) << (5 * WORD)), 6, 2);
  assign refined = 33'(step_terms[WORD-1:0]) + 33'(step_terms[2*WORD-1:WORD]);

  always_ff @(posedge clk) begin
    y1 <= refined[32:16];
    p <= exponent_3;
  end

endmodule
