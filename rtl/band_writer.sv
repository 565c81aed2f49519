// Target band writer. A load starts by dropping beats until one with tuser,
// then takes the level's beats row by row into a two-beat buffer. Each beat
// is four 24-bit pixels (96 bits) for one bank. The beats of a column-group
// parity are packed into whole 128-bit words, because the macros have no write
// mask, and each word waits in a write register until the store grants it.
// At L1 and L0 a row that would overwrite a row of the band is taken only once
// the sample unit has finished with the old row.
module band_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        level,
  input  logic              load_start,
  input  logic [127:0]      tgt_tdata,
  input  logic              tgt_tvalid,
  output logic              tgt_tready,
  input  logic              tgt_tlast,
  input  logic              tgt_tuser,
  input  logic              row_read,
  output logic              band_ready,
  output logic              load_done,
  output logic [7:0]        rows_taken,
  output logic              frame_error,
  output logic [3:0]        wr_req,
  output logic [3:0][8:0]   wr_addr,
  output logic [3:0][127:0] wr_data,
  input  logic [3:0]        wr_ack
);

  // Level geometry
  logic       band_level;
  logic [6:0] last_group;
  logic [7:0] last_row;
  logic [7:0] band_free_rows;
  logic [7:0] band_lag;

  assign band_level = !level[1];
  assign last_group = 7'(7'd80 >> level) - 7'd1;
  assign last_row = 8'(8'd240 >> level) - 8'd1;
  assign band_free_rows = level[0] ? 8'd52 : 8'd26;
  assign band_lag = level[0] ? 8'd26 : 8'd13;

  // Reference rows read since the load started. The sequencer pulses
  // load_start for a band level only after the last target read of the
  // previous pass, so no row_read of that pass is counted here. A whole level
  // is loaded before its first pass starts, so no pixel samples a row that is
  // not yet written, and row_read is not used then.
  logic [7:0] rows_read;

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      rows_read <= '0;
    end else if (row_read && (rows_read != 8'hff)) begin
      rows_read <= rows_read + 8'd1;
    end
  end

  // Accept side
  logic       seeking;
  logic       taking;
  logic [1:0] buffer_count;
  logic [6:0] beat_group;
  logic [7:0] beat_row;
  logic       row_free;
  logic       accept;
  logic       first_beat;
  logic       keep_beat;
  logic       row_done;
  logic       load_taken;

  // Row r >= 2B+2 overwrites row r-2B-2, which reference rows up to r-B-2 can sample
  assign row_free = !band_level || (beat_row < band_free_rows) || (beat_row <= rows_read + band_lag);
  assign tgt_tready = rst_n && (seeking || (taking && row_free && (buffer_count != 2'd2)));
  assign accept = tgt_tvalid && tgt_tready;
  assign first_beat = seeking && tgt_tuser;
  assign keep_beat = accept && (taking || first_beat);
  assign row_done = beat_group == last_group;
  assign load_taken = row_done && (beat_row == last_row);
  assign rows_taken = beat_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeking <= 1'b0;
      taking <= 1'b0;
      beat_group <= '0;
      beat_row <= '0;
    end else if (load_start) begin
      seeking <= 1'b1;
      taking <= 1'b0;
      beat_group <= '0;
      beat_row <= '0;
    end else if (keep_beat) begin
      seeking <= 1'b0;
      taking <= !load_taken;
      if (row_done) begin
        beat_group <= '0;
        beat_row <= beat_row + 8'd1;
      end else begin
        beat_group <= beat_group + 7'd1;
      end
    end
  end

  // Framing check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= keep_beat && ((tgt_tuser != first_beat) || (tgt_tlast != row_done));
    end
  end

  // Beat buffer of two entries, the head always in the first
  typedef struct packed {
    logic [1:0]  bank;
    logic        bank_end;
    logic [95:0] pixels;
  } beat_t;

  beat_t incoming;
  beat_t head;
  beat_t second;
  logic  pop;

  assign incoming.bank = {beat_row[0], beat_group[0]};
  assign incoming.bank_end = beat_group >= last_group - 7'd1;
  assign incoming.pixels = {tgt_tdata[119:96], tgt_tdata[87:64], tgt_tdata[55:32], tgt_tdata[23:0]};

  always_ff @(posedge clk) begin
    if (keep_beat && ((buffer_count == 2'd0) || pop)) begin
      head <= incoming;
    end else if (pop) begin
      head <= second;
    end
    if (keep_beat && (buffer_count == 2'd1) && !pop) begin
      second <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(keep_beat) - 2'(pop);
    end
  end

  // Word assembly. A beat adds three 32-bit parts to the word in progress of
  // its column-group parity, and a beat that completes the word moves the word
  // to the write register, which holds it until the store grants the write.
  // A row ends with no part left at L1 and L0. At L3 and L2 its last parts are
  // flushed, with zeros above them, before the next row's first beat is taken,
  // so the two banks of a column-group parity never hold parts at once. Every
  // row has an even number of beats, so the parities alternate from beat to
  // beat, and the word in progress swaps between the next and the other slot
  // at each beat. A flush is always for the other slot.
  logic [1:0]      parts_next;
  logic [1:0]      parts_other;
  logic [95:0]     partial_next;
  logic [95:0]     partial_other;
  logic [3:0]      flush;
  logic            flushing;
  logic [1:0]      flush_bank;
  logic            head_valid;
  logic [127:0]    merged_word;
  logic [95:0]     left_over;
  logic [127:0]    write_word;
  logic [1:0]      write_bank;
  logic            write_valid;
  logic            write_free;
  logic            take;
  logic            flush_move;
  logic [3:0][8:0] band_words;

  assign flushing = |flush;
  assign flush_bank = {flush[3] || flush[2], flush[3] || flush[1]};
  assign head_valid = (buffer_count != 2'd0) && !flushing;
  assign write_free = !write_valid || wr_ack[write_bank];
  assign take = head_valid && ((parts_next == 2'd0) || write_free);
  assign flush_move = flushing && write_free;
  assign pop = take;

  always_comb begin
    case (parts_next)
      2'd1: merged_word = {head.pixels, partial_next[31:0]};
      2'd2: merged_word = {head.pixels[63:0], partial_next[63:0]};
      default: merged_word = {head.pixels[31:0], partial_next};
    endcase
    case (parts_next)
      2'd0: left_over = head.pixels;
      2'd1: left_over = '0;
      2'd2: left_over = {64'b0, head.pixels[95:64]};
      default: left_over = {32'b0, head.pixels[95:32]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      parts_next <= '0;
      parts_other <= '0;
    end else if (take) begin
      parts_next <= parts_other;
      parts_other <= (parts_next == 2'd0) ? 2'd3 : parts_next - 2'd1;
    end else if (flush_move) begin
      parts_other <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      partial_next <= partial_other;
      partial_other <= left_over;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      write_valid <= 1'b0;
    end else if (flush_move || (take && (parts_next != 2'd0))) begin
      write_valid <= 1'b1;
    end else if (write_free) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_move) begin
      write_word <= {32'b0, partial_other};
      write_bank <= flush_bank;
    end else if (take && (parts_next != 2'd0)) begin
      write_word <= merged_word;
      write_bank <= head.bank;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_done;

    assign wr_req[bank] = write_valid && (write_bank == 2'(bank));
    assign wr_data[bank] = write_word;
    assign write_done = wr_req[bank] && wr_ack[bank];

    always_ff @(posedge clk) begin
      if (!rst_n || load_start) begin
        flush[bank] <= 1'b0;
      end else if (flush[bank]) begin
        flush[bank] <= !flush_move;
      end else if (take && (head.bank == 2'(bank))) begin
        flush[bank] <= head.bank_end && (parts_next != 2'd1);
      end
    end

    // Word address, wrapping at the end of the ring at L1 and L0
    always_ff @(posedge clk) begin
      if (!rst_n || load_start) begin
        wr_addr[bank] <= '0;
      end else if (write_done) begin
        if (band_level && (wr_addr[bank] == 9'd389)) begin
          wr_addr[bank] <= '0;
        end else begin
          wr_addr[bank] <= wr_addr[bank] + 9'd1;
        end
      end
    end

    // Words of rows 0 to B in this bank
    always_comb begin
      case (level)
        2'd0: band_words[bank] = (bank / 2 == 0) ? 9'd210 : 9'd180;
        2'd1: band_words[bank] = 9'd195;
        2'd2: band_words[bank] = 9'd240;
        default: band_words[bank] = 9'd60;
      endcase
    end
  end

  // Status
  logic [3:0] band_filled;
  logic       loading;
  logic       drained;

  assign drained = !seeking && !taking && (buffer_count == 2'd0) && (flush == '0) && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      band_filled <= '0;
      band_ready <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (wr_addr[bank] == band_words[bank]) begin
          band_filled[bank] <= 1'b1;
        end
      end
      band_ready <= &band_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_done <= 1'b0;
    end else if (load_start) begin
      loading <= 1'b1;
      load_done <= 1'b0;
    end else if (loading && drained) begin
      loading <= 1'b0;
      load_done <= 1'b1;
    end
  end

endmodule
