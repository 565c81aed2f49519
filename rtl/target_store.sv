// Target store: four banks of two macros, with the read select of each bank
// registered in the pin channel between its macros. A read and a write that
// ask for one bank in the same cycle give the read the bank, and wr_ack tells
// the writer in that cycle whether its word was taken. Word address bit 8
// picks the macro of the bank. Read data are valid exactly two cycles after
// the cycle of rd_en, and then held until the bank's next read returns.
module target_store (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       rd_en,
  input  logic [3:0][8:0]  rd_addr,
  output logic [3:0][127:0] rd_data,
  input  logic [3:0]       wr_req,
  input  logic [3:0][8:0]  wr_addr,
  input  logic [3:0][127:0] wr_data,
  output logic [3:0]       wr_ack
);

  assign wr_ack = wr_req & ~rd_en;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // Macro pair
    logic [1:0][127:0] macro_data;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic read_here;
      logic write_here;

      assign read_here = rd_en[bank] && (rd_addr[bank][8] == 1'(half));
      assign write_here = wr_ack[bank] && (wr_addr[bank][8] == 1'(half));

      target_sram u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (read_here || write_here),
        .we      (write_here),
        .addr    (rd_en[bank] ? rd_addr[bank][7:0] : wr_addr[bank][7:0]),
        .wd      (wr_data[bank]),
        .rd      (macro_data[half])
      );
    end

    // Read select
    logic read_pending;
    logic read_half;

    always_ff @(posedge clk) begin
      read_pending <= rd_en[bank];
      read_half <= rd_addr[bank][8];
    end

    // Read data register, clocked only after a read
    logic         data_clk;
    logic [127:0] read_word;

    clock_gate u_data_gate (
      .clk     (clk),
      .en      (read_pending),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      read_word <= macro_data[read_half];
    end

    assign rd_data[bank] = read_word;

  end

endmodule
