// Dense RGB-D odometry engine, top level
module rgbd_odometry
  import rgbd_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [63:0]  ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  input  logic [127:0] tgt_tdata,
  input  logic         tgt_tvalid,
  output logic         tgt_tready,
  input  logic         tgt_tlast,
  input  logic         tgt_tuser,

  input  logic [63:0]  pose_data,
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic         pose_last,

  output logic [63:0]  sums_data,
  output logic         sums_valid,
  input  logic         sums_ready,
  output logic         sums_last,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  // Scan
  // The flow swaps the flops to scan flops and stitches the chains onto
  // scan_in and scan_out. scan_mode is used by the flow's test logic, so the
  // RTL only declares it.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^{scan_mode, scan_in};

  // Register ring and crossings
  // The ring node gates ring_out_valid with its own reset, so the port
  // needs no gate here.
  ring_cfg_t    shadow;
  core_status_t status_snap;
  logic         commit_req;
  logic         commit_req_core;
  logic         commit_ack;
  logic         commit_ack_ring;
  logic         status_req;
  logic         status_req_core;
  logic         status_ack;
  logic         status_ack_ring;

  register_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .shadow         (shadow),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack_ring),
    .status_req     (status_req),
    .status_ack     (status_ack_ring),
    .status_snap    (status_snap)
  );

  sync_2ff u_commit_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (commit_req),
    .q     (commit_req_core)
  );

  sync_2ff u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (commit_ack),
    .q     (commit_ack_ring)
  );

  sync_2ff u_status_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_req),
    .q     (status_req_core)
  );

  sync_2ff u_status_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (status_ack),
    .q     (status_ack_ring)
  );

  // Pass sequencer
  logic [1:0]             level;
  level_cfg_t             cfg;
  pose_t                  pose;
  logic [23:0]            rcp_i;
  logic [23:0]            rcp_z;
  logic                   pass_start;
  logic                   load_start;
  logic                   band_ready;
  logic                   load_done;
  logic [7:0]             rows_taken;
  logic                   ref_frame_error;
  logic                   tgt_frame_error;
  logic                   acc_en;
  logic                   lane_clear;
  logic [3:0]             rd_index;
  logic [LANES-1:0][55:0] rd_sum;
  logic                   pose_ready_core;
  logic                   sums_valid_core;
  weighted_t              weighted;
  rows_t                  rows;

  pass_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pose_data       (pose_data),
    .pose_valid      (pose_valid),
    .pose_ready      (pose_ready_core),
    .pose_last       (pose_last),
    .sums_data       (sums_data),
    .sums_valid      (sums_valid_core),
    .sums_ready      (sums_ready),
    .sums_last       (sums_last),
    .shadow          (shadow),
    .commit_req      (commit_req_core),
    .commit_ack      (commit_ack),
    .status_req      (status_req_core),
    .status_ack      (status_ack),
    .status_snap     (status_snap),
    .ref_frame_error (ref_frame_error),
    .tgt_frame_error (tgt_frame_error),
    .level           (level),
    .cfg             (cfg),
    .pose            (pose),
    .rcp_i           (rcp_i),
    .rcp_z           (rcp_z),
    .pass_start      (pass_start),
    .load_start      (load_start),
    .band_ready      (band_ready),
    .weighted_valid  (weighted.valid),
    .weighted_last   (weighted.last),
    .weighted_ok     (weighted.ok),
    .weighted_ti     (weighted.ti),
    .weighted_tz     (weighted.tz),
    .rows_valid      (rows.valid),
    .rows_last       (rows.last),
    .rows_ok         (rows.ok),
    .acc_en          (acc_en),
    .lane_clear      (lane_clear),
    .rd_index        (rd_index),
    .rd_sum          (rd_sum)
  );

  // No port takes a transfer while the core is in reset. The synchronized
  // reset asserts as the pin falls, so these gates act at once.
  logic ref_tready_core;
  logic tgt_tready_core;

  assign ref_tready = ref_tready_core && core_rst_n;
  assign tgt_tready = tgt_tready_core && core_rst_n;
  assign pose_ready = pose_ready_core && core_rst_n;
  assign sums_valid = sums_valid_core && core_rst_n;

  // Stream input and target store
  pixel_t                pixel;
  logic [3:0]            rd_en;
  logic [3:0][8:0]       rd_addr;
  logic [3:0][127:0]     rd_data;
  logic [3:0]            wr_req;
  logic [3:0][8:0]       wr_addr;
  logic [3:0][127:0]     wr_data;
  logic [3:0]            wr_ack;
  logic                  row_read;
  logic                  unused_load_done;

  // The sequencer tracks loads by band_ready alone
  assign unused_load_done = load_done;

  stream_input #(
    .LANES (LANES)
  ) u_stream_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .level       (level),
    .pass_start  (pass_start),
    .rows_taken  (rows_taken),
    .ref_tdata   (ref_tdata),
    .ref_tvalid  (ref_tvalid),
    .ref_tready  (ref_tready_core),
    .ref_tlast   (ref_tlast),
    .ref_tuser   (ref_tuser),
    .out         (pixel),
    .frame_error (ref_frame_error)
  );

  band_writer u_band_writer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .level       (level),
    .load_start  (load_start),
    .tgt_tdata   (tgt_tdata),
    .tgt_tvalid  (tgt_tvalid),
    .tgt_tready  (tgt_tready_core),
    .tgt_tlast   (tgt_tlast),
    .tgt_tuser   (tgt_tuser),
    .row_read    (row_read),
    .band_ready  (band_ready),
    .load_done   (load_done),
    .rows_taken  (rows_taken),
    .frame_error (tgt_frame_error),
    .wr_req      (wr_req),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_ack      (wr_ack)
  );

  target_store u_target_store (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_req  (wr_req),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_ack  (wr_ack)
  );

  // Pixel pipeline
  warped_t  warped;
  sampled_t sampled;

  warp #(
    .LANES (LANES)
  ) u_warp (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cfg   (cfg),
    .pose  (pose),
    .in    (pixel),
    .out   (warped)
  );

  sample u_sample (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .level    (level),
    .in       (warped),
    .out      (sampled),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .row_read (row_read)
  );

  residual_weight u_residual_weight (
    .clk   (clk),
    .rst_n (core_rst_n),
    .rcp_i (rcp_i),
    .rcp_z (rcp_z),
    .in    (sampled),
    .out   (weighted)
  );

  jacobian #(
    .LANES (LANES)
  ) u_jacobian (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .fx      (cfg.fx),
    .fy      (cfg.fy),
    .in      (weighted),
    .out     (rows)
  );

  // Normal-equation lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    normal_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .acc_en   (acc_en),
      .clear    (lane_clear),
      .rows     (rows),
      .rd_index (rd_index),
      .rd_sum   (rd_sum[lane])
    );
  end

endmodule
