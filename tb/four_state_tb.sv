`timescale 1ns / 1ps

module four_state_tb;

  localparam real RESET_NS = 200.0;
  localparam real RUN_NS = 12000.0;

  logic        clk_smp = 1'b0;
  logic        clk_tx = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_tx_n = 1'b1;
  logic        presetn = 1'b1;
  logic [9:0]  smp_i = 10'd0;
  logic [9:0]  smp_q = 10'd0;
  logic        smp_valid = 1'b0;
  logic [3:0]  tx_sym = 4'd0;
  logic        tx_valid = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  wire  [11:0] res_i;
  wire  [11:0] res_q;
  wire         res_valid;
  wire  [31:0] status;
  wire         clk_sym_out;
  wire         tx_ready;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [7:0]  scan_out;

  // three unrelated clocks
  initial #3.0 forever #5.952 clk_smp = ~clk_smp;
  initial #7.0 forever #16.6665 clk_tx = ~clk_tx;
  initial #5.0 forever #12.5 pclk = ~pclk;

  pcc dut (
    .clk_smp     (clk_smp),
    .rst_n       (rst_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_valid   (res_valid),
    .status      (status),
    .clk_sym_out (clk_sym_out),
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .tx_sym      (tx_sym),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // control outputs by the reset that clears them
  wire [5:0] core_outputs = {res_valid, clk_sym_out, status[31:28]};
  wire       tx_outputs = tx_ready;
  wire [1:0] apb_outputs = {pready, pslverr};

  bit check_core;
  bit check_tx;
  bit check_apb;
  int unknown_events;
  real first_unknown = -1.0;
  logic [127:0] scenario;

  task automatic report(input string name, input string value);
    unknown_events++;
    if (first_unknown < 0.0) begin
      first_unknown = $realtime;
    end
    if (unknown_events <= 10) begin
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  // output checks
  always @(core_outputs or check_core) begin
    #0;
    if (check_core && $isunknown(core_outputs)) begin
      report("res_valid, clk_sym_out, status[31:28]", $sformatf("%b", core_outputs));
    end
  end

  always @(tx_outputs or check_tx) begin
    #0;
    if (check_tx && $isunknown(tx_outputs)) begin
      report("tx_ready", $sformatf("%b", tx_outputs));
    end
  end

  always @(apb_outputs or check_apb) begin
    #0;
    if (check_apb && $isunknown(apb_outputs)) begin
      report("pready, pslverr", $sformatf("%b", apb_outputs));
    end
  end

  always @(scan_out) begin
    #0;
    if ($isunknown(scan_out)) begin
      report("scan_out", $sformatf("%b", scan_out));
    end
  end

  // traffic counts
  int residuals;
  int symbols;
  int transfers;
  int refused;
  int abandoned;
  bit running;

  always @(posedge clk_smp) begin
    residuals += (res_valid === 1'b1);
    running |= (status[30] === 1'b1);
  end

  always @(posedge clk_tx) begin
    symbols += (tx_valid === 1'b1 && tx_ready === 1'b1);
  end

  // sample and uplink traffic
  always @(negedge clk_smp) begin
    smp_i <= 10'($urandom);
    smp_q <= 10'($urandom);
    smp_valid <= ($urandom % 8) != 0;
  end

  always @(negedge clk_tx) begin
    tx_sym <= 4'($urandom);
    tx_valid <= ($urandom % 4) != 0;
  end

  // apb transfer
  // A transfer that never completes, or completes on an unknown pready, is
  // abandoned after 64 edges so the run still ends. The output check has
  // already counted the unknown by then.
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    for (int wait_edges = 0; wait_edges < 64; wait_edges++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        transfers++;
        refused += (pslverr === 1'b1);
        break;
      end
      if (wait_edges == 63) begin
        abandoned++;
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic configure();
    for (int v = 0; v < 16; v++) begin
      apb(1'b1, 12'h040 + 12'(4 * v), {16'd0, 8'(v * 17), 8'(v * 29)});
    end
    apb(1'b1, 12'h004, 32'd200);
    apb(1'b1, 12'h018, 32'h0_3333);
    apb(1'b1, 12'h01C, 32'h0100_0100);
    apb(1'b1, 12'h000, 32'hd);
  endtask

  task automatic poll(input int count);
    for (int n = 0; n < count; n++) begin
      apb(1'b0, 12'h100, 32'd0);
      apb(1'b0, 12'h104, 32'd0);
      apb(1'b0, 12'h124, 32'd0);
      apb(1'b1, 12'h3FC, 32'd0);
      apb(1'b1, 12'h020, 32'd1);
    end
  endtask

  // transfers served by the apb shadows alone
  task automatic shadows(input int count);
    for (int n = 0; n < count; n++) begin
      apb(1'b1, 12'h004, $urandom);
      apb(1'b0, 12'h004, 32'd0);
      apb(1'b1, 12'h040 + 12'(4 * (n % 16)), $urandom);
      apb(1'b0, 12'h080, 32'd0);
      apb(1'b1, 12'h3FC, 32'd0);
      apb(1'b1, 12'h104, 32'd0);
    end
  endtask

  task automatic pulse(input bit core, input bit tx, input bit apb_side);
    if (core) rst_n = 1'b0;
    if (tx) rst_tx_n = 1'b0;
    if (apb_side) presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    rst_tx_n = 1'b1;
    presetn = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("no scenario given");
      $finish;
    end
    unknown_events = 0;
    residuals = 0;
    symbols = 0;
    transfers = 0;
    refused = 0;
    abandoned = 0;
    running = 1'b0;
    #20;

    // Every flop starts unknown, and the scenario's resets are asserted once
    // for the minimum length. Only the outputs of the domains that were reset
    // are checked, because the others have had no reset.
    case (scenario)
      "together": pulse(1'b1, 1'b1, 1'b1);
      "rst_n": pulse(1'b1, 1'b0, 1'b0);
      "rst_tx_n": pulse(1'b0, 1'b1, 1'b0);
      "presetn": pulse(1'b0, 1'b0, 1'b1);
      default: begin
        $display("unknown scenario %0s", scenario);
        $finish;
      end
    endcase
    check_core = scenario == "together" || scenario == "rst_n";
    check_tx = scenario == "together" || scenario == "rst_tx_n";
    check_apb = scenario == "together" || scenario == "presetn";
    $display("scenario %0s: reset released at %0.3f ns", scenario, $realtime);

    // traffic, then each reset alone and all together in mid-traffic
    if (scenario == "together") begin
      configure();
      poll(8);
      #2000;
      pulse(1'b0, 1'b1, 1'b0);
      poll(4);
      #1000;
      pulse(1'b0, 1'b0, 1'b1);
      configure();
      poll(4);
      #1000;
      pulse(1'b1, 1'b0, 1'b0);
      poll(2);
      configure();
      poll(4);
      fork
        begin
          #1000;
          pulse(1'b1, 1'b1, 1'b1);
        end
        poll(6);
      join
      configure();
      poll(4);
    end else if (scenario == "presetn") begin
      shadows(40);
    end else begin
      #(RUN_NS);
    end
    #1000;

    $display("FIGURE four_state_%0s_unknown_events %0d", scenario, unknown_events);
    $display("FIGURE four_state_%0s_end_ns %0.0f", scenario, $realtime);
    $display("FIGURE four_state_%0s_residuals %0d", scenario, residuals);
    $display("FIGURE four_state_%0s_symbols %0d", scenario, symbols);
    $display("FIGURE four_state_%0s_apb_transfers %0d", scenario, transfers);
    $display("FIGURE four_state_%0s_apb_errors %0d", scenario, refused);
    $display("FIGURE four_state_%0s_apb_abandoned %0d", scenario, abandoned);
    $display("FIGURE four_state_%0s_running %0d", scenario, running);
    if (unknown_events == 0) begin
      $display("scenario %0s done: PASS", scenario);
    end else begin
      $display("scenario %0s done: FAIL, first unknown at %0.3f ns", scenario, first_unknown);
    end
    $finish;
  end

endmodule
