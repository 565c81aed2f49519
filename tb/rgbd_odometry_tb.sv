// Self-checking top-level testbench of rgbd_odometry
`timescale 1ns/1ps

module rgbd_odometry_tb #(
  parameter int LANES = 10
);

  localparam int FRAME_BEATS = 32;
  localparam int POSE_BEATS = 6;
  localparam int MAX_RING_WRITES = 512;
  localparam int MAX_POSES = 64;
  localparam int MAX_PASSES = 80;
  localparam int REF_WORDS = 51000;
  localparam int TGT_WORDS = 25500;
  localparam int FRAME_ZERO = -1;
  localparam int FRAME_EITHER = -2;
  localparam real PIXEL_CYCLES_LIMIT = 6.3;
  localparam int SLOT_CYCLES = 2 * ((28 + LANES - 1) / LANES);

  // Filled into a word before $readmemh, so that a missing or short file shows.
  localparam logic [127:0] EMPTY_WORD = 128'h5A3C_96E1_0F87_D2B4_5A3C_96E1_0F87_D2B4;

  // Ring packets and registers
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COMMIT_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ZMIN = 8'h04;
  localparam logic [7:0] ADDR_SI_MIN_LO = 8'h08;
  localparam logic [7:0] ADDR_SZ_MIN_LO = 8'h0A;
  localparam logic [15:0] ID_VALUE = 16'h0D07;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PENDING = 7;
  localparam int STATUS_REJECTED = 8;
  localparam int STATUS_FRAME_ERROR = 9;

  // A word taken at ring edge n is seen by the east neighbour at edge n+2.
  localparam int RING_LATENCY = 2;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;

  // Handshakes at these clocks. The status handshake repeats every six ring cycles, and a
  // commit ends six ring cycles (60 core cycles) after the edge that takes its control word.
  localparam int STATUS_HANDSHAKE_RING_CYCLES = 6;
  localparam int COMMIT_SWEEP_CYCLES = 64;

  // After a core reset the core takes no new status sample for this many core cycles.
  localparam int STATUS_HOLDOFF_CYCLES = 32;
  localparam int RESET_READS = 8;

  // Status trials at an alignment start. Each trial ends the last one's alignment with a core
  // reset of eight ring cycles, long enough for the ring side of the status handshake to come
  // to rest with its request high, so the handshake restarts at the same point in every trial.
  // The poses come after the first sample that follows the hold-off.
  localparam int START_RESET_CYCLES = 80;
  localparam int START_SETTLE_RING_CYCLES = 4;
  localparam int START_READS = 6;

  // Clocks

  real period_ns = 1.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts 3.3 ns in, so its edges never meet a core edge.
  initial begin
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // Device under test

  logic [63:0]  ref_tdata = '0;
  logic         ref_tvalid = 1'b0;
  logic         ref_tlast = 1'b0;
  logic         ref_tuser = 1'b0;
  wire          ref_tready;
  logic [127:0] tgt_tdata = '0;
  logic         tgt_tvalid = 1'b0;
  logic         tgt_tlast = 1'b0;
  logic         tgt_tuser = 1'b0;
  wire          tgt_tready;
  logic [63:0]  pose_data = '0;
  logic         pose_valid = 1'b0;
  logic         pose_last = 1'b0;
  wire          pose_ready;
  wire  [63:0]  sums_data;
  wire          sums_valid;
  logic         sums_ready = 1'b0;
  wire          sums_last;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  // The engine keeps its defaults here, because sign-off rejects a bench that
  // overrides them. make lanes builds a copy of this file that passes LANES on.
  rgbd_odometry dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ref_tdata      (ref_tdata),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .ref_tlast      (ref_tlast),
    .ref_tuser      (ref_tuser),
    .tgt_tdata      (tgt_tdata),
    .tgt_tvalid     (tgt_tvalid),
    .tgt_tready     (tgt_tready),
    .tgt_tlast      (tgt_tlast),
    .tgt_tuser      (tgt_tuser),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .pose_last      (pose_last),
    .sums_data      (sums_data),
    .sums_valid     (sums_valid),
    .sums_ready     (sums_ready),
    .sums_last      (sums_last),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state and reporting

  string test_name = "workload";
  bit random_start = 1'b0;
  string case_name = "";
  int unsigned seed = 1;
  int gaps = 0;
  longint watchdog_cycles = 64'd3000000;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit failed = 1'b0;
  string checked[$];

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.1f ns)", test_name, message, core_cycle, $realtime);
    $finish;
  endtask

  task automatic note(input string message);
    checked.push_back(message);
  endtask

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == watchdog_cycles) fail($sformatf("watchdog, the run did not end within %0d cycles", watchdog_cycles));
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Random gaps

  // Each generator state is advanced in a plain assignment and passed by value. Verilator 5.046
  // loses or clears a module variable given as an inout argument from an always block.
  function automatic int unsigned xorshift(input int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Idle cycles before the next beat: mostly none, some short gaps, a few long ones
  function automatic int gap_length(input int unsigned draw, input int short_pct, input int long_pct);
    int unsigned pick;
    pick = draw % 100;
    if (pick < long_pct) return 16 + int'((draw >> 8) % 16);
    if (pick < long_pct + short_pct) return 1 + int'((draw >> 8) % 3);
    return 0;
  endfunction

  // Level geometry

  function automatic int level_width(input int level);
    return 320 >> level;
  endfunction

  function automatic int level_height(input int level);
    return 240 >> level;
  endfunction

  function automatic int ref_row_beats(input int level);
    return level_width(level) / 2;
  endfunction

  function automatic int tgt_row_beats(input int level);
    return level_width(level) / 4;
  endfunction

  // Case data

  logic [31:0]  meta [0:7];
  logic [23:0]  ring_list [0:MAX_RING_WRITES-1];
  logic [63:0]  pose_list [0:POSE_BEATS*MAX_POSES-1];
  logic [63:0]  sums_list [0:FRAME_BEATS*MAX_POSES-1];
  logic [63:0]  ref_mem [0:REF_WORDS-1];
  logic [127:0] tgt_mem [0:TGT_WORDS-1];

  int ring_writes = 0;
  int pose_count = 0;
  int level_mask = 0;
  int level_iterations [0:3];
  longint case_pixels = 0;
  int ref_base [0:3];
  int tgt_base [0:3];
  int pass_level [0:MAX_PASSES-1];
  int pass_total = 0;
  int load_level [0:MAX_PASSES-1];
  int load_total = 0;
  logic [15:0] shadow_value [0:255];
  bit shadow_written [0:255];

  // The RW registers of the register table
  function automatic bit is_settings_address(input logic [7:0] address);
    logic [3:0] offset;
    if (address == ADDR_ZMIN) return 1'b1;
    if (address >= 8'h08 && address <= 8'h0B) return 1'b1;
    if (address < 8'h10 || address > 8'h4F) return 1'b0;
    offset = address[3:0];
    return offset <= 4'h6 || (offset >= 4'h8 && offset <= 4'hB);
  endfunction

  function automatic bit is_iterations_address(input logic [7:0] address);
    return address >= 8'h10 && address <= 8'h4F && address[3:0] == 4'h6;
  endfunction

  // The value that an RW register holds after a write of data. Iterations values above 8,
  // judged on the whole word, are stored as 8.
  function automatic logic [15:0] stored_value(input logic [7:0] address, input logic [15:0] data);
    if (is_iterations_address(address) && data > 16'd8) return 16'd8;
    return data;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int offset;
    longint pixels;
    folder = {"tests/cases/", name, "/"};

    for (int i = 0; i < 8; i++) meta[i] = EMPTY_WORD[31:0];
    $readmemh({folder, "meta.hex"}, meta);
    for (int i = 0; i < 8; i++) begin
      if (meta[i] === EMPTY_WORD[31:0]) fail($sformatf("case %s: meta.hex is missing or has fewer than 8 words", name));
    end
    ring_writes = meta[0];
    pose_count = meta[1];
    level_mask = meta[2] & 32'hF;
    for (int level = 0; level < 4; level++) level_iterations[level] = (meta[3] >> (4 * level)) & 32'hF;
    case_pixels = longint'(meta[4]);
    if (ring_writes > MAX_RING_WRITES) fail($sformatf("case %s: %0d ring writes, the bench holds %0d", name, ring_writes, MAX_RING_WRITES));
    if (pose_count < 1 || pose_count > MAX_POSES) fail($sformatf("case %s: %0d poses, the bench holds 1 to %0d", name, pose_count, MAX_POSES));

    if (ring_writes > 0) begin
      ring_list[ring_writes-1] = EMPTY_WORD[23:0];
      $readmemh({folder, "ring.hex"}, ring_list, 0, ring_writes - 1);
      if (ring_list[ring_writes-1] === EMPTY_WORD[23:0]) fail($sformatf("case %s: ring.hex is missing or short", name));
    end
    pose_list[POSE_BEATS*pose_count-1] = EMPTY_WORD[63:0];
    $readmemh({folder, "pose.hex"}, pose_list, 0, POSE_BEATS * pose_count - 1);
    if (pose_list[POSE_BEATS*pose_count-1] === EMPTY_WORD[63:0]) fail($sformatf("case %s: pose.hex is missing or short", name));
    sums_list[FRAME_BEATS*pose_count-1] = EMPTY_WORD[63:0];
    $readmemh({folder, "sums.hex"}, sums_list, 0, FRAME_BEATS * pose_count - 1);
    if (sums_list[FRAME_BEATS*pose_count-1] === EMPTY_WORD[63:0]) fail($sformatf("case %s: sums.hex is missing or short", name));

    // Level images, L3 first in each memory
    offset = 0;
    for (int level = 3; level >= 0; level--) begin
      ref_base[level] = offset;
      offset += ref_row_beats(level) * level_height(level);
    end
    offset = 0;
    for (int level = 3; level >= 0; level--) begin
      tgt_base[level] = offset;
      offset += tgt_row_beats(level) * level_height(level);
    end
    for (int level = 3; level >= 0; level--) begin
      int ref_last;
      int tgt_last;
      if (!level_mask[level]) continue;
      ref_last = ref_base[level] + ref_row_beats(level) * level_height(level) - 1;
      tgt_last = tgt_base[level] + tgt_row_beats(level) * level_height(level) - 1;
      ref_mem[ref_last] = EMPTY_WORD[63:0];
      tgt_mem[tgt_last] = EMPTY_WORD;
      $readmemh($sformatf("%sref_l%0d.hex", folder, level), ref_mem, ref_base[level], ref_last);
      $readmemh($sformatf("%stgt_l%0d.hex", folder, level), tgt_mem, tgt_base[level], tgt_last);
      if (ref_mem[ref_last] === EMPTY_WORD[63:0]) fail($sformatf("case %s: ref_l%0d.hex is missing or short", name, level));
      if (tgt_mem[tgt_last] === EMPTY_WORD) fail($sformatf("case %s: tgt_l%0d.hex is missing or short", name, level));
    end

    // Passes and target loads in stream order
    pass_total = 0;
    load_total = 0;
    pixels = 0;
    for (int level = 3; level >= 0; level--) begin
      if (!level_mask[level] || level_iterations[level] == 0) continue;
      for (int pass = 0; pass < 2 * level_iterations[level]; pass++) begin
        if (pass_total == MAX_PASSES) fail($sformatf("case %s: more than %0d passes", name, MAX_PASSES));
        pass_level[pass_total] = level;
        pass_total++;
        pixels += level_width(level) * level_height(level);
        if (level <= 1 || pass == 0) begin
          load_level[load_total] = level;
          load_total++;
        end
      end
    end
    if (pixels != case_pixels) fail($sformatf("case %s: meta word 4 gives %0d reference pixels, the level list gives %0d", name, case_pixels, pixels));

    for (int address = 0; address < 256; address++) shadow_written[address] = 1'b0;
    for (int i = 0; i < ring_writes; i++) begin
      shadow_value[ring_list[i][23:16]] = ring_list[i][15:0];
      shadow_written[ring_list[i][23:16]] = 1'b1;
    end

    $display("case %s: %0d ring writes, %0d poses, levels %b, %0d passes, %0d target loads, %0d reference pixels",
             name, ring_writes, pose_count, level_mask[3:0], pass_total, load_total, case_pixels);
  endtask

  // Longest wait for one alignment, generous against 6 cycles a pixel and the stream gaps
  function automatic longint alignment_budget();
    return 40 * case_pixels + 200000;
  endfunction

  // Reset monitors

  bit core_checks = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint core_release_cycle = 0;
  real core_release_ns = 0.0;

  // While rst_n is low, and at the first two edges after it rises, no port may accept a transfer.
  // sums_valid is a register that the first low edge clears, so it is judged from the second.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_checks && (ref_tready !== 1'b0 || tgt_tready !== 1'b0 || pose_ready !== 1'b0))
        fail($sformatf("a ready output is not low during the core reset (ref %b, tgt %b, pose %b)", ref_tready, tgt_tready, pose_ready));
      if (core_checks && core_low_edges > 0 && sums_valid !== 1'b0)
        fail($sformatf("sums_valid is %b at low edge %0d of the core reset", sums_valid, core_low_edges + 1));
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_checks && core_high_edges < 2 && (ref_tready !== 1'b0 || tgt_tready !== 1'b0 || pose_ready !== 1'b0))
        fail($sformatf("a ready output is high at edge %0d after the core reset ends (ref %b, tgt %b, pose %b)", core_high_edges + 1, ref_tready, tgt_tready, pose_ready));
      if (core_checks && core_high_edges < 2 && sums_valid !== 1'b0)
        fail($sformatf("sums_valid is high at edge %0d after the core reset ends", core_high_edges + 1));
      if (core_high_edges == 0) begin
        core_release_cycle = core_cycle;
        core_release_ns = $realtime;
      end
      if (core_high_edges < 1000) core_high_edges++;
      core_low_edges = 0;
    end
  end

  // Target stalls
  // The target stream stops after every tgt_stall_rows rows of a band load. The longest time
  // that a reference beat then waits is recorded for each stall.

  int tgt_stall_rows = 0;
  int tgt_stall_cycles = 0;
  int tgt_stalls = 0;
  bit tgt_stalling = 1'b0;
  longint stall_ref_wait = 0;
  longint stall_ref_waits[$];
  int stall_levels[$];
  int stall_rows_in[$];

  // Reference stream source

  int ref_pass = 0;
  int ref_beat = 0;
  bit ref_holding = 1'b0;
  bit ref_enable = 1'b0;
  bit ref_restart_request = 1'b0;
  bit ref_restart_after_pass = 1'b0;
  int ref_short_pct = 0;
  int ref_long_pct = 0;
  int ref_wait = 0;
  int unsigned ref_random = 1;
  longint ref_taken = 0;
  longint ref_gap_cycles = 0;
  longint ref_first_cycle = -1;
  real ref_first_ns = 0.0;
  int ref_bad_pass = -1;
  int ref_bad_beat = -1;
  longint ref_waiting = 0;

  task automatic ref_present();
    int level;
    int row_beats;
    level = pass_level[ref_pass];
    row_beats = ref_row_beats(level);
    ref_tvalid <= 1'b1;
    ref_tdata <= ref_mem[ref_base[level] + ref_beat];
    ref_tuser <= (ref_beat == 0);
    ref_tlast <= ((ref_beat % row_beats) == row_beats - 1) ^ (ref_pass == ref_bad_pass && ref_beat == ref_bad_beat);
  endtask

  always @(posedge clk) begin
    if (ref_tvalid && ref_tready !== 1'b1) begin
      ref_waiting++;
      if (tgt_stalling && ref_waiting > stall_ref_wait) stall_ref_wait = ref_waiting;
    end else begin
      ref_waiting = 0;
    end

    if (ref_tvalid && ref_tready === 1'b1) begin
      if (ref_first_cycle < 0) begin
        ref_first_cycle = core_cycle;
        ref_first_ns = $realtime;
      end
      ref_taken++;
      ref_holding = 1'b0;
      ref_beat++;
      if (ref_beat == ref_row_beats(pass_level[ref_pass]) * level_height(pass_level[ref_pass])) begin
        ref_beat = 0;
        ref_pass = ref_restart_after_pass ? 0 : ref_pass + 1;
        ref_restart_after_pass = 1'b0;
      end
      ref_random = xorshift(ref_random);
      ref_wait = gap_length(ref_random, ref_short_pct, ref_long_pct);
    end

    // After a core reset the cut pass is sent to its end before the stream starts again,
    // which exercises the engine's drop of beats up to the next tuser.
    if (ref_restart_request) begin
      ref_restart_request = 1'b0;
      if (ref_beat != 0) begin
        ref_restart_after_pass = 1'b1;
      end else begin
        ref_pass = 0;
        ref_beat = 0;
        ref_restart_after_pass = 1'b0;
        if (ref_holding) ref_present();
      end
    end

    if (!ref_holding) begin
      if (ref_enable && ref_pass < pass_total && ref_wait > 0) begin
        ref_wait--;
        ref_gap_cycles++;
        ref_tvalid <= 1'b0;
      end else if (ref_enable && ref_pass < pass_total) begin
        ref_present();
        ref_holding = 1'b1;
      end else begin
        ref_tvalid <= 1'b0;
      end
    end
  end

  // Target stream source

  int tgt_load = 0;
  int tgt_beat = 0;
  bit tgt_holding = 1'b0;
  bit tgt_enable = 1'b0;
  bit tgt_restart_request = 1'b0;
  bit tgt_restart_after_load = 1'b0;
  int tgt_short_pct = 0;
  int tgt_long_pct = 0;
  int tgt_wait = 0;
  int unsigned tgt_random = 2;
  longint tgt_taken = 0;
  longint tgt_gap_cycles = 0;

  task automatic tgt_present();
    int level;
    int row_beats;
    level = load_level[tgt_load];
    row_beats = tgt_row_beats(level);
    tgt_tvalid <= 1'b1;
    tgt_tdata <= tgt_mem[tgt_base[level] + tgt_beat];
    tgt_tuser <= (tgt_beat == 0);
    tgt_tlast <= (tgt_beat % row_beats) == row_beats - 1;
  endtask

  always @(posedge clk) begin
    if (tgt_tvalid && tgt_tready === 1'b1) begin
      int row_beats;
      bit stall;
      row_beats = tgt_row_beats(load_level[tgt_load]);
      stall = tgt_stall_rows > 0 && load_level[tgt_load] <= 1 &&
              tgt_beat % (row_beats * tgt_stall_rows) == row_beats * tgt_stall_rows - 1;
      tgt_taken++;
      tgt_holding = 1'b0;
      tgt_beat++;
      if (tgt_beat == row_beats * level_height(load_level[tgt_load])) begin
        tgt_beat = 0;
        tgt_load = tgt_restart_after_load ? 0 : tgt_load + 1;
        tgt_restart_after_load = 1'b0;
        stall = 1'b0;
      end
      tgt_random = xorshift(tgt_random);
      tgt_wait = gap_length(tgt_random, tgt_short_pct, tgt_long_pct);
      if (stall) begin
        tgt_wait = tgt_stall_cycles;
        tgt_stalls++;
        tgt_stalling = 1'b1;
        stall_ref_wait = 0;
        stall_levels.push_back(load_level[tgt_load]);
        stall_rows_in.push_back(tgt_beat / row_beats);
      end
    end

    if (tgt_stalling && tgt_wait == 0) begin
      stall_ref_waits.push_back(stall_ref_wait);
      tgt_stalling = 1'b0;
    end

    if (tgt_restart_request) begin
      tgt_restart_request = 1'b0;
      if (tgt_beat != 0) begin
        tgt_restart_after_load = 1'b1;
      end else begin
        tgt_load = 0;
        tgt_beat = 0;
        tgt_restart_after_load = 1'b0;
        if (tgt_holding) tgt_present();
      end
    end

    if (!tgt_holding) begin
      if (tgt_enable && tgt_load < load_total && tgt_wait > 0) begin
        tgt_wait--;
        tgt_gap_cycles++;
        tgt_tvalid <= 1'b0;
      end else if (tgt_enable && tgt_load < load_total) begin
        tgt_present();
        tgt_holding = 1'b1;
      end else begin
        tgt_tvalid <= 1'b0;
      end
    end
  end

  // Pose source, a queue of {pose_last, beat}

  logic [64:0] pose_queue[$];
  bit pose_holding = 1'b0;
  int pose_short_pct = 0;
  int pose_long_pct = 0;
  int pose_wait = 0;
  int unsigned pose_random = 3;
  int pose_taken = 0;
  longint pose_gap_cycles = 0;
  longint pose_taken_cycle = 0;
  real pose_taken_ns = 0.0;

  always @(posedge clk) begin
    logic [64:0] entry;
    if (pose_valid && pose_ready === 1'b1) begin
      pose_taken++;
      pose_taken_cycle = core_cycle;
      pose_taken_ns = $realtime;
      pose_holding = 1'b0;
      pose_random = xorshift(pose_random);
      pose_wait = gap_length(pose_random, pose_short_pct, pose_long_pct);
    end
    if (!pose_holding) begin
      if (pose_queue.size() > 0 && pose_wait > 0) begin
        pose_wait--;
        pose_gap_cycles++;
        pose_valid <= 1'b0;
      end else if (pose_queue.size() > 0) begin
        entry = pose_queue.pop_front();
        pose_valid <= 1'b1;
        pose_last <= entry[64];
        pose_data <= entry[63:0];
        pose_holding = 1'b1;
      end else begin
        pose_valid <= 1'b0;
      end
    end
  end

  task automatic pose_push(input logic [63:0] data, input bit last);
    pose_queue.push_back({last, data});
  endtask

  task automatic pose_push_whole(input int pose);
    for (int beat = 0; beat < POSE_BEATS; beat++) pose_push(pose_list[POSE_BEATS*pose+beat], beat == POSE_BEATS - 1);
  endtask

  // Sums sink

  int expect_frames[$];
  int sums_beat = 0;
  int sums_frames = 0;
  longint sums_beats = 0;
  longint sums_last_cycle = -1;
  real sums_last_ns = 0.0;
  int sums_stall_pct = 0;
  int sums_burst_pct = 0;
  int sums_burst = 0;
  int unsigned sums_random = 4;
  bit sums_block = 1'b0;
  int sums_block_frame = -1;
  int sums_block_beat = -1;
  longint sums_stall_cycles = 0;
  bit held_sums = 1'b0;
  logic [63:0] held_sums_data = '0;
  logic held_sums_last = 1'b0;
  bit either_case_ok = 1'b0;
  bit either_zero_ok = 1'b0;
  int either_result = -1;
  logic [63:0] got_frames [0:FRAME_BEATS*MAX_POSES-1];

  function automatic string beat_name(input int beat);
    int index;
    index = 0;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        if (index == beat) return $sformatf("H%0d%0d", i, j);
        index++;
      end
    end
    if (beat < 27) return $sformatf("b%0d", beat - 21);
    if (beat == 27) return "error";
    if (beat == 28) return "valid count";
    if (beat == 29) return "s_I";
    if (beat == 30) return "s_Z";
    return "frame status";
  endfunction

  // A frame of an engine without settings: zeros, with the last-frame bit in beat 31
  function automatic logic [63:0] zero_frame_beat(input int beat);
    return (beat == FRAME_BEATS - 1) ? 64'h100 : 64'h0;
  endfunction

  task automatic sums_take(input logic [63:0] data, input logic last);
    int frame;
    logic [63:0] expected;
    if (expect_frames.size() == 0)
      fail($sformatf("sums beat %0d (%s) = %h arrived when no frame was due", sums_beat, beat_name(sums_beat), data));
    frame = expect_frames[0];
    if (last !== (sums_beat == FRAME_BEATS - 1))
      fail($sformatf("sums_last is %b on beat %0d of a frame", last, sums_beat));
    if (frame >= 0) begin
      expected = sums_list[FRAME_BEATS*frame+sums_beat];
      if (data !== expected)
        fail($sformatf("sums frame %0d beat %0d (%s) of case %s: expected %h, got %h", frame, sums_beat, beat_name(sums_beat), case_name, expected, data));
      got_frames[FRAME_BEATS*frame+sums_beat] = data;
    end else if (frame == FRAME_ZERO) begin
      expected = zero_frame_beat(sums_beat);
      if (data !== expected)
        fail($sformatf("frame of an engine without settings, beat %0d (%s): expected %h, got %h", sums_beat, beat_name(sums_beat), expected, data));
    end else begin
      if (sums_beat == 0) begin
        either_case_ok = 1'b1;
        either_zero_ok = 1'b1;
      end
      if (data !== sums_list[sums_beat]) either_case_ok = 1'b0;
      if (data !== zero_frame_beat(sums_beat)) either_zero_ok = 1'b0;
      if (!either_case_ok && !either_zero_ok)
        fail($sformatf("sums beat %0d (%s) = %h matches neither frame 0 of case %s (%h) nor the frame without settings (%h)",
                       sums_beat, beat_name(sums_beat), data, case_name, sums_list[sums_beat], zero_frame_beat(sums_beat)));
    end
    sums_beats++;
    sums_beat++;
    if (sums_beat == FRAME_BEATS) begin
      sums_beat = 0;
      void'(expect_frames.pop_front());
      sums_frames++;
      sums_last_cycle = core_cycle;
      sums_last_ns = $realtime;
      if (frame == FRAME_EITHER) either_result = either_case_ok ? 1 : 0;
    end
  endtask

  always @(posedge clk) begin
    // Beat held until taken
    if (core_checks && rst_n && held_sums && (sums_valid !== 1'b1 || sums_data !== held_sums_data || sums_last !== held_sums_last))
      fail($sformatf("sums beat %h was changed or withdrawn before it was taken (valid %b, data %h)", held_sums_data, sums_valid, sums_data));
    held_sums = core_checks && rst_n && sums_valid === 1'b1 && !sums_ready;
    held_sums_data = sums_data;
    held_sums_last = sums_last;
    if (held_sums) sums_stall_cycles++;

    if (core_checks && rst_n && sums_valid === 1'b1 && sums_ready) begin
      sums_take(sums_data, sums_last);
      if (sums_frames == sums_block_frame && sums_beat == sums_block_beat) sums_block = 1'b1;
    end

    sums_random = xorshift(sums_random);
    if (sums_burst > 0) begin
      sums_burst--;
    end else if ((sums_random % 100) < sums_burst_pct) begin
      sums_random = xorshift(sums_random);
      sums_burst = 8 + int'(sums_random % 32);
    end
    sums_random = xorshift(sums_random);
    sums_ready <= !sums_block && sums_burst == 0 && (sums_random % 100) >= sums_stall_pct;
  end

  // Ring monitor
  // Every word that the engine takes is predicted two ring edges ahead. The data word of a
  // request for this engine carries the register value, which is recorded as the response.

  bit ring_checks = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_next_is_data = 1'b0;
  bit ring_next_capture = 1'b0;
  bit ring_expect_valid [0:RING_LATENCY-1];
  logic [15:0] ring_expect_data [0:RING_LATENCY-1];
  bit ring_expect_capture [0:RING_LATENCY-1];
  int ring_responses = 0;
  logic [15:0] ring_response = '0;
  longint ring_words_checked = 0;

  initial begin
    for (int i = 0; i < RING_LATENCY; i++) begin
      ring_expect_valid[i] = 1'b0;
      ring_expect_data[i] = '0;
      ring_expect_capture[i] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    logic [1:0] op;
    logic [5:0] hop;
    if (!ring_rst_n) begin
      // The first low edge may still show the word of the cycle before; later ones may not.
      if (ring_checks && ring_low_edges > 0 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b at low edge %0d of the ring reset", ring_out_valid, ring_low_edges + 1));
      for (int i = 0; i < RING_LATENCY; i++) ring_expect_valid[i] = 1'b0;
      ring_next_is_data = 1'b0;
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_checks) begin
        if (ring_out_valid !== ring_expect_valid[RING_LATENCY-1]) begin
          fail($sformatf("ring_out_valid at ring cycle %0d: expected %b, got %b (data %h)",
                         ring_cycle, ring_expect_valid[RING_LATENCY-1], ring_out_valid, ring_out_data));
        end else if (ring_expect_valid[RING_LATENCY-1]) begin
          if (ring_expect_capture[RING_LATENCY-1]) begin
            ring_response = ring_out_data;
            ring_responses++;
          end else if (ring_out_data !== ring_expect_data[RING_LATENCY-1]) begin
            fail($sformatf("ring_out_data at ring cycle %0d: expected %h, got %h", ring_cycle, ring_expect_data[RING_LATENCY-1], ring_out_data));
          end
          ring_words_checked++;
        end
      end
      for (int i = RING_LATENCY - 1; i > 0; i--) begin
        ring_expect_valid[i] = ring_expect_valid[i-1];
        ring_expect_data[i] = ring_expect_data[i-1];
        ring_expect_capture[i] = ring_expect_capture[i-1];
      end

      // Words taken from the third edge after release
      ring_expect_valid[0] = 1'b0;
      ring_expect_capture[0] = 1'b0;
      if (ring_in_valid === 1'b1 && ring_high_edges >= 2) begin
        ring_expect_valid[0] = 1'b1;
        if (ring_next_is_data) begin
          ring_expect_data[0] = ring_in_data;
          ring_expect_capture[0] = ring_next_capture;
          ring_next_is_data = 1'b0;
        end else begin
          op = ring_in_data[15:14];
          hop = ring_in_data[13:8];
          ring_next_is_data = 1'b1;
          ring_next_capture = 1'b0;
          ring_expect_data[0] = ring_in_data;
          if ((op == OP_WRITE || op == OP_READ) && hop == 0) begin
            ring_expect_data[0] = {OP_RESPONSE, ring_in_data[13:0]};
            ring_next_capture = 1'b1;
          end else if (op == OP_WRITE || op == OP_READ) begin
            ring_expect_data[0] = {op, hop - 6'd1, ring_in_data[7:0]};
          end
        end
      end
      if (ring_high_edges < 1000) ring_high_edges++;
      ring_low_edges = 0;
    end
  end

  // Ring access, driven at the falling edge of ring_clk

  task automatic ring_drive(input bit valid, input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = word;
  endtask

  task automatic ring_wait_response(input int responses_before, input string what, output logic [15:0] value);
    int waited;
    waited = 0;
    while (ring_responses == responses_before) begin
      if (waited == RING_LATENCY + 4) fail($sformatf("no ring response to %s", what));
      @(negedge ring_clk);
      waited++;
    end
    value = ring_response;
  endtask

  task automatic ring_packet(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                             input logic [15:0] data, input int gap, output logic [15:0] value);
    int responses_before;
    responses_before = ring_responses;
    ring_drive(1'b1, {op, hop, address});
    repeat (gap) ring_drive(1'b0, 16'h0);
    ring_drive(1'b1, data);
    ring_drive(1'b0, 16'h0);
    value = data;
    if ((op == OP_WRITE || op == OP_READ) && hop == 0)
      ring_wait_response(responses_before, $sformatf("op %0d at 0x%02h", op, address), value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_packet(OP_READ, 6'd0, address, 16'h0, 0, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, output logic [15:0] value);
    ring_packet(OP_WRITE, 6'd0, address, data, 0, value);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: ring read of 0x%02h gave %h, expected %h", what, address, value, expected));
  endtask

  // A settings write answers with the stored value, and control and unlisted addresses answer zero.
  // Status and commit_count answers are checked where they are used.
  task automatic check_write_answer(input logic [7:0] address, input logic [15:0] data, input logic [15:0] value, input string what);
    logic [15:0] expected;
    if (is_settings_address(address)) expected = stored_value(address, data);
    else if (address == ADDR_ID) expected = ID_VALUE;
    else if (address == ADDR_STATUS || address == ADDR_COMMIT_COUNT) return;
    else expected = 16'h0;
    if (value !== expected) fail($sformatf("%s of 0x%04h to 0x%02h answered %h, expected %h", what, data, address, value, expected));
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(ADDR_STATUS, status);
  endtask

  // Status reads sent back to back, one every two ring cycles. Each value is paired with the
  // time of the ring edge that took its data word, which is when the status copy was read.
  task automatic status_read_burst(input int reads, output logic [15:0] values [$], output real read_ns [$]);
    int responses_before;
    values.delete();
    read_ns.delete();
    responses_before = ring_responses;
    for (int word = 0; word < 2 * reads + RING_LATENCY + 2; word++) begin
      @(negedge ring_clk);
      if (ring_responses > responses_before + values.size()) values.push_back(ring_response);
      ring_in_valid = word < 2 * reads;
      ring_in_data = (word % 2 == 0 && word < 2 * reads) ? {OP_READ, 6'd0, ADDR_STATUS} : 16'h0;
      if (word % 2 == 1 && word < 2 * reads) read_ns.push_back($realtime + 5.0);
    end
    if (values.size() != reads) fail($sformatf("%0d responses to %0d status reads sent back to back", values.size(), reads));
  endtask

  // Status bits 0 to 6 and 9 come from a sample of the core that the status handshake renews
  // every six ring cycles, so a change shows within two handshakes.
  task automatic status_settle();
    repeat (2 * STATUS_HANDSHAKE_RING_CYCLES + 2) @(negedge ring_clk);
  endtask

  task automatic check_status(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: status %h, expected %h in the bits %h", what, status, expected & mask, mask));
  endtask

  task automatic wait_status_bit(input int bit_index, input logic level, input int max_reads, input string what);
    logic [15:0] status;
    int reads;
    reads = 0;
    read_status(status);
    while (status[bit_index] !== level) begin
      reads++;
      if (reads == max_reads) fail($sformatf("%s: status bit %0d not %b after %0d reads (status %h)", what, bit_index, level, reads, status));
      read_status(status);
    end
  endtask

  task automatic commit_and_wait(input string what);
    logic [15:0] count_before;
    logic [15:0] value;
    ring_read(ADDR_COMMIT_COUNT, count_before);
    ring_write(ADDR_CONTROL, 16'h0001, value);
    wait_status_bit(STATUS_PENDING, 1'b0, 400, {what, ", commit"});
    read_expect(ADDR_COMMIT_COUNT, count_before + 16'd1, {what, ", commit_count after a commit"});
  endtask

  task automatic configure();
    logic [15:0] value;
    for (int i = 0; i < ring_writes; i++) begin
      ring_write(ring_list[i][23:16], ring_list[i][15:0], value);
      check_write_answer(ring_list[i][23:16], ring_list[i][15:0], value, $sformatf("ring write %0d", i));
    end
    commit_and_wait("settings of the case");
  endtask

  // Core side control, driven at the falling edge of clk

  // The solver drops what it had queued, and the streams start again once the cut pass or load is sent.
  task automatic core_bench_reset_state();
    pose_queue.delete();
    pose_wait = 0;
    expect_frames.delete();
    sums_beat = 0;
    sums_block = 1'b0;
    sums_block_frame = -1;
    ref_restart_request = 1'b1;
    tgt_restart_request = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_bench_reset_state();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    // Words the engine must ignore
    for (int i = 0; i < cycles; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i % 2 == 0) ? {OP_WRITE, 6'd0, ADDR_ZMIN} : 16'h5A5A;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
  endtask

  // A request whose header is held valid from the first ring cycle after the reset ends
  task automatic ring_read_after_reset(input logic [7:0] address, output logic [15:0] value);
    int responses_before;
    responses_before = ring_responses;
    ring_in_valid = 1'b1;
    ring_in_data = {OP_READ, 6'd0, address};
    repeat (3) @(negedge ring_clk);
    ring_in_data = 16'h0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_wait_response(responses_before, $sformatf("read of 0x%02h in the first cycles after a ring reset", address), value);
  endtask

  task automatic reset_initial();
    if (random_start) begin
      reset_from_random_start();
      return;
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    core_checks = 1'b1;
    ring_checks = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // Under +verilator+rand+reset+2 every register and memory starts at random. The pins stay
  // high for two ring cycles over that state, and both resets are then asserted together for
  // exactly their minimum length, each released at its own minimum or both released together.
  // A pose and a status read are held from the first cycle after release.
  task automatic reset_from_random_start();
    logic [79:0] start_state;
    logic [15:0] value;
    bit together;
    string release_order;
    int target;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    start_state = {sums_data, ring_out_data};
    if (start_state == '0)
      fail("+verilator+rand+reset+2 is given but sums_data and ring_out_data start at zero, so the start state is not random");
    repeat (2) @(negedge ring_clk);

    together = test_name == "ring_reset";
    release_order = together ? "together" : "each at its own minimum";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_checks = 1'b1;
    ring_checks = 1'b1;
    target = sums_frames + 1;
    pose_push_whole(0);
    expect_frames.push_back(FRAME_ZERO);
    fork
      begin
        if (!together) begin
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        if (together) rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_read_after_reset(ADDR_STATUS, value);
        if (value !== 16'h0000) fail($sformatf("status read from the first ring cycle after the resets gave %h", value));
      end
    join
    wait_frames(target, "pose held from the first core cycle after the resets");
    read_expect(ADDR_COMMIT_COUNT, 16'h0, "commit_count after the resets");
    note($sformatf("random start (sums_data %h, ring_out_data %h before the first edge), both resets asserted together for %0d core and %0d ring cycles and released %s",
                   start_state[79:16], start_state[15:0], CORE_RESET_CYCLES, RING_RESET_CYCLES, release_order));
    note("after the random start: a pose held from the first core cycle gave a frame of zeros, status and commit_count read zero from the first ring cycle");
  endtask

  task automatic streams_start();
    @(negedge clk);
    ref_restart_request = 1'b1;
    tgt_restart_request = 1'b1;
    ref_enable = 1'b1;
    tgt_enable = 1'b1;
    @(negedge clk);
  endtask

  task automatic start_alignment();
    @(negedge clk);
    for (int pose = 0; pose < pose_count; pose++) begin
      pose_push_whole(pose);
      expect_frames.push_back(pose);
    end
  endtask

  function automatic string stream_state();
    return $sformatf("reference at pass %0d beat %0d, target at load %0d beat %0d, %0d pose beats and %0d sums beats taken, sums beat %0d of the frame",
                     ref_pass, ref_beat, tgt_load, tgt_beat, pose_taken, sums_beats, sums_beat);
  endfunction

  task automatic wait_frames(input int target, input string what);
    longint start;
    start = core_cycle;
    while (sums_frames < target) begin
      @(negedge clk);
      if (core_cycle - start > alignment_budget())
        fail($sformatf("%s: %0d sums frames of %0d after %0d cycles (%s)", what, sums_frames, target, core_cycle - start, stream_state()));
    end
  endtask

  task automatic wait_ref_position(input int pass, input int beat, input string what);
    longint start;
    start = core_cycle;
    while (ref_restart_after_pass || ref_pass < pass || (ref_pass == pass && ref_beat < beat)) begin
      @(negedge clk);
      if (core_cycle - start > alignment_budget()) fail($sformatf("%s: reference stream stuck at pass %0d beat %0d", what, ref_pass, ref_beat));
    end
  endtask

  task automatic wait_pose_taken(input int target, input int limit, input string what);
    longint start;
    start = core_cycle;
    while (pose_taken < target) begin
      @(negedge clk);
      if (core_cycle - start > limit) fail($sformatf("%s: %0d pose beats taken, %0d due within %0d cycles", what, pose_taken, target, limit));
    end
  endtask

  task automatic check_streams_drained(input string what);
    @(negedge clk);
    if (ref_pass != pass_total || ref_holding) fail($sformatf("%s: reference stream left at pass %0d beat %0d of %0d passes", what, ref_pass, ref_beat, pass_total));
    if (tgt_load != load_total || tgt_holding) fail($sformatf("%s: target stream left at load %0d beat %0d of %0d loads", what, tgt_load, tgt_beat, load_total));
    if (pose_queue.size() != 0 || pose_holding) fail($sformatf("%s: %0d pose beats not taken", what, pose_queue.size() + pose_holding));
  endtask

  task automatic check_idle_status(input bit frame_error, input string what);
    status_settle();
    check_status(16'h0381, {6'd0, frame_error, 9'd0}, {what, ", idle status"});
  endtask

  // One whole alignment of the loaded case, every frame compared
  task automatic run_alignment(input string what);
    int target;
    streams_start();
    target = sums_frames + pose_count;
    start_alignment();
    wait_frames(target, what);
    check_streams_drained(what);
  endtask

  // Scale rules seen in the frames: floors, and scales kept by a pass without valid pixels
  task automatic check_scale_rules();
    longint si_floor;
    longint sz_floor;
    int kept;
    if (!shadow_written[ADDR_SI_MIN_LO] || !shadow_written[ADDR_SI_MIN_LO+1] ||
        !shadow_written[ADDR_SZ_MIN_LO] || !shadow_written[ADDR_SZ_MIN_LO+1]) begin
      $display("note: the case writes no minimum scales, the floor check is left out");
      return;
    end
    si_floor = longint'({shadow_value[ADDR_SI_MIN_LO+1], shadow_value[ADDR_SI_MIN_LO]});
    sz_floor = longint'({shadow_value[ADDR_SZ_MIN_LO+1], shadow_value[ADDR_SZ_MIN_LO]});
    if (si_floor < 256) si_floor = 256;
    if (sz_floor < 256) sz_floor = 256;
    kept = 0;
    for (int frame = 0; frame < pose_count; frame++) begin
      logic [63:0] s_i;
      logic [63:0] s_z;
      s_i = got_frames[FRAME_BEATS*frame+29];
      s_z = got_frames[FRAME_BEATS*frame+30];
      if (s_i < si_floor || s_z < sz_floor)
        fail($sformatf("frame %0d: scales %0d, %0d below the floors %0d, %0d", frame, s_i, s_z, si_floor, sz_floor));
      if (frame > 0 && got_frames[FRAME_BEATS*frame+28] == 0 &&
          got_frames[FRAME_BEATS*frame+31][1:0] == got_frames[FRAME_BEATS*(frame-1)+31][1:0]) begin
        if (s_i != got_frames[FRAME_BEATS*(frame-1)+29] || s_z != got_frames[FRAME_BEATS*(frame-1)+30])
          fail($sformatf("frame %0d has no valid pixel but its scales changed", frame));
        kept++;
      end
    end
    note($sformatf("scales of %0d frames at or above the floors (%0d, %0d), %0d frames without valid pixels kept the scales",
                   pose_count, si_floor, sz_floor, kept));
  endtask

  // Once the band is full, a stopped target stream lets the reference run on for at most two
  // rows, because the band writer takes row y+B+1 only while reference row y is in process and
  // row y waits for row y+B (B = 12 at L0, 25 at L1). A stall that follows row 2B+2 or a later
  // row must therefore hold a reference beat for its length less two reference rows, with 100
  // cycles for the pipeline. Rows 0 to 2B+1 fill empty slots, so the writer may run further
  // ahead while it takes them.
  task automatic check_stalls();
    longint least;
    longint due;
    int band;
    if (stall_ref_waits.size() != tgt_stalls || stall_levels.size() != tgt_stalls)
      fail($sformatf("bench: %0d target stalls, %0d of them measured", tgt_stalls, stall_ref_waits.size()));
    least = -1;
    foreach (stall_ref_waits[i]) begin
      band = stall_levels[i] == 1 ? 25 : 12;
      due = longint'(tgt_stall_cycles) - 2 * level_width(stall_levels[i]) * SLOT_CYCLES - 100;
      $display("target stall %0d at L%0d after %0d rows: a reference beat waited up to %0d cycles", i, stall_levels[i], stall_rows_in[i], stall_ref_waits[i]);
      if (due < 500 || stall_rows_in[i] < 2 * band + 3)
        fail($sformatf("bench: a stall of %0d cycles after %0d rows at L%0d cannot hold the reference stream", tgt_stall_cycles, stall_rows_in[i], stall_levels[i]));
      if (stall_ref_waits[i] < due)
        fail($sformatf("target stall %0d at L%0d: a reference beat waited at most %0d cycles, at least %0d are due while target row y+%0d is missing",
                       i, stall_levels[i], stall_ref_waits[i], due, band));
      if (least < 0 || stall_ref_waits[i] < least) least = stall_ref_waits[i];
    end
    note($sformatf("%0d target stalls of %0d cycles after every %0d rows held the reference stream for at least %0d cycles each, and no sums beat changed",
                   tgt_stalls, tgt_stall_cycles, tgt_stall_rows, least));
  endtask

  // Tests

  task automatic test_single_case(input bit measure);
    real pixel_cycles;
    reset_initial();
    load_case(case_name);
    configure();
    @(negedge clk);
    ref_first_cycle = -1;
    run_alignment("alignment");
    note($sformatf("case %s: %0d sums frames (%0d beats) bit-exact, every stream beat taken", case_name, pose_count, FRAME_BEATS * pose_count));
    if (measure) begin
      pixel_cycles = real'(sums_last_cycle - ref_first_cycle) / real'(case_pixels);
      $display("FIGURE pixel_cycles %0.4f", pixel_cycles);
      $display("FIGURE workload_start_ns %0.1f", ref_first_ns);
      $display("FIGURE workload_end_ns %0.1f", sums_last_ns);
      // The limit is set for ten lanes. Seven to nine lanes need eight cycles a pixel by design.
      if (LANES == 10) begin
        if (pixel_cycles > PIXEL_CYCLES_LIMIT)
          fail($sformatf("pixel_cycles %0.4f is above the limit of %0.1f (%0d cycles for %0d pixels)",
                         pixel_cycles, PIXEL_CYCLES_LIMIT, sums_last_cycle - ref_first_cycle, case_pixels));
        note($sformatf("pixel_cycles %0.4f: %0d cycles from the first reference beat to the last sums beat over %0d pixels, limit %0.1f",
                       pixel_cycles, sums_last_cycle - ref_first_cycle, case_pixels, PIXEL_CYCLES_LIMIT));
      end
      else begin
        $display("note: pixel_cycles is not held to the limit of %0.1f at %0d lanes (%0d cycles for %0d pixels)",
                 PIXEL_CYCLES_LIMIT, LANES, sums_last_cycle - ref_first_cycle, case_pixels);
      end
    end
    if (tgt_stalls > 0) check_stalls();
    check_idle_status(1'b0, "after the alignment");
    note("status after the alignment: busy, commit_pending, write_rejected and frame_error clear");
    if (case_name == "uniform") check_scale_rules();
  endtask

  // Random valid gaps on both streams and the pose port, and sums_ready low at random and in bursts
  task automatic gaps_on();
    ref_short_pct = 30;
    ref_long_pct = 3;
    tgt_short_pct = 30;
    tgt_long_pct = 3;
    pose_short_pct = 40;
    pose_long_pct = 20;
    sums_stall_pct = 40;
    sums_burst_pct = 2;
  endtask

  task automatic gaps_report();
    note($sformatf("gaps: %0d reference, %0d target and %0d pose cycles held back, %0d cycles with a sums beat waiting for sums_ready",
                   ref_gap_cycles, tgt_gap_cycles, pose_gap_cycles, sums_stall_cycles));
    if (ref_gap_cycles == 0 || tgt_gap_cycles == 0 || pose_gap_cycles == 0 || sums_stall_cycles == 0)
      fail("a port saw no gap or stall");
  endtask

  // RW registers in address order
  function automatic int settings_addresses(output logic [7:0] list [64]);
    int count;
    count = 0;
    for (int address = 0; address < 256; address++) begin
      if (is_settings_address(address[7:0])) begin
        list[count] = address[7:0];
        count++;
      end
    end
    return count;
  endfunction

  // A value that differs from every other register's in the same round and flips every bit
  // of the register between rounds 0 and 1. Rounds 0 and 1 invert every bit of level 1 and 3
  // registers, rounds 2 and 3 those of levels 2 and 3, so in each direction any two levels
  // differ in every bit in one of the two rounds. Iterations take 8, 7, 1 and 6 in turn.
  function automatic logic [15:0] round_value(input logic [7:0] address, input int round);
    logic [15:0] iterations_values [4] = '{16'd8, 16'd7, 16'd1, 16'd6};
    logic [15:0] value;
    logic [1:0] level;
    if (is_iterations_address(address)) return iterations_values[(int'(address[7:4]) + round) % 4];
    level = (address >= 8'h10) ? address[5:4] - 2'd1 : 2'd0;
    value = {address, ~address} ^ {16{round < 2 ? level[0] : level[1]}};
    return (round % 2 == 0) ? value : ~value;
  endfunction

  // Four rounds of writes to every RW register, forward and backward, each followed by a read
  // of all of them. A write that also lands in another register shows in the round in which
  // that register is written first.
  task automatic check_all_settings();
    logic [7:0] list [64];
    logic [15:0] value;
    int count;
    bit backward;
    count = settings_addresses(list);
    if (count != 49) fail($sformatf("bench: %0d RW addresses, the register table has 49", count));
    for (int round = 0; round < 4; round++) begin
      backward = round == 1 || round == 2;
      for (int i = 0; i < count; i++) begin
        logic [7:0] address;
        address = backward ? list[count-1-i] : list[i];
        ring_write(address, round_value(address, round), value);
        check_write_answer(address, round_value(address, round), value, $sformatf("round %0d write", round));
      end
      for (int i = 0; i < count; i++)
        read_expect(list[i], round_value(list[i], round), $sformatf("RW registers after write round %0d", round));
    end
    note("all 49 RW registers written in four rounds (forward and backward, each bit both ways) with distinct values and read back");

    // Iterations above 8, by the whole word
    begin
      logic [15:0] words [9] = '{16'h0009, 16'h0012, 16'h0100, 16'h8000, 16'hFFFF, 16'h0010, 16'h0008, 16'h0007, 16'h0000};
      foreach (words[i]) begin
        for (int level = 0; level < 4; level++) begin
          logic [7:0] address;
          address = 8'h16 + 8'(16 * level);
          ring_write(address, words[i] ^ 16'(level), value);
          check_write_answer(address, words[i] ^ 16'(level), value, "iterations write");
          read_expect(address, stored_value(address, words[i] ^ 16'(level)), "iterations after a write");
        end
      end
    end
    note("iterations words above 8 (0x0009, 0x0012, 0x0100, 0x8000, 0xFFFF and others) answered and read back as 8");
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] zmin;
    logic [15:0] count_before;
    logic [7:0] unlisted [10] = '{8'h05, 8'h06, 8'h0C, 8'h0F, 8'h17, 8'h1C, 8'h2F, 8'h50, 8'h80, 8'hFF};
    int target;
    int pending_reads;
    reset_initial();
    load_case(case_name);

    // Values after reset
    status_settle();
    read_expect(ADDR_ID, ID_VALUE, "id");
    check_status(16'h0381, 16'h0000, "after reset");
    note("id reads 0x0D07, status after reset has busy, commit_pending, write_rejected and frame_error clear");

    // Settings read back
    for (int i = 0; i < ring_writes; i++) begin
      ring_write(ring_list[i][23:16], ring_list[i][15:0], value);
      check_write_answer(ring_list[i][23:16], ring_list[i][15:0], value, $sformatf("ring write %0d", i));
    end
    for (int address = 0; address < 256; address++) begin
      if (shadow_written[address] && is_settings_address(address[7:0]))
        read_expect(address[7:0], stored_value(address[7:0], shadow_value[address]), "settings read back");
    end
    note($sformatf("%0d settings writes of case %s answered with the written value and read back", ring_writes, case_name));

    // Pose before any commit
    @(negedge clk);
    pose_push_whole(0);
    expect_frames.push_back(FRAME_ZERO);
    wait_frames(sums_frames + 1, "pose before the first commit");
    note("a pose before the first commit is answered with one frame of zeros with the last-frame bit set");
    commit_and_wait("settings of the case");
    note("commit_count counts the commit");

    // Alignment with a wrong tlast
    ref_bad_pass = 1;
    ref_bad_beat = 5;
    streams_start();
    target = sums_frames + pose_count;
    start_alignment();
    wait_status_bit(STATUS_BUSY, 1'b1, 400, "alignment start");
    read_status(status);
    if (level_mask == 8 && status[2:1] !== 2'd3) fail($sformatf("status level %0d during an L3 alignment", status[2:1]));

    // The register checks run while the alignment does, which also shows that shadow writes
    // without a commit leave the active settings alone.

    // Read-only and unlisted addresses
    foreach (unlisted[i]) begin
      logic [7:0] address;
      address = unlisted[i];
      ring_write(address, 16'hBEEF, value);
      if (value !== 16'h0) fail($sformatf("write to unlisted 0x%02h answered %h", address, value));
      read_expect(address, 16'h0, "unlisted address after a write");
    end
    ring_write(ADDR_ID, 16'h1234, value);
    if (value !== ID_VALUE) fail($sformatf("write to id answered %h", value));
    read_expect(ADDR_ID, ID_VALUE, "id after a write");
    ring_read(ADDR_COMMIT_COUNT, count_before);
    ring_write(ADDR_COMMIT_COUNT, count_before + 16'h0101, value);
    if (value !== count_before) fail($sformatf("write to commit_count answered %h, count was %h", value, count_before));
    note("unlisted addresses read zero and ignore writes, id and commit_count ignore writes");

    // Control
    read_expect(ADDR_CONTROL, 16'h0, "control");
    ring_write(ADDR_CONTROL, 16'hFFFE, value);
    if (value !== 16'h0) fail($sformatf("write of 0xFFFE to control answered %h", value));
    read_expect(ADDR_COMMIT_COUNT, count_before, "commit_count after a control write without bit 0");
    check_status(16'h0180, 16'h0000, "control write without bit 0");
    note("control reads zero, a write without bit 0 answers zero and requests no commit");

    check_all_settings();
    for (int i = 0; i < ring_writes; i++) begin
      ring_write(ring_list[i][23:16], ring_list[i][15:0], value);
      check_write_answer(ring_list[i][23:16], ring_list[i][15:0], value, $sformatf("ring write %0d after the register rounds", i));
    end

    // Forwarding to the east
    ring_packet(OP_WRITE, 6'd5, ADDR_ZMIN, 16'h1357, 0, value);
    ring_packet(OP_READ, 6'd1, ADDR_ID, 16'hACE1, 2, value);
    ring_packet(OP_RESPONSE, 6'd7, ADDR_STATUS, 16'hFFFF, 1, value);
    ring_packet(OP_RESPONSE, 6'd0, ADDR_ZMIN, 16'h8001, 0, value);
    ring_packet(OP_NONE, 6'd9, 8'h42, 16'h0042, 3, value);
    ring_packet(OP_WRITE, 6'd63, ADDR_STATUS, 16'h0100, 0, value);
    ring_packet(OP_READ, 6'd2, ADDR_COMMIT_COUNT, 16'h7777, 0, value);
    ring_packet(OP_NONE, 6'd0, ADDR_ZMIN, {OP_WRITE, 6'd0, ADDR_ZMIN}, 0, value);
    ring_packet(OP_NONE, 6'd0, ADDR_STATUS, {OP_READ, 6'd0, ADDR_ID}, 1, value);
    ring_packet(OP_RESPONSE, 6'd0, ADDR_SI_MIN_LO, {OP_WRITE, 6'd0, ADDR_SI_MIN_LO}, 0, value);
    // Packets back to back
    ring_drive(1'b1, {OP_WRITE, 6'd1, ADDR_SI_MIN_LO});
    ring_drive(1'b1, 16'hC0DE);
    ring_drive(1'b1, {OP_RESPONSE, 6'd3, ADDR_ID});
    ring_drive(1'b1, ID_VALUE);
    ring_drive(1'b1, {OP_READ, 6'd4, 8'h13});
    ring_drive(1'b1, 16'h0000);
    ring_drive(1'b1, {OP_NONE, 6'd0, ADDR_ZMIN});
    ring_drive(1'b1, {OP_WRITE, 6'd0, ADDR_ZMIN});
    ring_drive(1'b1, 16'hA5A5);
    ring_drive(1'b1, 16'h0000);
    ring_drive(1'b0, 16'h0000);
    repeat (RING_LATENCY + 2) @(negedge ring_clk);
    if (shadow_written[ADDR_ZMIN]) read_expect(ADDR_ZMIN, shadow_value[ADDR_ZMIN], "zmin after a write with a nonzero hop count");
    if (shadow_written[ADDR_SI_MIN_LO]) read_expect(ADDR_SI_MIN_LO, shadow_value[ADDR_SI_MIN_LO], "si_min_lo after a write with a nonzero hop count");
    note("requests with hop counts 1 to 63 go on with one less and change nothing, responses and operation 0 go on unchanged with their data words (request headers among them), gaps kept");

    // Ring reset in mid-alignment
    ring_read(ADDR_ZMIN, zmin);
    ring_write(ADDR_CONTROL, 16'h0001, value);
    if (value !== 16'h0) fail($sformatf("commit request answered %h", value));
    ring_write(ADDR_ZMIN, zmin ^ 16'h00F0, value);
    if (value !== zmin) fail($sformatf("settings write while a commit is pending answered %h, zmin was %h", value, zmin));
    check_status(16'h0180, 16'h0180, "settings write while a commit is pending");
    ring_drive(1'b1, {OP_READ, 6'd0, ADDR_ID});
    ring_drive(1'b0, 16'h0);
    ring_reset_pulse(RING_RESET_CYCLES);

    // No status sample can arrive before the engine has sent a request and seen its
    // acknowledge come back through the crossing, so this read finds the zeroed copy.
    ring_read_after_reset(ADDR_STATUS, value);
    if (value !== 16'h0000) fail($sformatf("status read from the first cycle after a ring reset in mid-alignment gave %h, expected the zeroed copy", value));
    read_expect(ADDR_COMMIT_COUNT, 16'h0, "commit_count after a ring reset");
    read_expect(ADDR_ZMIN, zmin, "zmin after a ring reset with words offered during it");
    wait_status_bit(STATUS_BUSY, 1'b1, 40, "status sample after a ring reset in mid-alignment");
    note("ring reset in mid-alignment: words in flight and offered during it dropped, status from the first cycle after it zero (busy included), commit_count cleared, pending commit withdrawn, write_rejected cleared, busy back with the next sample");

    // Commit requested during the alignment
    ring_read(ADDR_COMMIT_COUNT, count_before);
    ring_write(ADDR_CONTROL, 16'h0001, value);
    check_status(16'h0181, 16'h0081, "commit requested during the alignment");
    ring_write(ADDR_CONTROL, 16'h0001, value);
    if (value !== 16'h0) fail($sformatf("second commit request answered %h", value));
    check_status(16'h0181, 16'h0081, "second commit request while one is pending");
    ring_write(ADDR_ZMIN, zmin ^ 16'h0055, value);
    if (value !== zmin) fail($sformatf("settings write while a commit is pending answered %h, zmin was %h", value, zmin));
    check_status(16'h0180, 16'h0180, "settings write while a commit is pending");
    ring_write(8'h46, 16'h0003, value);
    if (value !== stored_value(8'h46, shadow_value[8'h46])) fail($sformatf("iterations write while a commit is pending answered %h", value));
    ring_write(ADDR_STATUS, 16'h0100, value);
    check_status(16'h0180, 16'h0080, "write_rejected cleared while the commit is pending");
    ring_write(ADDR_CONTROL, 16'h0001, value);
    check_status(16'h0180, 16'h0080, "third commit request while one is pending");
    ring_write(ADDR_SZ_MIN_LO, shadow_value[ADDR_SZ_MIN_LO] ^ 16'h0200, value);
    if (value !== shadow_value[ADDR_SZ_MIN_LO]) fail($sformatf("sz_min_lo write while a commit is pending answered %h", value));
    read_expect(ADDR_ZMIN, zmin, "zmin after a rejected write");
    read_expect(8'h46, stored_value(8'h46, shadow_value[8'h46]), "iterations after a rejected write");
    read_expect(ADDR_SZ_MIN_LO, shadow_value[ADDR_SZ_MIN_LO], "sz_min_lo after a rejected write");
    pending_reads = 0;
    read_status(status);
    while (status[STATUS_PENDING]) begin
      pending_reads++;
      if (pending_reads == 20000) fail("commit still pending long after the alignment");
      repeat (50) @(negedge ring_clk);
      read_status(status);
    end
    if (sums_frames < target)
      fail($sformatf("commit completed after %0d of %0d sums frames, before the alignment ended", pose_count - (target - sums_frames), pose_count));
    wait_frames(target, "alignment with a commit pending");
    read_expect(ADDR_COMMIT_COUNT, count_before + 16'd1, "commit_count after a commit and two ignored requests");
    note($sformatf("a commit requested during the alignment stayed pending over %0d status reads until the last sums frame, later requests were ignored without setting write_rejected", pending_reads));
    note("settings writes while the commit was pending were dropped, answered with the old value and set write_rejected");
    check_streams_drained("alignment with a commit pending");
    note($sformatf("case %s: %0d sums frames bit-exact across the ring reset, with a wrong tlast on one reference beat", case_name, pose_count));

    // Sticky bits
    status_settle();
    check_status(16'h0381, 16'h0300, "after the alignment");
    ring_write(ADDR_STATUS, 16'h0000, value);
    check_status(16'h0300, 16'h0300, "write of 0 to status");
    ring_write(ADDR_STATUS, 16'h0200, value);
    check_status(16'h0300, 16'h0300, "write of 1 to frame_error");
    ring_write(ADDR_STATUS, 16'h0100, value);
    if (value[STATUS_REJECTED] !== 1'b0) fail($sformatf("write-1-to-clear of write_rejected answered %h", value));
    check_status(16'h0300, 16'h0200, "write of 1 to write_rejected");
    note("frame_error set by the wrong tlast, write_rejected cleared only by writing 1 to bit 8, frame_error kept");

    // frame_error over both resets
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_read_after_reset(ADDR_STATUS, value);
    if (value !== 16'h0000) fail($sformatf("status read from the first cycle after a ring reset gave %h, expected the zeroed copy", value));
    read_expect(ADDR_ID, ID_VALUE, "id after a ring reset");
    status_settle();
    check_status(16'h0381, 16'h0200, "after a ring reset");
    read_expect(ADDR_COMMIT_COUNT, 16'h0, "commit_count after a ring reset");
    commit_and_wait("commit after a ring reset");
    core_reset_pulse(CORE_RESET_CYCLES);
    status_settle();
    check_status(16'h0381, 16'h0000, "after a core reset");
    read_expect(ADDR_COMMIT_COUNT, 16'h1, "commit_count after a core reset");
    note("frame_error zero in the first status read after a ring reset, back with the next sample, cleared by a core reset");
    note("commit_count cleared by a ring reset, counting from zero after it, kept over a core reset");
  endtask

  task automatic test_core_reset();
    logic [15:0] value;
    int target;
    int taken_before;
    reset_initial();
    load_case(case_name);
    configure();
    if (pose_count < 3) fail($sformatf("case %s has %0d poses, the test needs three", case_name, pose_count));

    // Core reset in the target load
    tgt_short_pct = 60;
    tgt_long_pct = 10;
    streams_start();
    start_alignment();
    wait_pose_taken(POSE_BEATS, 1000, "first pose");
    ring_write(ADDR_CONTROL, 16'h0001, value);
    check_status(16'h0080, 16'h0080, "commit requested during the alignment");
    if (tgt_taken == 0 || tgt_load != 0) fail($sformatf("bench: %0d target beats taken before the reset, the load is not in progress", tgt_taken));
    $display("core reset after %0d beats of the first target load", tgt_taken);
    fork
      begin
        ring_read(ADDR_ID, value);
        if (value !== ID_VALUE) fail($sformatf("id read across a core reset gave %h", value));
      end
      begin
        @(negedge ring_clk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    tgt_short_pct = 0;
    tgt_long_pct = 0;
    wait_status_bit(STATUS_PENDING, 1'b0, 400, "commit pending over a core reset");
    note("core reset in a target load: a commit pending before it was taken after it, a ring read across it was answered");

    // Core reset in a scale pass
    start_alignment();
    wait_ref_position(0, 250, "first scale pass");
    ring_write(ADDR_CONTROL, 16'h0001, value);
    check_status(16'h0080, 16'h0080, "commit requested during the alignment");
    $display("core reset at reference beat %0d of the first scale pass", ref_beat);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_status_bit(STATUS_PENDING, 1'b0, 400, "commit pending over a core reset");

    // Core reset in a sums frame
    start_alignment();
    sums_block_frame = sums_frames;
    sums_block_beat = 12;
    while (!sums_block) @(negedge clk);
    repeat (20) @(negedge clk);
    if (sums_valid !== 1'b1) fail("sums_valid fell while the beat was held");
    core_reset_pulse(CORE_RESET_CYCLES);
    repeat (400) @(negedge clk);
    note("core reset in the middle of a sums frame: no further sums beat");
    commit_and_wait("settings after a core reset");

    // Core reset after three pose beats
    streams_start();
    target = sums_frames + 1;
    @(negedge clk);
    pose_push_whole(0);
    expect_frames.push_back(0);
    wait_frames(target, "first frame before the cut pose");
    ring_write(ADDR_CONTROL, 16'h0001, value);
    check_status(16'h0081, 16'h0081, "commit requested while the engine waits for a pose");
    taken_before = pose_taken;
    @(negedge clk);
    for (int beat = 0; beat < 3; beat++) pose_push(pose_list[POSE_BEATS+beat], 1'b0);
    wait_pose_taken(taken_before + 3, 1000, "first half of the cut pose");
    @(negedge clk);
    rst_n = 1'b0;
    core_bench_reset_state();
    for (int beat = 3; beat < POSE_BEATS; beat++) pose_push(pose_list[POSE_BEATS+beat], beat == POSE_BEATS - 1);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_pose_taken(taken_before + POSE_BEATS, 64, "rest of the cut pose after the core reset");
    $display("the three pose beats held over the core reset were taken by edge %0d after rst_n rose", pose_taken_cycle - core_release_cycle + 1);
    wait_status_bit(STATUS_PENDING, 1'b0, 400, "commit pending over a core reset");
    note("the rest of a pose cut by a core reset was taken and not used (R4)");

    // Short and restarted poses
    streams_start();
    @(negedge clk);
    pose_push(pose_list[3], 1'b0);
    pose_push(pose_list[4], 1'b0);
    pose_push(pose_list[5], 1'b1);
    pose_push_whole(0);
    for (int beat = 0; beat < 3; beat++) pose_push(pose_list[POSE_BEATS+beat], 1'b0);
    pose_push_whole(1);
    pose_push(pose_list[POSE_BEATS+3], 1'b0);
    pose_push(pose_list[POSE_BEATS+4], 1'b0);
    pose_push(pose_list[POSE_BEATS+5], 1'b1);
    for (int pose = 2; pose < pose_count; pose++) pose_push_whole(pose);
    target = sums_frames + pose_count;
    for (int pose = 0; pose < pose_count; pose++) expect_frames.push_back(pose);
    wait_frames(target, "alignment with short and restarted poses");
    check_streams_drained("alignment with short and restarted poses");
    note("three-beat frames closed by pose_last were discarded and a pose restarted after three beats (nine beats) was taken");
    note($sformatf("case %s: %0d sums frames bit-exact after core resets in a target load, a scale pass (R10), a sums frame and a pose",
                   case_name, pose_count));
    if (case_name == "uniform") check_scale_rules();
    check_idle_status(1'b0, "after the alignment");
  endtask

  task automatic test_ring_reset();
    logic [15:0] value;
    int target;
    int taken;
    int poses_before;
    string outcomes;
    reset_initial();
    load_case(case_name);
    configure();

    // Ring reset in each ring cycle of a commit handshake. The core starts each time with its
    // settings cleared, so a pose shows whether the commit was taken: a frame of zeros at once if
    // not, an alignment at the first level if it was.
    outcomes = "";
    taken = 0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [15:0] status;
      core_reset_pulse(CORE_RESET_CYCLES);
      repeat (20) @(negedge clk);
      // The control data word is taken at ring edge E, and the reset is first seen at E+1+offset.
      ring_drive(1'b1, {OP_WRITE, 6'd0, ADDR_CONTROL});
      ring_drive(1'b1, 16'h0001);
      if (offset > 0) begin
        ring_drive(1'b0, 16'h0);
        repeat (offset - 1) @(negedge ring_clk);
      end
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_read_after_reset(ADDR_STATUS, value);
      if (value !== 16'h0000)
        fail($sformatf("status %h in the first read after a ring reset %0d cycles into a commit", value, offset));
      target = sums_frames + 1;
      @(negedge clk);
      pose_push_whole(0);
      expect_frames.push_back(FRAME_EITHER);
      repeat (1000) @(negedge clk);
      status_settle();
      read_status(status);
      if (sums_frames == target && either_result == 0 && status[STATUS_BUSY] === 1'b0) begin
        outcomes = {outcomes, " withdrawn"};
      end else if (sums_frames == target - 1 && status[STATUS_BUSY] === 1'b1 && (level_mask != 8 || status[2:1] === 2'd3)) begin
        outcomes = {outcomes, " taken"};
        taken++;
      end else begin
        fail($sformatf("after a ring reset %0d cycles into a commit: %0d frames, status %h", offset, sums_frames - target + 1, status));
      end
    end
    $display("commit outcome for a ring reset first seen 1 to 8 ring cycles after the control word:%s", outcomes);
    note($sformatf("ring reset 1 to 8 cycles into a commit (R11): status clear from the first read after it, %0d commits taken, the others withdrawn", taken));

    // Shadow settings after the resets
    core_reset_pulse(CORE_RESET_CYCLES);
    for (int address = 0; address < 256; address++) begin
      if (shadow_written[address] && is_settings_address(address[7:0]))
        read_expect(address[7:0], stored_value(address[7:0], shadow_value[address]), "settings after eight ring resets with words offered during them");
    end
    commit_and_wait("settings after the ring resets");
    note($sformatf("settings of case %s read back unchanged after the ring resets, and a later commit completed", case_name));

    // Ring reset in each ring cycle of a status handshake. A pose starts an alignment that waits
    // for its target load, so the core stays busy at the first level. After a ring reset both
    // sides of the handshake start from idle and it repeats every six ring cycles, so each trial
    // moves the next reset one ring cycle further into it.
    poses_before = pose_taken;
    @(negedge clk);
    pose_push_whole(0);
    wait_pose_taken(poses_before + POSE_BEATS, 100, "pose that keeps the core busy");
    wait_status_bit(STATUS_BUSY, 1'b1, 40, "alignment waiting for its target load");
    for (int offset = 0; offset < STATUS_HANDSHAKE_RING_CYCLES; offset++) begin
      logic [15:0] status;
      repeat (offset) @(negedge ring_clk);
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_read_after_reset(ADDR_STATUS, value);
      if (value !== 16'h0000)
        fail($sformatf("status %h in the first read after a ring reset %0d cycles into a status handshake", value, offset));
      wait_status_bit(STATUS_BUSY, 1'b1, 10, $sformatf("status sample after a ring reset %0d cycles into a status handshake", offset));
      read_status(status);
      if (level_mask == 8 && (status & 16'h027F) !== 16'h0007)
        fail($sformatf("status %h after a ring reset %0d cycles into a status handshake, expected busy at L3, iteration 0", status, offset));
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    note($sformatf("ring reset in each of the %0d ring cycles of a status handshake: status zero from the first read after it, busy at L3 again with the next sample",
                   STATUS_HANDSHAKE_RING_CYCLES));
  endtask

  // Pose in each core cycle of a status handshake. Only L2 runs, and each alignment starts
  // after a core reset has left the level at 0, so a sample of the first cycle that paired busy
  // with the old level would show. The target stream stays off, which holds the alignment at L2,
  // iteration 0, until the next trial's reset.
  task automatic check_status_at_start();
    logic [15:0] values [$];
    real read_ns [$];
    logic [15:0] value;
    real busy_after_ns;
    real last_busy_after_ns;
    int sampled_offset;
    sampled_offset = -1;
    last_busy_after_ns = 0.0;
    busy_after_ns = 0.0;
    for (int level = 0; level < 4; level++) ring_write(8'h16 + 8'(16 * level), (level == 2) ? 16'd2 : 16'd0, value);
    for (int offset = 0; offset < 10 * STATUS_HANDSHAKE_RING_CYCLES; offset++) begin
      @(posedge ring_clk);
      core_reset_pulse(START_RESET_CYCLES);
      ring_write(ADDR_CONTROL, 16'h0001, value);
      @(negedge clk);
      for (int beat = 0; beat < POSE_BEATS - 1; beat++) pose_push(pose_list[beat], 1'b0);
      repeat (START_SETTLE_RING_CYCLES) @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      @(negedge clk);
      pose_push(pose_list[POSE_BEATS-1], 1'b1);
      status_read_burst(START_READS, values, read_ns);
      foreach (values[i]) begin
        if ((values[i] & 16'h027F) !== 16'h0000 && (values[i] & 16'h027F) !== 16'h0005) begin
          fail($sformatf("status %h read %0.1f ns after a pose that starts an alignment at L2 (pose %0d core cycles into a status handshake), expected idle or busy at L2, iteration 0",
                         values[i], read_ns[i] - pose_taken_ns, offset));
          break;
        end
      end
      if ((values[START_READS-1] & 16'h027F) !== 16'h0005)
        fail($sformatf("status %h %0.1f ns after a pose %0d core cycles into a status handshake, expected busy at L2, iteration 0",
                       values[START_READS-1], read_ns[START_READS-1] - pose_taken_ns, offset));

      // The first busy read comes earlier with each later pose, until the sample that would have
      // shown busy falls on the pose's first cycle and busy waits a whole handshake longer. That
      // step marks the trial whose first cycle was sampled.
      foreach (values[i]) begin
        if ((values[i] & 16'h027F) === 16'h0005) begin
          busy_after_ns = read_ns[i] - pose_taken_ns;
          break;
        end
      end
      if (offset > 0 && busy_after_ns > last_busy_after_ns + 30.0 && sampled_offset < 0) sampled_offset = offset;
      last_busy_after_ns = busy_after_ns;
    end
    @(posedge ring_clk);
    core_reset_pulse(START_RESET_CYCLES);
    if (sampled_offset < 0)
      fail("no pose of the status start trials had its first cycle sampled, the first busy read never came a handshake later");
    $display("status at an alignment start: the first cycle of the pose %0d core cycles into the handshake was sampled", sampled_offset);
    note($sformatf("pose in each of the %0d core cycles of a status handshake, starting an alignment at L2 after a core reset: %0d status reads back to back from each pose were idle or busy at L2, iteration 0, and the first cycle of one pose (%0d) was sampled",
                   10 * STATUS_HANDSHAKE_RING_CYCLES, START_READS, sampled_offset));
  endtask

  // Core reset in each core cycle of the commit and status handshakes
  task automatic test_core_reset_crossing();
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] held_status;
    logic [15:0] count;
    logic [15:0] values [$];
    real read_ns [$];
    real holdoff_end_ns;
    real idle_after_ns;
    real first_idle_ns;
    real last_idle_ns;
    bit idle_seen;
    int reads;
    int late_idle;
    int target;
    int first_cleared;
    int taken;
    reset_initial();
    load_case(case_name);
    configure();

    // Each commit trial starts idle with the active settings cleared by a core reset. The core
    // reset follows the ring edge that takes the control word by 0 to 63 core cycles, which
    // spans the request, the acknowledge and both synchronizers until the ring sees the
    // acknowledge fall. A pose then shows whether the commit was taken after the reset (an
    // alignment starts) or completed before it (the reset cleared the settings, a frame of zeros).
    ring_read(ADDR_COMMIT_COUNT, count);
    first_cleared = -1;
    taken = 0;
    for (int offset = 0; offset < COMMIT_SWEEP_CYCLES; offset++) begin
      int responses_before;
      core_reset_pulse(CORE_RESET_CYCLES);
      responses_before = ring_responses;
      ring_drive(1'b1, {OP_WRITE, 6'd0, ADDR_CONTROL});
      ring_drive(1'b1, 16'h0001);
      fork
        ring_drive(1'b0, 16'h0);
        begin
          @(posedge ring_clk);
          repeat (offset) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b0;
          core_bench_reset_state();
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      ring_wait_response(responses_before, "commit request", value);
      wait_status_bit(STATUS_PENDING, 1'b0, 10, $sformatf("commit with a core reset %0d cycles into it", offset));
      count = count + 16'd1;
      read_expect(ADDR_COMMIT_COUNT, count, $sformatf("commit_count after a core reset %0d cycles into a commit", offset));
      target = sums_frames + 1;
      @(negedge clk);
      pose_push_whole(0);
      expect_frames.push_back(FRAME_ZERO);
      repeat (120) @(negedge clk);
      if (sums_frames == target) begin
        if (first_cleared < 0) first_cleared = offset;
      end else begin
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b1)
          fail($sformatf("core reset %0d cycles into a commit: no frame and no alignment after a pose (status %h)", offset, status));
        if (first_cleared >= 0)
          fail($sformatf("core reset %0d cycles into a commit: the commit was taken after the reset, but at offset %0d the reset had cleared it", offset, first_cleared));
        taken++;
      end
    end
    if (taken == 0 || first_cleared < 0)
      fail($sformatf("core resets 0 to %0d cycles into a commit: %0d taken after the reset, so the sweep did not span the handshake", COMMIT_SWEEP_CYCLES - 1, taken));
    $display("commit with a core reset 0 to %0d cycles after the control word: taken after the reset up to offset %0d, cleared by it from offset %0d",
             COMMIT_SWEEP_CYCLES - 1, first_cleared - 1, first_cleared);
    note($sformatf("core reset in each of %0d core cycles of a commit: counted once every time, taken after the reset up to cycle %0d, complete and cleared by the reset from cycle %0d",
                   COMMIT_SWEEP_CYCLES, first_cleared - 1, first_cleared));

    // Each status trial starts with a ring reset, after which both sides of the status handshake
    // start from idle, so the core reset lands in a known cycle of it. Settings are committed and
    // a pose starts an alignment, which waits for its target load and keeps the status at busy
    // and L3. The core reset then comes 0 to 59 core cycles after a ring edge, one handshake.
    first_idle_ns = -1.0;
    last_idle_ns = -1.0;
    late_idle = 0;
    for (int offset = 0; offset < 10 * STATUS_HANDSHAKE_RING_CYCLES; offset++) begin
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_read_after_reset(ADDR_STATUS, value);
      if (value !== 16'h0000) fail($sformatf("status %h in the first read after a ring reset", value));
      ring_write(ADDR_CONTROL, 16'h0001, value);
      wait_status_bit(STATUS_PENDING, 1'b0, 10, "commit before a status trial");
      @(negedge clk);
      pose_push_whole(0);
      wait_status_bit(STATUS_BUSY, 1'b1, 10, "alignment before a status trial");
      read_status(status);
      if (level_mask == 8 && (status & 16'h027F) !== 16'h0007)
        fail($sformatf("status %h before a core reset in a status handshake, expected busy at L3, iteration 0", status));
      held_status = status;
      @(posedge ring_clk);
      fork
        begin
          repeat (offset) @(posedge clk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
        status_read_burst(RESET_READS, values, read_ns);
      join

      // Until the first new sample the copy keeps the one from before the reset, and no new
      // sample can be taken within the hold-off after release.
      holdoff_end_ns = core_release_ns + STATUS_HOLDOFF_CYCLES * period_ns;
      idle_seen = 1'b0;
      foreach (values[i]) begin
        if (read_ns[i] < holdoff_end_ns && values[i] !== held_status) begin
          fail($sformatf("status %h read %0.1f ns after the release of a core reset %0d cycles into a status handshake, expected %h from before the reset",
                         values[i], read_ns[i] - core_release_ns, offset, held_status));
          break;
        end
        if (values[i] === 16'h0000) begin
          if (!idle_seen) idle_after_ns = read_ns[i] - core_release_ns;
          idle_seen = 1'b1;
        end else if (idle_seen || values[i] !== held_status) begin
          fail($sformatf("status %h read %0.1f ns after the release of a core reset %0d cycles into a status handshake, expected %h or idle at L0",
                         values[i], read_ns[i] - core_release_ns, offset, held_status));
          break;
        end
      end
      reads = 0;
      while (!idle_seen) begin
        read_status(status);
        reads++;
        if (status === 16'h0000) idle_seen = 1'b1;
        else if (status !== held_status || reads == 10)
          fail($sformatf("status %h after a core reset %0d cycles into a status handshake, expected %h until idle at L0", status, offset, held_status));
      end
      if (reads > 0) begin
        late_idle++;
      end else begin
        if (first_idle_ns < 0.0 || idle_after_ns < first_idle_ns) first_idle_ns = idle_after_ns;
        if (idle_after_ns > last_idle_ns) last_idle_ns = idle_after_ns;
      end
      read_status(status);
      if ((status & 16'h03FF) !== 16'h0000)
        fail($sformatf("status %h after a core reset %0d cycles into a status handshake, expected idle at L0", status, offset));
    end
    $display("core reset in a status handshake: the idle sample was first read %0.1f to %0.1f ns after release (%0d trials later than the back-to-back reads)",
             first_idle_ns, last_idle_ns, late_idle);
    note($sformatf("core reset in each of the %0d core cycles of a status handshake: every status read until %0d core cycles after release returned the sample from before the reset, then idle at L0 with level and iteration cleared",
                   10 * STATUS_HANDSHAKE_RING_CYCLES, STATUS_HOLDOFF_CYCLES));
    check_status_at_start();
    commit_and_wait("settings after the handshake trials");
    check_idle_status(1'b0, "after the handshake trials");
  endtask

  task automatic test_both_reset();
    logic [15:0] value;
    int target;
    reset_initial();
    load_case(case_name);
    configure();

    // Both resets, released apart
    streams_start();
    start_alignment();
    wait_ref_position(1, 150, "first accumulate pass");
    ring_write(ADDR_CONTROL, 16'h0001, value);
    target = sums_frames + 1;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_bench_reset_state();
    pose_push_whole(0);
    expect_frames.push_back(FRAME_EITHER);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_read_after_reset(ADDR_ID, value);
        if (value !== ID_VALUE) fail($sformatf("id read after both resets gave %h", value));
      end
    join
    wait_frames(target, "pose held over both resets");
    $display("both resets released apart: the pending commit was %s", either_result != 0 ? "taken" : "withdrawn");
    note("both resets asserted together and released at their own minimum: pose held from the first cycle answered, id read from the first ring cycle");

    // Both resets, released together
    core_reset_pulse(CORE_RESET_CYCLES);
    commit_and_wait("settings after both resets");
    streams_start();
    start_alignment();
    wait_ref_position(0, 300, "first scale pass");
    target = sums_frames + 1;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_bench_reset_state();
    pose_push_whole(0);
    expect_frames.push_back(FRAME_ZERO);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_read_after_reset(ADDR_STATUS, value);
    if (value[STATUS_PENDING] !== 1'b0 || value[STATUS_REJECTED] !== 1'b0) fail($sformatf("status %h after both resets", value));
    wait_frames(target, "pose held over both resets");
    note("both resets asserted and released together: the active settings were cleared, the pose held from the first cycle gave a frame of zeros");

    status_settle();
    check_status(16'h0381, 16'h0000, "after both resets");
    commit_and_wait("settings after both resets");
    run_alignment("alignment after both resets");
    note($sformatf("case %s: %0d sums frames bit-exact after both resets, the shadow settings kept", case_name, pose_count));
  endtask

  // Run selection

  function automatic string default_case(input string name);
    case (name)
      "band_l0", "band_l1", "invalid", "saturate", "uniform": return name;
      "ring": return "saturate";
      "both_reset": return "invalid";
      "core_reset", "ring_reset", "core_reset_crossing": return "uniform";
      default: return "workload";
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    random_start = $test$plusargs("verilator+rand+reset+2");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    ref_random = 32'h9E37_79B9 ^ seed;
    tgt_random = 32'h85EB_CA6B ^ (seed * 3);
    pose_random = 32'hC2B2_AE35 ^ (seed * 5);
    sums_random = 32'h27D4_EB2F ^ (seed * 7);
    $display("run test=%s case=%s seed=%0d gaps=%0d, clk %0.3f ns, ring_clk 10 ns", test_name, case_name, seed, gaps, period_ns);
    if (gaps != 0) gaps_on();

    // Target stalls in the band runs, two a load
    if (test_name == "band_l0") begin
      tgt_stall_rows = 80;
      tgt_stall_cycles = 6000;
    end
    if (test_name == "band_l1") begin
      tgt_stall_rows = 56;
      tgt_stall_cycles = 4000;
    end
    void'($value$plusargs("stall_rows=%d", tgt_stall_rows));
    void'($value$plusargs("stall_cycles=%d", tgt_stall_cycles));

    case (test_name)
      "workload": test_single_case(gaps == 0);
      "band_l0", "band_l1", "invalid", "saturate", "uniform": test_single_case(1'b0);
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "core_reset_crossing": test_core_reset_crossing();
      "both_reset": test_both_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (gaps != 0) gaps_report();

    foreach (checked[i]) $display("checked: %s", checked[i]);
    $display("ring words checked: %0d, sums beats checked: %0d", ring_words_checked, sums_beats);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
