// Four-state check of the gate netlist: no control output unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int POSE_BEATS = 6;
  localparam int FRAME_BEATS = 32;
  localparam int SHOWN_PER_PORT = 5;

  // Clocks
  // The ring clock starts 3.3 ns in, so its edges never meet a core edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // Device under test
  // Inputs are defined from the start. Flops and macro contents are left
  // as the simulator starts them, all unknown.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  pose_data = '0;
  logic         pose_valid = 1'b0;
  logic         pose_last = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire          ref_tready;
  wire          tgt_tready;
  wire          pose_ready;
  wire  [63:0]  sums_data;
  wire          sums_valid;
  wire          sums_last;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [8:0]   scan_out;

  rgbd_odometry dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ref_tdata      (64'd0),
    .ref_tvalid     (1'b0),
    .ref_tready     (ref_tready),
    .ref_tlast      (1'b0),
    .ref_tuser      (1'b0),
    .tgt_tdata      (128'd0),
    .tgt_tvalid     (1'b0),
    .tgt_tready     (tgt_tready),
    .tgt_tlast      (1'b0),
    .tgt_tuser      (1'b0),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .pose_last      (pose_last),
    .sums_data      (sums_data),
    .sums_valid     (sums_valid),
    .sums_ready     (1'b1),
    .sums_last      (sums_last),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Resets at their minimum length, both from the start
  initial #(CORE_RESET_CYCLES * 1.0) rst_n = 1'b1;
  initial #(RING_RESET_CYCLES * 10.0) ring_rst_n = 1'b1;

  // Cycle counts
  // Outputs are read at rising edges, before the flops of that edge update,
  // so the check at the first edge after the release is of core cycle 0.
  int core_edges = 0;
  int ring_edges = 0;
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (rst_n) core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_rst_n) ring_cycle <= ring_cycle + 1;
  end

  // Unknown values
  int unknown [8];
  int failures = 0;

  function automatic string port_name(input int port);
    case (port)
      0: return "ref_tready";
      1: return "tgt_tready";
      2: return "pose_ready";
      3: return "sums_valid";
      4: return "sums_last";
      5: return "sums_data";
      6: return "ring_out_valid";
      default: return "ring_out_data";
    endcase
  endfunction

  task automatic check_known(input int port, input logic [63:0] value, input int width, input string domain,
                             input int cycle);
    string shown;
    if (^value !== 1'bx) return;
    unknown[port]++;
    case (width)
      1: shown = $sformatf("%b", value[0]);
      16: shown = $sformatf("%h", value[15:0]);
      default: shown = $sformatf("%h", value);
    endcase
    if (unknown[port] <= SHOWN_PER_PORT)
      $display("FAIL: %s is %s in %s cycle %0d after reset (%.1f ns)", port_name(port), shown, domain, cycle, $realtime);
  endtask

  task automatic fail(input string message);
    failures++;
    $display("FAIL: %s", message);
  endtask

  // While a domain is in reset, no port of it takes a transfer. The first
  // edge is the one that clears the synchronizer, so checks start at the second.
  always @(posedge clk) begin
    if (!rst_n && core_edges > 0 && {ref_tready, tgt_tready, pose_ready, sums_valid} !== 4'b0000)
      fail($sformatf("core in reset at %.1f ns: ref_tready %b, tgt_tready %b, pose_ready %b, sums_valid %b",
                     $realtime, ref_tready, tgt_tready, pose_ready, sums_valid));
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_edges > 0 && ring_out_valid !== 1'b0)
      fail($sformatf("ring in reset at %.1f ns: ring_out_valid %b", $realtime, ring_out_valid));
  end

  // Control outputs in every cycle after reset, data outputs while valid
  always @(posedge clk) begin
    if (rst_n && core_cycle < CHECK_CYCLES) begin
      check_known(0, ref_tready, 1, "core", core_cycle);
      check_known(1, tgt_tready, 1, "core", core_cycle);
      check_known(2, pose_ready, 1, "core", core_cycle);
      check_known(3, sums_valid, 1, "core", core_cycle);
      check_known(4, sums_last, 1, "core", core_cycle);
      if (sums_valid === 1'b1) check_known(5, sums_data, 64, "core", core_cycle);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && core_cycle < CHECK_CYCLES) begin
      check_known(6, ring_out_valid, 1, "ring", ring_cycle);
      if (ring_out_valid === 1'b1) check_known(7, ring_out_data, 16, "ring", ring_cycle);
    end
  end

  // Ring traffic
  // A read of id, a write and a read of zmin, and a read of status. The
  // first word goes in at the third rising edge after the release, the
  // first edge at which the ring may take it.
  localparam int RING_WORDS = 8;
  logic [15:0] ring_request [RING_WORDS] = '{16'h8000, 16'h0000, 16'h4004, 16'h0123,
                                             16'h8004, 16'h0000, 16'h8002, 16'h0000};
  logic [15:0] ring_answer [RING_WORDS-1] = '{16'hC000, 16'h0D07, 16'hC004, 16'h0123,
                                              16'hC004, 16'h0123, 16'hC002};
  int ring_received = 0;

  initial begin
    wait (ring_rst_n);
    repeat (2) @(posedge ring_clk);
    for (int word = 0; word < RING_WORDS; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_request[word];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // The status value is only required to be known.
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      if (ring_received >= RING_WORDS)
        fail($sformatf("ring word %h arrived after the %0d answers", ring_out_data, RING_WORDS));
      else if (ring_received == RING_WORDS - 1)
        $display("ring: status reads %h", ring_out_data);
      else if (ring_out_data !== ring_answer[ring_received])
        fail($sformatf("ring word %0d: expected %h, got %h", ring_received, ring_answer[ring_received], ring_out_data));
      ring_received++;
    end
  end

  // Pose and sums
  // Without a commit every level has zero iterations, so the pose is
  // answered with one frame of zeros that has the last-frame bit set.
  int pose_taken = 0;
  int sums_received = 0;

  initial begin
    wait (rst_n);
    repeat (20) @(posedge clk);
    while (pose_taken < POSE_BEATS) begin
      @(negedge clk);
      pose_valid = 1'b1;
      pose_data = {32'(2 * pose_taken + 1), 32'(2 * pose_taken)};
      pose_last = (pose_taken == POSE_BEATS - 1);
      @(posedge clk);
      if (pose_ready === 1'b1) pose_taken++;
    end
    @(negedge clk);
    pose_valid = 1'b0;
    pose_last = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && sums_valid === 1'b1) begin
      if (sums_received >= FRAME_BEATS)
        fail($sformatf("sums beat %h arrived after the frame", sums_data));
      else if (sums_data !== (sums_received == FRAME_BEATS - 1 ? 64'h100 : 64'h0)
               || sums_last !== (sums_received == FRAME_BEATS - 1))
        fail($sformatf("sums beat %0d: data %h, last %b", sums_received, sums_data, sums_last));
      sums_received++;
    end
  end

  // Verdict
  initial begin
    wait (core_cycle == CHECK_CYCLES);
    if (pose_taken != POSE_BEATS) fail($sformatf("%0d of %0d pose beats taken", pose_taken, POSE_BEATS));
    if (sums_received != FRAME_BEATS) fail($sformatf("%0d of %0d sums beats received", sums_received, FRAME_BEATS));
    if (ring_received != RING_WORDS) fail($sformatf("%0d of %0d ring answers received", ring_received, RING_WORDS));
    for (int port = 0; port < 8; port++)
      if (unknown[port] > 0) fail($sformatf("%s unknown in %0d cycles", port_name(port), unknown[port]));
    $display("scan_out after the run: %b (not judged with scan_en low)", scan_out);
    if (failures)
      $display("XCHECK FAIL: %0d findings in %0d core and %0d ring cycles", failures, CHECK_CYCLES, ring_cycle);
    else
      $display("XCHECK PASS: %0d core and %0d ring cycles after reset, every control output known", CHECK_CYCLES, ring_cycle);
    $finish;
  end

endmodule
