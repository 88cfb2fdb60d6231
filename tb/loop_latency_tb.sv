`timescale 1ns / 1ps

module loop_latency_tb;

  localparam real SMP_PERIOD = 11.904;
  localparam real TX_PERIOD = 33.333;
  localparam real APB_PERIOD = 25.0;
  localparam int LATENCY = 16;
  localparam int INJECTIONS = 12;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_DELAY = 12'h004;
  localparam logic [11:0] A_TSTEP = 12'h008;
  localparam logic [11:0] A_CFREQ = 12'h010;
  localparam logic [11:0] A_GAIN = 12'h018;

  logic        clk_smp = 1'b0;
  logic        clk_tx = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        presetn = 1'b0;
  logic [9:0]  smp_i = 10'd200;
  logic [9:0]  smp_q = 10'd150;
  logic        smp_valid = 1'b1;
  logic [3:0]  tx_sym = 4'd0;
  logic        tx_valid = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  logic [11:0] res_i;
  logic [11:0] res_q;
  logic        res_valid;
  logic [31:0] status;
  logic        clk_sym_out;
  logic        tx_ready;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  pcc dut (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_valid  (res_valid),
    .status     (status),
    .clk_sym_out(clk_sym_out),
    .clk_tx     (clk_tx),
    .rst_tx_n   (rst_tx_n),
    .tx_sym     (tx_sym),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // probes into the rotator output register and the carrier step register
  `include "loop_latency_probes.svh"

  // clocks
  initial begin
    #1.37;
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2);
    end
  end

  initial begin
    #4.211;
    forever begin
      clk_tx = 1'b1;
      #(TX_PERIOD / 2);
      clk_tx = 1'b0;
      #(TX_PERIOD / 2);
    end
  end

  initial begin
    #7.593;
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2);
      pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  int cycle = 0;
  always @(posedge clk_smp) begin
    cycle <= cycle + 1;
  end

  // symbol instants at the rotator output, for the watchdog
  int instants = 0;
  always @(posedge clk_smp) begin
    #1;
    if (`ROT_INSTANT === 1'b1 && `ROT_ACTIVE === 1'b1) begin
      instants++;
    end
  end

  // uplink writes a counting symbol stream all the time
  always @(posedge clk_tx) begin
    #(0.2 * TX_PERIOD);
    tx_valid = rst_tx_n;
    if (tx_valid && tx_ready) begin
      tx_sym = tx_sym + 4'd1;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(0.2 * APB_PERIOD);
    paddr = address;
    pwdata = data;
    pwrite = 1'b1;
    psel = 1'b1;
    @(posedge pclk);
    #(0.2 * APB_PERIOD);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    if (pslverr) begin
      stop($sformatf("APB write to %h ended with pslverr", address));
    end
    #(0.2 * APB_PERIOD);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic stop(input string message);
    $display("LOOP FAIL: %s", message);
    $finish;
    wait (1'b0);
  endtask

  function automatic bit instant_next();
    return `ROT_NEXT_INSTANT === 1'b1 && `ROT_NEXT_ACTIVE === 1'b1;
  endfunction

  int    slots [4];
  int    measured;
  int    start;
  int    quiet;
  int    latency;
  logic [31:0] previous_step;

  initial begin
    #200.5;
    rst_n = 1'b1;
    rst_tx_n = 1'b1;
    presetn = 1'b1;

    // loop setup
    // The map stays at zero, so the rebuilt echo and the rotator output are
    // zero and the carrier detector sees only what is injected. TSTEP is
    // above a quarter symbol so that the instant walks through every slot.
    repeat (120) @(posedge clk_tx);
    apb_write(A_DELAY, 32'd64);
    apb_write(A_TSTEP, 32'h4321_1234);
    apb_write(A_CFREQ, 32'h0100_0000);
    apb_write(A_GAIN, 32'h0000_2400);
    apb_write(A_CTRL, 32'h0000_000B);
    $display("configured at %0t, status %h", $time, status);

    wait (`ROT_ACTIVE === 1'b1);
    $display("echo running at cycle %0d", cycle);
    repeat (64) @(posedge clk_smp);

    measured = 0;
    while (measured < INJECTIONS) begin
      // wait for a quiet step register and an instant about to load in the
      // slot that is due
      quiet = 0;
      previous_step = `CARRIER_STEP;
      while (quiet < 2 * LATENCY + 8 || !instant_next() || (cycle + 1) % 4 != measured % 4) begin
        @(posedge clk_smp);
        #1;
        quiet = `CARRIER_STEP === previous_step ? quiet + 1 : 0;
        previous_step = `CARRIER_STEP;
      end

      // The next value of the rotator output register is forced for one
      // cycle, so the register holds a changed sample for exactly one edge.
      `FORCE_ROT_NEXT
      @(posedge clk_smp);
      start = cycle;
      #1;
      `RELEASE_ROT_NEXT
      if (`ROT_INSTANT !== 1'b1) begin
        stop($sformatf("the rotator output register holds no symbol instant at cycle %0d", start));
      end
      if (`ROT_OUTPUT !== `ROT_INJECTED) begin
        stop($sformatf("the rotator output register holds %0d at cycle %0d, not the injected %0d",
                       `ROT_OUTPUT, start, `ROT_INJECTED));
      end

      latency = -1;
      for (int step = 1; step <= 4 * LATENCY; step++) begin
        @(posedge clk_smp);
        #1;
        if (`CARRIER_STEP !== previous_step) begin
          latency = step;
          break;
        end
      end
      if (latency < 0) begin
        stop($sformatf("the carrier step did not change within %0d cycles of the instant at cycle %0d",
                       4 * LATENCY, start));
      end
      $display("injection %0d: instant at cycle %0d (cycle mod 4 = %0d), carrier step changed %0d cycles later",
               measured, start, start % 4, latency);
      if (latency != LATENCY) begin
        stop($sformatf("carrier loop latency %0d clk_smp cycles at cycle %0d, the specification's is %0d",
                       latency, start, LATENCY));
      end
      slots[start % 4]++;
      measured++;
    end

    for (int slot = 0; slot < 4; slot++) begin
      if (slots[slot] == 0) begin
        stop($sformatf("no injection fell at cycle mod 4 = %0d", slot));
      end
    end
    $display("FIGURE carrier_loop_latency_cycles %0d", latency);
    $display("FIGURE carrier_loop_injections %0d", measured);
    $display("LOOP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    stop($sformatf("watchdog at %0t, %0d injections measured, %0d symbol instants at the rotator output, status %h",
                   $time, measured, instants, status));
  end

endmodule

// History buffer macro for simulation: port 0 writes on the rising edge,
// port 1 registers its address on the rising edge and drives the word from
// the falling edge, as the macro's own model does.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];
  logic        read_select;
  logic [8:0]  read_address;

  initial begin
    for (int word = 0; word < 512; word++) begin
      memory[word] = '0;
    end
    dout0 = '0;
    dout1 = '0;
  end

  always @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          memory[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
        end
      end
    end
  end

  always @(posedge clk1) begin
    read_select <= !csb1;
    read_address <= addr1;
  end

  always @(negedge clk1) begin
    if (read_select) begin
      dout1 <= memory[read_address];
    end
  end

endmodule
