`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  logic        tester_clock = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire  [11:0] res_i;
  wire  [11:0] res_q;
  wire         res_valid;
  wire  [31:0] status;
  wire         clk_sym_out;
  wire         tx_ready;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  // one tester timing on every clock pin
  always #(HALF_PERIOD) tester_clock = ~tester_clock;

  pcc dut (
    .clk_smp     (tester_clock),
    .rst_n       (1'b1),
    .smp_i       (10'd0),
    .smp_q       (10'd0),
    .smp_valid   (1'b0),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_valid   (res_valid),
    .status      (status),
    .clk_sym_out (clk_sym_out),
    .clk_tx      (tester_clock),
    .rst_tx_n    (1'b1),
    .tx_sym      (4'd0),
    .tx_valid    (1'b0),
    .tx_ready    (tx_ready),
    .pclk        (tester_clock),
    .presetn     (1'b1),
    .paddr       (12'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int errors;
  int chain_errors [CHAINS];
  logic [CHAINS-1:0] history [];

  initial begin
    int zeros;
    int ones;
    int random;
    int total;
    int seed;
    logic [CHAINS-1:0] applied;
    logic expected;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("chain %0d: no length given", k);
        $finish;
      end
      length[k] = value;
      invert[k] = $test$plusargs($sformatf("invert%0d=1", k));
      if (length[k] > longest) begin
        longest = length[k];
      end
      chain_errors[k] = 0;
    end

    // all 0, all 1, a random sequence longer than the longest chain, then 0
    // until the whole random sequence has come out
    zeros = longest + 8;
    ones = longest + 8;
    random = longest + 200;
    total = zeros + ones + random + longest + 8;
    seed = 32'h5ca7_0001;
    history = new[total];
    errors = 0;

    // Each bit is applied at a falling edge and taken by the next rising
    // edge. A chain of N flops shows it at scan_out from the falling edge N
    // cycles later.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge tester_clock);
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        source = cycle - length[k];
        if (source >= 0) begin
          applied = history[source];
          expected = applied[k] ^ (invert[k] != 0);
          if (scan_out[k] !== expected) begin
            errors++;
            chain_errors[k]++;
            if (chain_errors[k] <= 3) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
          end
        end
      end
      if (cycle < zeros) begin
        scan_in = 8'h00;
      end else if (cycle < zeros + ones) begin
        scan_in = 8'hff;
      end else if (cycle < zeros + ones + random) begin
        scan_in = $random(seed);
      end else begin
        scan_in = 8'h00;
      end
      history[cycle] = scan_in;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d bits checked, %0d errors", k, total - length[k], chain_errors[k]);
    end
    $display("scan shift done, %0d errors", errors);
    $finish;
  end

endmodule
