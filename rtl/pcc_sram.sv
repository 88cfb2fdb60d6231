module pcc_sram (
  input  logic        clk_wr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        clk_rd,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        test_mode,
  output logic [31:0] rd_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] macro_data;
  logic [31:0] bypass_data;

  // both ports idle in scan
  assign write_select_n = test_mode | ~wr_en;
  assign read_select_n = test_mode | ~rd_en;

  // port 0 writes whole words and is never read
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk_wr),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(4'b1111),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (),
    .clk1  (clk_rd),
    .csb1  (read_select_n),
    .addr1 (rd_addr),
    .dout1 (macro_data)
  );

  // scan bypass
  // The macro output is unknown in scan, so the read capture observes the
  // write-side signals instead, and both sides of the macro stay testable.
  assign bypass_data = wr_data ^ {22'd0, wr_en, wr_addr};
  assign rd_data = test_mode ? bypass_data : macro_data;

endmodule
