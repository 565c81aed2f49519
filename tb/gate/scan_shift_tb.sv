// Scan shift through every chain of the gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MARGIN = 64;

  // Shift mode: both clocks at 10 ns, the ring clock 3.3 ns behind
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // Device under test, every functional input idle
  logic [CORE_CHAINS-1:0] core_scan_in = '0;
  logic                   ring_scan_in = 1'b0;
  wire  [CHAINS-1:0]      scan_out;

  rgbd_odometry dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ref_tdata      (64'd0),
    .ref_tvalid     (1'b0),
    .ref_tready     (),
    .ref_tlast      (1'b0),
    .ref_tuser      (1'b0),
    .tgt_tdata      (128'd0),
    .tgt_tvalid     (1'b0),
    .tgt_tready     (),
    .tgt_tlast      (1'b0),
    .tgt_tuser      (1'b0),
    .pose_data      (64'd0),
    .pose_valid     (1'b0),
    .pose_ready     (),
    .pose_last      (1'b0),
    .sums_data      (),
    .sums_valid     (),
    .sums_ready     (1'b0),
    .sums_last      (),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        ({ring_scan_in, core_scan_in}),
    .scan_out       (scan_out)
  );

  // Chain lengths from the flow's report
  int length [CHAINS];
  int cycles = 0;
  logic sent [];
  logic seen [];

  initial begin
    int flops_in_chain;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops_in_chain) || flops_in_chain < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = flops_in_chain;
      if (flops_in_chain > cycles) cycles = flops_in_chain;
    end

    // Every chain sees the longest chain's length plus a margin of its own
    // bits at scan_out, after its first own bit has crossed it.
    cycles = 2 * cycles + MARGIN;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) fill_pattern(chain);
  end

  // Pattern: 0011 toggles, a single one walking through zeros, a single zero
  // through ones, then pseudo-random bits. The single bits sit at a place of
  // their own in each chain, and the random bits are seeded apart, so that
  // two crossed chains show too.
  task automatic fill_pattern(input int chain);
    logic [31:0] lfsr;
    lfsr = 32'h1F35_A9C7 ^ (32'h0101_0101 * (chain + 1));
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      if (bit_index < 8)
        sent[chain * cycles + bit_index] = bit_index[1];
      else if (bit_index < 40)
        sent[chain * cycles + bit_index] = (bit_index == 16 + chain);
      else if (bit_index < 72)
        sent[chain * cycles + bit_index] = (bit_index != 48 + chain);
      else begin
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
        sent[chain * cycles + bit_index] = lfsr[0];
      end
    end
  endtask

  // Shift
  // Each domain samples scan_out and then drives the next scan_in bit on its
  // falling edge, so bit n reaches scan_out in sample n + length.
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(negedge clk) begin
    if (cycles > 0 && core_cycle < cycles) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        seen[chain * cycles + core_cycle] = scan_out[chain];
        core_scan_in[chain] <= sent[chain * cycles + core_cycle];
      end
      core_cycle++;
    end
  end

  always @(negedge ring_clk) begin
    if (cycles > 0 && ring_cycle < cycles) begin
      seen[CORE_CHAINS * cycles + ring_cycle] = scan_out[CORE_CHAINS];
      ring_scan_in <= sent[CORE_CHAINS * cycles + ring_cycle];
      ring_cycle++;
    end
  end

  // Compare
  // Every SDFHx1 passes its SI to QN inverted, so a chain of odd length
  // delivers its input inverted.
  function automatic bit follows(input int chain, input int source, input int delay, input bit invert);
    for (int bit_index = 0; bit_index + delay < cycles; bit_index++)
      if (seen[chain * cycles + bit_index + delay] !== (sent[source * cycles + bit_index] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity(input bit invert);
    return invert ? "inverted" : "not inverted";
  endfunction

  task automatic explain(input int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay + MARGIN <= cycles; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (follows(chain, source, delay, invert)) begin
            $display("FAIL: chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d shifts, %s",
                     chain, chain, source, delay, polarity(invert));
            return;
          end
    $display("FAIL: chain %0d: scan_out[%0d] follows no scan input at any delay", chain, chain);
  endtask

  int failed = 0;
  int flops = 0;

  initial begin
    wait (cycles > 0 && core_cycle == cycles && ring_cycle == cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      bit invert;
      invert = length[chain] % 2;
      mismatches = 0;
      first = -1;
      for (int bit_index = 0; bit_index + length[chain] < cycles; bit_index++)
        if (seen[chain * cycles + bit_index + length[chain]] !== (sent[chain * cycles + bit_index] ^ invert)) begin
          mismatches++;
          if (first < 0) first = bit_index;
        end
      if (first < 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through", chain, length[chain],
                 polarity(invert), cycles - length[chain]);
        flops += length[chain];
      end else begin
        failed++;
        $display("FAIL: chain %0d: %0d flops, %s: %0d of %0d bits wrong, first at bit %0d (expected %b, got %b)",
                 chain, length[chain], polarity(invert), mismatches, cycles - length[chain],
                 first, sent[chain * cycles + first] ^ invert, seen[chain * cycles + first + length[chain]]);
        explain(chain);
      end
    end
    if (failed) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, cycles);
    $finish;
  end

endmodule
