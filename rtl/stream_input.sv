// Reference stream input. A pass starts by dropping beats until one with
// tuser, then takes the level's beats into a two-beat buffer and issues one
// pixel a slot with its column and row from our own counters. A beat whose
// tuser or tlast disagrees with the counters raises frame_error for a cycle
// and is still used where the counters put it.
module stream_input
  import rgbd_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  level,
  input  logic        pass_start,
  input  logic [7:0]  rows_taken,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic        ref_tlast,
  input  logic        ref_tuser,
  output pixel_t      out,
  output logic        frame_error
);

  localparam int SLOT = slot_cycles(LANES);

  // Level geometry
  logic [7:0] last_beat_column;
  logic [7:0] last_row;
  logic [8:0] last_column;

  assign last_beat_column = 8'(8'd160 >> level) - 8'd1;
  assign last_row = 8'(8'd240 >> level) - 8'd1;
  assign last_column = 9'(9'd320 >> level) - 9'd1;

  // Accept side
  logic       seeking;
  logic       taking;
  logic [1:0] buffer_count;
  logic       accept;
  logic       first_beat;
  logic       keep_beat;
  logic       row_done;
  logic       pass_done;
  logic [7:0] beat_column;
  logic [7:0] beat_row;

  assign ref_tready = (seeking || taking) && (buffer_count != 2'd2);
  assign accept = ref_tvalid && ref_tready;
  assign first_beat = seeking && ref_tuser;
  assign keep_beat = accept && (taking || first_beat);
  assign row_done = beat_column == last_beat_column;
  assign pass_done = row_done && (beat_row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeking <= 1'b0;
      taking <= 1'b0;
      beat_column <= '0;
      beat_row <= '0;
    end else if (pass_start) begin
      seeking <= 1'b1;
      taking <= 1'b0;
      beat_column <= '0;
      beat_row <= '0;
    end else if (keep_beat) begin
      seeking <= 1'b0;
      taking <= !pass_done;
      if (row_done) begin
        beat_column <= '0;
        beat_row <= beat_row + 8'd1;
      end else begin
        beat_column <= beat_column + 8'd1;
      end
    end
  end

  // Framing check
  logic expect_user;
  logic frame_mismatch;

  assign expect_user = first_beat;
  assign frame_mismatch = (ref_tuser != expect_user) || (ref_tlast != row_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= keep_beat && frame_mismatch;
    end
  end

  // Beat buffer
  // Bits 31:24 of each pixel are padding and are not stored.
  logic [1:0][47:0] buffer_pixels;
  logic             unused_padding;
  logic             write_pointer;
  logic             read_pointer;
  logic             issue;
  logic             pop;
  logic             pixel_half;
  logic [47:0]      head;

  always_ff @(posedge clk) begin
    if (keep_beat) begin
      buffer_pixels[write_pointer] <= {ref_tdata[55:32], ref_tdata[23:0]};
    end
  end

  assign unused_padding = ^{ref_tdata[63:56], ref_tdata[31:24]};
  assign pop = issue && pixel_half;
  assign head = buffer_pixels[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      buffer_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(keep_beat) - 2'(pop);
      if (keep_beat) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Pixel issue, one strobe a slot
  logic [2:0] slot_wait;
  logic [8:0] column;
  logic [7:0] row;
  logic       column_last;
  logic       row_last;

  assign column_last = column == last_column;
  assign row_last = row == last_row;

  // Band rows in the store
  // At L1 and L0 a row's pixels wait until the target stream has delivered
  // every row they may sample (v+B), because a slow target stream would
  // otherwise leave them reading the slot's old row. The warp's latency covers
  // the few cycles between taking a row's last beat and writing its last word.
  logic       band_level;
  logic [8:0] rows_needed;
  logic [8:0] row_limit;
  logic       band_rows_in;

  assign band_level = level <= 2'd1;
  assign rows_needed = 9'(row) + (level[0] ? 9'd26 : 9'd13);
  assign row_limit = 9'(last_row) + 9'd1;
  assign band_rows_in = !band_level || (9'(rows_taken) >= ((rows_needed > row_limit) ? row_limit : rows_needed));
  assign issue = (buffer_count != 2'd0) && (slot_wait == 3'd0) && band_rows_in;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      slot_wait <= '0;
      pixel_half <= 1'b0;
      column <= '0;
      row <= '0;
    end else if (issue) begin
      slot_wait <= 3'(SLOT - 1);
      pixel_half <= !pixel_half;
      if (column_last) begin
        column <= '0;
        row <= row + 8'd1;
      end else begin
        column <= column + 9'd1;
      end
    end else if (slot_wait != 3'd0) begin
      slot_wait <= slot_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out.valid <= 1'b0;
    end else begin
      out.valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out.last <= column_last && row_last;
      out.row_end <= column_last;
      out.u <= column;
      out.v <= row;
      out.iref <= pixel_half ? head[31:24] : head[7:0];
      out.d <= pixel_half ? head[47:32] : head[23:8];
    end
  end

endmodule
