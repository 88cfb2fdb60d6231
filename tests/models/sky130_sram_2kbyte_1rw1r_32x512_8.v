module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  // port 0, read and write
  // A write with an unknown select, enable or address makes the words it may
  // have touched unknown, so no X is lost.
  always @(posedge clk0) begin
    if (csb0 === 1'b0 && web0 === 1'b0 && ^addr0 !== 1'bx) begin
      for (integer lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0[lane]) begin
          memory[addr0][8*lane +: 8] <= din0[8*lane +: 8];
        end
      end
    end else if (csb0 !== 1'b1 && web0 !== 1'b1) begin
      if (^addr0 === 1'bx) begin
        for (integer word = 0; word < 512; word = word + 1) begin
          memory[word] <= 32'bx;
        end
      end else begin
        memory[addr0] <= 32'bx;
      end
    end
    if (csb0 === 1'b0 && web0 === 1'b1) begin
      dout0 <= memory[addr0];
    end else if (csb0 !== 1'b1) begin
      dout0 <= 32'bx;
    end
  end

  // port 1, read only
  // An unselected cycle keeps the last word.
  always @(posedge clk1) begin
    if (csb1 === 1'b0) begin
      dout1 <= memory[addr1];
    end else if (csb1 !== 1'b1) begin
      dout1 <= 32'bx;
    end
  end

endmodule
