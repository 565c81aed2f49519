// Register ring node on ring_clk. Every valid word is registered on entry
// and again on exit, so it leaves two ring cycles after it arrived. A request
// with hop count zero is answered in place: the header becomes a response and
// the data word is replaced by the register's value after the access. Settings
// live in shadow registers that the core copies through a four-phase commit
// handshake, and the core's status comes back through a second handshake.
module register_ring
  import rgbd_pkg::*;
(
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  output ring_cfg_t    shadow,
  output logic         commit_req,
  input  logic         commit_ack,
  output logic         status_req,
  input  logic         status_ack,
  input  core_status_t status_snap
);

  // Header operations
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COMMIT_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ZMIN = 8'h04;
  localparam logic [7:0] ADDR_SI_MIN_LO = 8'h08;
  localparam logic [7:0] ADDR_SI_MIN_HI = 8'h09;
  localparam logic [7:0] ADDR_SZ_MIN_LO = 8'h0A;
  localparam logic [7:0] ADDR_SZ_MIN_HI = 8'h0B;

  localparam logic [3:0] OFFSET_FX = 4'h0;
  localparam logic [3:0] OFFSET_FY = 4'h1;
  localparam logic [3:0] OFFSET_CX = 4'h2;
  localparam logic [3:0] OFFSET_CY = 4'h3;
  localparam logic [3:0] OFFSET_IFX = 4'h4;
  localparam logic [3:0] OFFSET_IFY = 4'h5;
  localparam logic [3:0] OFFSET_ITERATIONS = 4'h6;
  localparam logic [3:0] OFFSET_SI_INIT_LO = 4'h8;
  localparam logic [3:0] OFFSET_SI_INIT_HI = 4'h9;
  localparam logic [3:0] OFFSET_SZ_INIT_LO = 4'hA;
  localparam logic [3:0] OFFSET_SZ_INIT_HI = 4'hB;

  localparam logic [15:0] ENGINE_ID = 16'h0D07;
  localparam logic [15:0] MAX_ITERATIONS = 16'd8;

  // Entry stage
  logic        word_valid;
  logic [15:0] word;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
  end

  // Packet framing
  logic       expect_data;
  logic       local_request;
  logic       local_write;
  logic [7:0] local_address;

  logic       header_valid;
  logic       data_valid;
  logic [1:0] header_op;
  logic [5:0] header_hops;
  logic       header_request;

  assign header_valid = word_valid && !expect_data;
  assign data_valid = word_valid && expect_data;
  assign header_op = word[15:14];
  assign header_hops = word[13:8];
  assign header_request = (header_op == OP_WRITE) || (header_op == OP_READ);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      local_request <= 1'b0;
    end else if (header_valid) begin
      expect_data <= 1'b1;
      local_request <= header_request && (header_hops == 6'd0);
    end else if (data_valid) begin
      expect_data <= 1'b0;
      local_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_valid) begin
      local_write <= header_op == OP_WRITE;
      local_address <= word[7:0];
    end
  end

  // Address decode
  logic       access;
  logic       write;
  logic       level_block;
  logic [1:0] level_index;
  logic [3:0] offset;
  logic       settings_address;

  assign access = data_valid && local_request;
  assign write = access && local_write;
  assign level_block = (local_address[7:4] >= 4'h1) && (local_address[7:4] <= 4'h4);
  assign level_index = local_address[5:4] - 2'd1;
  assign offset = local_address[3:0];

  always_comb begin
    settings_address = 1'b0;
    if (level_block) begin
      settings_address = (offset <= OFFSET_ITERATIONS)
                      || ((offset >= OFFSET_SI_INIT_LO) && (offset <= OFFSET_SZ_INIT_HI));
    end else begin
      case (local_address)
        ADDR_ZMIN,
        ADDR_SI_MIN_LO,
        ADDR_SI_MIN_HI,
        ADDR_SZ_MIN_LO,
        ADDR_SZ_MIN_HI: settings_address = 1'b1;
        default: settings_address = 1'b0;
      endcase
    end
  end

  // Commit handshake, ring side
  logic        commit_pending;
  logic        settings_write;
  logic        rejected_write;
  logic        commit_write;
  logic [15:0] commit_count;

  assign commit_pending = commit_req || commit_ack;
  assign settings_write = write && settings_address && !commit_pending;
  assign rejected_write = write && settings_address && commit_pending;
  assign commit_write = write && (local_address == ADDR_CONTROL) && word[0] && !commit_pending;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      commit_count <= '0;
    end else if (commit_write) begin
      commit_req <= 1'b1;
    end else if (commit_req && commit_ack) begin
      commit_req <= 1'b0;
      commit_count <= commit_count + 16'd1;
    end
  end

  // Status handshake and sticky bits
  core_status_t status_copy;
  logic         write_rejected;
  logic         clear_rejected;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      status_copy <= '0;
    end else if (status_req && status_ack) begin
      status_req <= 1'b0;
      status_copy <= status_snap;
    end else if (!status_req && !status_ack) begin
      status_req <= 1'b1;
    end
  end

  assign clear_rejected = write && (local_address == ADDR_STATUS) && word[8];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      write_rejected <= 1'b0;
    end else if (rejected_write) begin
      write_rejected <= 1'b1;
    end else if (clear_rejected) begin
      write_rejected <= 1'b0;
    end
  end

  // Shadow registers
  logic [15:0]      zmin;
  logic [15:0]      si_min_lo;
  logic [15:0]      si_min_hi;
  logic [15:0]      sz_min_lo;
  logic [15:0]      sz_min_hi;
  logic [3:0][15:0] fx;
  logic [3:0][15:0] fy;
  logic [3:0][15:0] cx;
  logic [3:0][15:0] cy;
  logic [3:0][15:0] ifx;
  logic [3:0][15:0] ify;
  logic [3:0][3:0]  iterations;
  logic [3:0][15:0] si_init_lo;
  logic [3:0][15:0] si_init_hi;
  logic [3:0][15:0] sz_init_lo;
  logic [3:0][15:0] sz_init_hi;

  logic [3:0] iterations_value;

  assign iterations_value = (word > MAX_ITERATIONS) ? 4'd8 : word[3:0];

  // The shadow registers have no reset, and the reset takes no part in their
  // write enable. A ring reset must never change a value that the core may be
  // copying, and because the reset asserts asynchronously it could otherwise
  // cut a write in half.
  always_ff @(posedge ring_clk) begin
    if (settings_write) begin
      if (level_block) begin
        case (offset)
          OFFSET_FX: fx[level_index] <= word;
          OFFSET_FY: fy[level_index] <= word;
          OFFSET_CX: cx[level_index] <= word;
          OFFSET_CY: cy[level_index] <= word;
          OFFSET_IFX: ifx[level_index] <= word;
          OFFSET_IFY: ify[level_index] <= word;
          OFFSET_ITERATIONS: iterations[level_index] <= iterations_value;
          OFFSET_SI_INIT_LO: si_init_lo[level_index] <= word;
          OFFSET_SI_INIT_HI: si_init_hi[level_index] <= word;
          OFFSET_SZ_INIT_LO: sz_init_lo[level_index] <= word;
          OFFSET_SZ_INIT_HI: sz_init_hi[level_index] <= word;
          default: ;
        endcase
      end else begin
        case (local_address)
          ADDR_ZMIN: zmin <= word;
          ADDR_SI_MIN_LO: si_min_lo <= word;
          ADDR_SI_MIN_HI: si_min_hi <= word;
          ADDR_SZ_MIN_LO: sz_min_lo <= word;
          ADDR_SZ_MIN_HI: sz_min_hi <= word;
          default: ;
        endcase
      end
    end
  end

  ring_level_t [LEVELS-1:0] level_settings;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign level_settings[level] = {fx[level], fy[level], cx[level], cy[level], ifx[level], ify[level],
                                    iterations[level], si_init_hi[level], si_init_lo[level],
                                    sz_init_hi[level], sz_init_lo[level]};
  end

  assign shadow = {zmin, si_min_hi, si_min_lo, sz_min_hi, sz_min_lo, level_settings};

  // Register read-back
  logic [15:0] status_value;
  logic [15:0] read_value;

  assign status_value = {6'd0, status_copy.frame_error, write_rejected, commit_pending,
                         status_copy.iteration, status_copy.level, status_copy.busy};

  always_comb begin
    read_value = '0;
    if (level_block) begin
      case (offset)
        OFFSET_FX: read_value = fx[level_index];
        OFFSET_FY: read_value = fy[level_index];
        OFFSET_CX: read_value = cx[level_index];
        OFFSET_CY: read_value = cy[level_index];
        OFFSET_IFX: read_value = ifx[level_index];
        OFFSET_IFY: read_value = ify[level_index];
        OFFSET_ITERATIONS: read_value = {12'd0, iterations[level_index]};
        OFFSET_SI_INIT_LO: read_value = si_init_lo[level_index];
        OFFSET_SI_INIT_HI: read_value = si_init_hi[level_index];
        OFFSET_SZ_INIT_LO: read_value = sz_init_lo[level_index];
        OFFSET_SZ_INIT_HI: read_value = sz_init_hi[level_index];
        default: read_value = '0;
      endcase
    end else begin
      case (local_address)
        ADDR_ID: read_value = ENGINE_ID;
        ADDR_STATUS: read_value = status_value;
        ADDR_COMMIT_COUNT: read_value = commit_count;
        ADDR_ZMIN: read_value = zmin;
        ADDR_SI_MIN_LO: read_value = si_min_lo;
        ADDR_SI_MIN_HI: read_value = si_min_hi;
        ADDR_SZ_MIN_LO: read_value = sz_min_lo;
        ADDR_SZ_MIN_HI: read_value = sz_min_hi;
        default: read_value = '0;
      endcase
    end
  end

  // Value after the access
  logic [15:0] response_value;

  always_comb begin
    response_value = read_value;
    if (settings_write) begin
      response_value = (level_block && (offset == OFFSET_ITERATIONS)) ? {12'd0, iterations_value} : word;
    end else if (clear_rejected) begin
      response_value[8] = 1'b0;
    end
  end

  // Exit stage
  logic [15:0] header_forward;
  logic        out_valid;
  logic [15:0] out_word;

  always_comb begin
    header_forward = word;
    if (header_request) begin
      if (header_hops == 6'd0) begin
        header_forward[15:14] = OP_RESPONSE;
      end else begin
        header_forward[13:8] = header_hops - 6'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_valid) begin
      out_word <= header_forward;
    end else if (access) begin
      out_word <= response_value;
    end else begin
      out_word <= word;
    end
  end

  // The valid output is gated by the synchronized reset as well, so it falls
  // as soon as the reset pin falls rather than at the next ring edge.
  assign ring_out_valid = out_valid && rst_n;
  assign ring_out_data = out_word;

endmodule
