// Pass sequencer. An alignment starts on a pose taken while idle and runs each
// level with a nonzero iterations value from L3 down, every iteration being a
// scale pass, a scale update by one shared restoring divider, an accumulate
// pass and a sums frame, followed by a wait for the next pose. The sequencer
// also starts the target loads as soon as the previous pass has done its last
// target read, and holds the core side of the commit and status handshakes.
module pass_sequencer
  import rgbd_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Pose port
  input  logic [63:0]            pose_data,
  input  logic                   pose_valid,
  output logic                   pose_ready,
  input  logic                   pose_last,

  // Sums port
  output logic [63:0]            sums_data,
  output logic                   sums_valid,
  input  logic                   sums_ready,
  output logic                   sums_last,

  // Commit and status, core side
  input  ring_cfg_t              shadow,
  input  logic                   commit_req,
  output logic                   commit_ack,
  input  logic                   status_req,
  output logic                   status_ack,
  output core_status_t           status_snap,
  input  logic                   ref_frame_error,
  input  logic                   tgt_frame_error,

  // Values held for a pass
  output logic [1:0]             level,
  output level_cfg_t             cfg,
  output pose_t                  pose,
  output logic [23:0]            rcp_i,
  output logic [23:0]            rcp_z,

  // Stream input and band writer
  output logic                   pass_start,
  output logic                   load_start,
  input  logic                   band_ready,

  // Scale-pass terms at the residual and weight output
  input  logic                   weighted_valid,
  input  logic                   weighted_last,
  input  logic                   weighted_ok,
  input  logic [30:0]            weighted_ti,
  input  logic [30:0]            weighted_tz,

  // Rows at the Jacobian output
  input  logic                   rows_valid,
  input  logic                   rows_last,
  input  logic                   rows_ok,

  // Lanes
  output logic                   acc_en,
  output logic                   lane_clear,
  output logic [3:0]             rd_index,
  input  logic [LANES-1:0][55:0] rd_sum
);

  localparam int K = sums_per_lane(LANES);
  localparam int DRAIN_CYCLES = 2 * K + 8;

  typedef enum logic [3:0] {
    IDLE,
    START,
    LEVEL_INIT,
    DIVIDE,
    PREPARE,
    RUN,
    DRAIN,
    SUMS,
    POSE_WAIT
  } state_t;

  typedef enum logic [1:0] {
    JOB_SCALE_I,
    JOB_SCALE_Z,
    JOB_RCP_I,
    JOB_RCP_Z
  } job_t;

  state_t      state;
  logic        busy;
  logic [3:0]  iteration;
  logic        accumulate;
  logic        empty_frame;
  logic        load_needed;
  logic        load_wait;
  logic        reads_done;
  logic        drained;
  logic [4:0]  drain_count;
  logic [16:0] valid_count;
  logic [55:0] sum_ti;
  logic [55:0] sum_tz;
  logic        divide_load;
  job_t        job;
  logic        divide_done;
  logic        frame_done;
  logic        may_start;

  // Level and iteration are loaded in START, so the status counts that cycle
  // as idle and never pairs busy with the previous alignment's level.
  assign busy = (state != IDLE) && (state != START);

  // Pose intake
  logic [5:0][63:0] pose_beats;
  logic [2:0]       beats_seen;
  logic             pose_accept;
  logic             pose_taken;

  // The last six beats are kept. A pose_last closes a pose only when six or
  // more beats have arrived since the reset or the previous pose_last, which
  // drops a pose that a reset on either side has cut.
  assign pose_accept = pose_valid && pose_ready;
  assign pose_taken = pose_accept && pose_last && (beats_seen >= 3'd5);

  always_ff @(posedge clk) begin
    if (pose_accept) begin
      pose_beats <= {pose_data, pose_beats[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_seen <= '0;
    end else if (pose_accept) begin
      if (pose_last) begin
        beats_seen <= '0;
      end else if (beats_seen != 3'd6) begin
        beats_seen <= beats_seen + 3'd1;
      end
    end
  end

  // Words 0 to 8 are the rotation and 9 to 11 the translation
  logic [11:0][31:0] pose_words;

  assign pose_words = pose_beats;
  assign pose = {pose_words[8:0], pose_words[11:9]};

  // Settings commit
  ring_cfg_t active;
  logic      commit_take;

  // The ring writes no shadow register while its request is high, so the
  // whole set is stable when the synchronized request lets us copy it.
  assign commit_take = commit_req && !commit_ack && (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      active <= '0;
    end else begin
      if (commit_take) begin
        commit_ack <= 1'b1;
        active <= shadow;
      end else if (!commit_req) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // Level search
  logic [3:0] level_used;
  logic       first_found;
  logic [1:0] first_level;
  logic       lower_found;
  logic [1:0] lower_level;
  logic [3:0] iterations;
  logic       more_iterations;
  logic       final_frame;

  assign level_used[0] = active.levels[0].iterations != 4'd0;
  assign level_used[1] = active.levels[1].iterations != 4'd0;
  assign level_used[2] = active.levels[2].iterations != 4'd0;
  assign level_used[3] = active.levels[3].iterations != 4'd0;

  // Settings of the level in process
  ring_level_t level_settings;

  always_comb begin
    case (level)
      2'd0: level_settings = active.levels[0];
      2'd1: level_settings = active.levels[1];
      2'd2: level_settings = active.levels[2];
      default: level_settings = active.levels[3];
    endcase
  end

  always_comb begin
    first_found = 1'b0;
    first_level = '0;
    lower_found = 1'b0;
    lower_level = '0;
    for (int index = 0; index < 4; index++) begin
      if (level_used[index]) begin
        first_found = 1'b1;
        first_level = 2'(index);
      end
      if (level_used[index] && (index < int'(level))) begin
        lower_found = 1'b1;
        lower_level = 2'(index);
      end
    end
  end

  assign iterations = level_settings.iterations;
  assign more_iterations = (iteration + 4'd1) < iterations;
  assign final_frame = !more_iterations && !lower_found;

  // A pass starts only after the last pixel of the pass before it has left
  // the Jacobian, so every rows strobe seen in a pass belongs to that pass.
  assign may_start = !load_needed && !load_wait && !load_start && drained;

  // pose_ready resets high because the engine waits for a pose as soon as
  // the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pose_ready <= 1'b1;
      level <= '0;
      iteration <= '0;
      accumulate <= 1'b0;
      empty_frame <= 1'b0;
      pass_start <= 1'b0;
      lane_clear <= 1'b0;
      acc_en <= 1'b0;
      drain_count <= '0;
    end else begin
      pass_start <= 1'b0;
      lane_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (pose_taken) begin
            pose_ready <= 1'b0;
            state <= START;
          end
        end

        START: begin
          empty_frame <= !first_found;
          level <= first_level;
          iteration <= '0;
          if (first_found) begin
            state <= LEVEL_INIT;
          end else begin
            state <= SUMS;
          end
        end

        LEVEL_INIT: begin
          accumulate <= 1'b0;
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (divide_done) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          if (may_start) begin
            pass_start <= 1'b1;
            lane_clear <= accumulate;
            acc_en <= accumulate;
            state <= RUN;
          end
        end

        RUN: begin
          if (!accumulate && weighted_valid && weighted_last) begin
            accumulate <= 1'b1;
            state <= DIVIDE;
          end
          if (accumulate && rows_valid && rows_last) begin
            drain_count <= 5'(DRAIN_CYCLES);
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count == 5'd0) begin
            acc_en <= 1'b0;
            state <= SUMS;
          end else begin
            drain_count <= drain_count - 5'd1;
          end
        end

        SUMS: begin
          if (frame_done) begin
            pose_ready <= 1'b1;
            if (empty_frame || final_frame) begin
              state <= IDLE;
            end else begin
              state <= POSE_WAIT;
            end
          end
        end

        POSE_WAIT: begin
          if (pose_taken) begin
            pose_ready <= 1'b0;
            if (more_iterations) begin
              iteration <= iteration + 4'd1;
              accumulate <= 1'b0;
              state <= PREPARE;
            end else begin
              level <= lower_level;
              iteration <= '0;
              state <= LEVEL_INIT;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Level settings for the passes
  always_ff @(posedge clk) begin
    if (state == LEVEL_INIT) begin
      cfg.level <= level;
      cfg.fx <= level_settings.fx;
      cfg.fy <= level_settings.fy;
      cfg.cx <= level_settings.cx;
      cfg.cy <= level_settings.cy;
      cfg.ifx <= level_settings.ifx;
      cfg.ify <= level_settings.ify;
      cfg.zmin <= active.zmin;
    end
  end

  // Target loads
  // A load may begin once the pass before it has made its last target read,
  // which is certain once that pass's last pixel has left the residual stage.
  // The whole levels load once at their first iteration and the band levels
  // before every pass, so the load for the next pass overlaps the end of the
  // current one.
  logic band_level;
  logic load_fresh;

  assign band_level = !level[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_needed <= 1'b0;
      load_wait <= 1'b0;
      load_start <= 1'b0;
      load_fresh <= 1'b0;
      reads_done <= 1'b1;
      drained <= 1'b1;
    end else begin
      load_start <= 1'b0;
      load_fresh <= load_start;
      if (state == LEVEL_INIT) begin
        load_needed <= 1'b1;
      end else if (pass_start) begin
        load_needed <= band_level && (!accumulate || more_iterations);
      end else if (load_needed && reads_done && !load_start) begin
        load_needed <= 1'b0;
        load_start <= 1'b1;
      end

      if (load_start) begin
        load_wait <= 1'b1;
      end else if (band_ready && !load_fresh) begin
        load_wait <= 1'b0;
      end

      if (pass_start) begin
        reads_done <= 1'b0;
      end else if (weighted_valid && weighted_last) begin
        reads_done <= 1'b1;
      end

      if (pass_start) begin
        drained <= 1'b0;
      end else if (rows_valid && rows_last) begin
        drained <= 1'b1;
      end
    end
  end

  // Valid count and scale-pass totals
  always_ff @(posedge clk) begin
    if (pass_start) begin
      valid_count <= '0;
      sum_ti <= '0;
      sum_tz <= '0;
    end else if (state == RUN) begin
      if (!accumulate && weighted_valid && weighted_ok) begin
        valid_count <= valid_count + 17'd1;
        sum_ti <= sum_ti + 56'(weighted_ti);
        sum_tz <= sum_tz + 56'(weighted_tz);
      end
      if (accumulate && rows_valid && rows_ok) begin
        valid_count <= valid_count + 17'd1;
      end
    end
  end

  // Scale update
  // One restoring divider, one quotient bit a cycle. The scale jobs divide
  // 7*a by 5*n and saturate at 2^32-1, which the floor then keeps. The
  // reciprocal jobs divide 2^32 by a scale of at least 256, so the first
  // partial remainder is 2^32 >> 25 and 25 quotient bits cover the result.
  logic [31:0] s_i;
  logic [31:0] s_z;
  logic [58:0] dividend;
  logic [19:0] five_n;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic [31:0] divisor;
  logic [5:0]  divide_steps;
  logic        saturated;
  logic [32:0] trial;
  logic [32:0] difference;
  logic [31:0] scale_quotient;
  logic [31:0] scale_min;
  logic [31:0] scale_floored;
  logic [23:0] reciprocal;
  logic        scale_job;
  logic        keep_scales;
  logic        step_finished;

  function automatic logic [31:0] floor_scale(input logic [31:0] value, input logic [31:0] minimum);
    logic [31:0] result;
    result = (value > minimum) ? value : minimum;
    if (result < 32'd256) begin
      result = 32'd256;
    end
    return result;
  endfunction

  assign dividend = (job == JOB_SCALE_I) ? (59'(sum_ti) << 3) - 59'(sum_ti)
                                         : (59'(sum_tz) << 3) - 59'(sum_tz);
  assign five_n = (20'(valid_count) << 2) + 20'(valid_count);
  assign trial = {remainder, quotient[31]};
  assign difference = trial - {1'b0, divisor};
  assign scale_quotient = saturated ? 32'hFFFF_FFFF : quotient;
  assign scale_min = (job == JOB_SCALE_I) ? active.si_min : active.sz_min;
  assign scale_floored = floor_scale(scale_quotient, scale_min);
  assign reciprocal = quotient[24] ? 24'hFF_FFFF : quotient[23:0];
  assign scale_job = (job == JOB_SCALE_I) || (job == JOB_SCALE_Z);
  // A scale pass without a valid pixel keeps both scales and reciprocals.
  assign keep_scales = divide_load && scale_job && (valid_count == 17'd0);
  assign step_finished = !divide_load && ((divide_steps == 6'd0) || saturated);
  assign divide_done = (state == DIVIDE) && (keep_scales || (step_finished && (job == JOB_RCP_Z)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_load <= 1'b0;
      job <= JOB_SCALE_I;
    end else if (state == LEVEL_INIT) begin
      divide_load <= 1'b1;
      job <= JOB_RCP_I;
    end else if ((state == RUN) && !accumulate && weighted_valid && weighted_last) begin
      divide_load <= 1'b1;
      job <= JOB_SCALE_I;
    end else if (state == DIVIDE) begin
      if (divide_load) begin
        divide_load <= 1'b0;
      end else if (step_finished) begin
        divide_load <= 1'b1;
        job <= job_t'(job + 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LEVEL_INIT) begin
      s_i <= floor_scale(level_settings.si_init, active.si_min);
      s_z <= floor_scale(level_settings.sz_init, active.sz_min);
    end else if (state == DIVIDE) begin
      if (divide_load) begin
        case (job)
          JOB_SCALE_I,
          JOB_SCALE_Z: begin
            remainder <= 32'(dividend[58:32]);
            quotient <= dividend[31:0];
            divisor <= 32'(five_n);
            divide_steps <= 6'd32;
            saturated <= 32'(dividend[58:32]) >= 32'(five_n);
          end
          JOB_RCP_I,
          JOB_RCP_Z: begin
            remainder <= 32'd128;
            quotient <= '0;
            divisor <= (job == JOB_RCP_I) ? s_i : s_z;
            divide_steps <= 6'd25;
            saturated <= 1'b0;
          end
          default: ;
        endcase
      end else if ((divide_steps != 6'd0) && !saturated) begin
        remainder <= difference[32] ? trial[31:0] : difference[31:0];
        quotient <= {quotient[30:0], !difference[32]};
        divide_steps <= divide_steps - 6'd1;
      end else begin
        case (job)
          JOB_SCALE_I: s_i <= scale_floored;
          JOB_SCALE_Z: s_z <= scale_floored;
          JOB_RCP_I: rcp_i <= reciprocal;
          JOB_RCP_Z: rcp_z <= reciprocal;
          default: ;
        endcase
      end
    end
  end

  // Sums frame
  logic [4:0]  sums_beat;
  logic [3:0]  sums_lane;
  logic        sums_fill;
  logic        sums_load;
  logic        read_wait;
  logic [63:0] beat_value;
  logic [55:0] lane_sum;
  logic [15:0] frame_status;

  assign sums_load = (state == SUMS) && sums_fill && !read_wait && (!sums_valid || sums_ready);
  assign frame_done = (state == SUMS) && sums_valid && sums_ready && sums_last;
  assign lane_sum = rd_sum[sums_lane];
  assign frame_status = {7'd0, final_frame, iteration, 2'd0, level};

  always_comb begin
    case (sums_beat)
      5'd28: beat_value = 64'(valid_count);
      5'd29: beat_value = 64'(s_i);
      5'd30: beat_value = 64'(s_z);
      5'd31: beat_value = 64'(frame_status);
      default: beat_value = {{8{lane_sum[55]}}, lane_sum};
    endcase
    if (empty_frame) begin
      beat_value = (sums_beat == 5'd31) ? 64'h100 : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sums_last <= 1'b0;
      sums_fill <= 1'b0;
      sums_beat <= '0;
      sums_lane <= '0;
      rd_index <= '0;
    end else begin
      if (state != SUMS) begin
        sums_fill <= 1'b1;
        sums_beat <= '0;
        sums_lane <= '0;
        rd_index <= '0;
      end

      if (sums_load) begin
        sums_valid <= 1'b1;
        sums_last <= sums_beat == 5'd31;
        sums_fill <= sums_beat != 5'd31;
        sums_beat <= sums_beat + 5'd1;
        if (rd_index == 4'(K - 1)) begin
          rd_index <= '0;
          sums_lane <= sums_lane + 4'd1;
        end else begin
          rd_index <= rd_index + 4'd1;
        end
      end else if (sums_valid && sums_ready) begin
        sums_valid <= 1'b0;
        sums_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_load) begin
      sums_data <= beat_value;
    end
  end

  // The lanes register their read-out, so a beat waits one cycle after the
  // entry select moves, and one after the frame starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b1;
    end else begin
      read_wait <= (state != SUMS) || sums_load;
    end
  end

  // Status sampling, core side
  logic frame_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else if (ref_frame_error || tgt_frame_error) begin
      frame_error <= 1'b1;
    end
  end

  // A core reset drops status_ack at once, but the ring's synchronizer can
  // still present it for two ring edges and copy the snapshot at the third.
  // The snapshot therefore has no reset, and after a core reset no new sample
  // is taken for STATUS_HOLDOFF cycles, which covers three ring cycles.
  localparam int STATUS_HOLDOFF = 32;

  logic [5:0] status_holdoff;
  logic       status_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_holdoff <= 6'(STATUS_HOLDOFF);
    end else if (status_holdoff != 6'd0) begin
      status_holdoff <= status_holdoff - 6'd1;
    end
  end

  assign status_take = status_req && !status_ack && (status_holdoff == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && status_take) begin
      status_snap.busy <= busy;
      status_snap.level <= level;
      status_snap.iteration <= iteration;
      status_snap.frame_error <= frame_error;
    end
  end

endmodule
