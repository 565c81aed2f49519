// Status snapshot held while the ring can copy it
module status_snap_check
  import rgbd_pkg::*;
(
  input logic         clk,
  input logic         ring_clk,
  input logic         status_ack,
  input logic         ack_stage1,
  input logic         ack_stage2,
  input core_status_t status_snap
);

  // The window opens at the core edge that raises status_ack and closes
  // once the acknowledge and both stages of the ring's synchronizer are low.
  // The snapshot is compared on every change, so that a change between two
  // edges is caught too.
  logic         armed = 1'b0;
  logic         ack_before = 1'b0;
  core_status_t kept;
  longint       windows = 0;

  always @(posedge clk) begin
    #0.1;
    if (status_ack === 1'b1 && ack_before !== 1'b1) begin
      armed = 1'b1;
      kept = status_snap;
      windows++;
    end
    ack_before = status_ack;
  end

  always @(posedge clk or posedge ring_clk) begin
    #0.1;
    if (armed && status_ack === 1'b0 && ack_stage1 === 1'b0 && ack_stage2 === 1'b0) armed = 1'b0;
  end

  always @(status_snap) begin
    if (armed && status_snap !== kept) begin
      $display("BENCH FAIL status_snap_check: status_snap changed from %h to %h while the ring could copy it (status_ack %b, ring synchronizer %b%b, %0.1f ns)",
               kept, status_snap, status_ack, ack_stage1, ack_stage2, $realtime);
      $fatal(1);
    end
  end

  final $display("status_snap_check: %0d acknowledge windows", windows);

endmodule

bind rgbd_odometry status_snap_check u_status_snap_check (
  .clk         (clk),
  .ring_clk    (ring_clk),
  .status_ack  (status_ack),
  .ack_stage1  (u_status_ack_sync.sync_stage1),
  .ack_stage2  (u_status_ack_sync.sync_stage2),
  .status_snap (status_snap)
);
