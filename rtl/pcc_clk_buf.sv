module pcc_clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  sky130_fd_sc_hd__clkbuf_4 u_cell (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
