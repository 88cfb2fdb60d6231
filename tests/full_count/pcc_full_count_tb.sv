`timescale 1ns/1ps

module pcc_full_count_tb;

  localparam int DELAY = 16000;
  localparam int FULL_COUNT = 32768;
  localparam int LAST_WP = FULL_COUNT - 8;
  localparam int MARGIN = 40;
  localparam int OVER_LIMIT = FULL_COUNT - MARGIN;
  localparam int MAX_LAG = 32;
  localparam int FILL = 10;
  localparam int SYM_PS = 47616;
  localparam int TX_PS = 33333;
  localparam int SHOWN_FAILURES = 8;
  localparam real LIMIT_NS = 2000000.0;

  // clocks and resets
  logic clk_half = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_half_n;
  logic rst_tx_core_n;
  logic tx_rst_half_n;
  logic half_second;
  logic test_mode = 1'b0;

  // write side
  logic [3:0]  tx_sym = 4'd0;
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [7:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [12:0] wp_gray;
  logic        wr_full;

  // read side
  logic         cfg_enable = 1'b0;
  logic [15:0]  cfg_delay = 16'd0;
  logic         dbg_req = 1'b0;
  logic [11:0]  dbg_addr = 12'd0;
  logic [255:0] rd_data;
  logic [2:0]   win_pop;
  logic         win_underflow;
  logic         win_run;
  logic [7:0]   rd_en;
  logic [8:0]   rd_addr;
  logic         dbg_done;
  logic [31:0]  dbg_data;
  logic [15:0]  st_written;
  logic [15:0]  st_rp;
  logic         st_underflow;
  logic         st_overflow;
  logic         st_tx_reset;
  logic         st_full;
  logic         st_tx_in_reset;
  logic         buf_err;
  logic [11:0]  fifo_sym;
  logic [1:0]   fifo_count;
  logic         fifo_active;

  // reset synchronizers as in pcc_clk_rst
  pcc_reset_sync u_half_reset_sync (
    .clk      (clk_half),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_half_n)
  );

  pcc_reset_sync u_tx_reset_sync (
    .clk      (clk_tx),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tx_core_n)
  );

  pcc_reset_sync u_tx_half_reset_sync (
    .clk      (clk_half),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(tx_rst_half_n)
  );

  // half_second is 1 in a second clk_half cycle, so the edges at which it is
  // high are the clk_sym edges.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_second <= 1'b1;
    end else begin
      half_second <= ~half_second;
    end
  end

  // history buffer
  // Both sides are joined by name, so a wr_full port is joined too in a
  // design whose full flag crosses on its own.
  pcc_hbuf_wr u_hbuf_wr (.*);

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    pcc_sram u_sram (
      .clk_wr    (clk_tx),
      .wr_en     (wr_en[bank]),
      .wr_addr   (wr_addr),
      .wr_data   (wr_data),
      .clk_rd    (clk_half),
      .rd_en     (rd_en[bank]),
      .rd_addr   (rd_addr),
      .test_mode (test_mode),
      .rd_data   (rd_data[32*bank +: 32])
    );
  end

  pcc_hbuf_rd u_hbuf_rd (.*);

  // verdict
  int    failures = 0;
  int    checks = 0;
  string step = "reset";

  function automatic void fail(input string why);
    failures++;
    if (failures <= SHOWN_FAILURES) begin
      $display("BENCH FAIL %s [step %s, %0.3f ns]", why, step, $realtime);
    end
  endfunction

  function automatic void check(input bit ok, input string why);
    checks++;
    if (!ok) begin
      fail(why);
    end
  endfunction

  function automatic logic [3:0] symbol_at(input int count);
    return 4'(count ^ (count >> 4) ^ (count >> 8) ^ (count >> 12));
  endfunction

  // clocks
  // The start times differ by a number of picoseconds that is not a multiple
  // of 3, the greatest common divisor of the two periods, so no clk_tx edge
  // ever meets a clk_half edge.
  int tx_offset_ps = 0;

  initial begin
    #5.0;
    forever begin
      clk_half = 1'b1;
      #11.904;
      clk_half = 1'b0;
      #11.904;
    end
  end

  initial begin
    void'($value$plusargs("tx_offset_ps=%d", tx_offset_ps));
    #2.001;
    #(tx_offset_ps * 1ps);
    forever begin
      clk_tx = 1'b1;
      #16.667;
      clk_tx = 1'b0;
      #16.666;
    end
  end

  // uplink, one symbol a clk_tx cycle
  int accepted = 0;

  always_ff @(posedge clk_tx) begin
    if (tx_valid && tx_ready) begin
      accepted <= accepted + 1;
      tx_sym <= symbol_at(accepted + 1);
    end
  end

  // symbol window
  // This follows pcc_symwin without slips: a fill of ten symbols, then an
  // advance of 1 or 2 symbols a clk_sym cycle that matches the uplink rate.
  // The first symbol of the fill is the one before RP0.
  bit      window_enabled;
  bit      lacking;
  int      advance;
  int      shift;
  int      fill = 0;
  int      position = 0;
  int      phase_ps = 0;
  int      taken = 0;
  int      taken_full = 0;
  int      run_stops = 0;
  realtime run_time = 0.0;

  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      win_pop <= 3'd0;
      win_run <= 1'b0;
      win_underflow <= 1'b0;
      fill = 0;
    end else if (half_second) begin
      window_enabled = cfg_enable && fifo_active;
      advance = 0;
      if (window_enabled && win_run) begin
        phase_ps += SYM_PS;
        advance = phase_ps / TX_PS;
        phase_ps -= advance * TX_PS;
        check(st_rp == 16'(position - 9), $sformatf("RP %0d while the window starts at %0d", st_rp, position - 9));
      end
      lacking = advance > int'(fifo_count);

      shift = 0;
      if (window_enabled && win_run && !buf_err && !lacking) begin
        shift = advance;
      end else if (window_enabled && !win_run && !buf_err && fill != FILL) begin
        if (fill == 0) begin
          position = int'(st_rp) - 1;
        end
        shift = (FILL - fill < int'(fifo_count)) ? FILL - fill : int'(fifo_count);
      end

      for (int j = 0; j < shift; j++) begin
        check(fifo_sym[4*j +: 4] == symbol_at(position + j),
              $sformatf("symbol %0d reads %h, written as %h", position + j, fifo_sym[4*j +: 4], symbol_at(position + j)));
      end
      position += shift;
      taken += shift;
      if (st_full) begin
        taken_full += shift;
      end

      win_pop <= 3'(shift);
      win_underflow <= window_enabled && win_run && !buf_err && lacking;
      if (!window_enabled) begin
        fill = 0;
        win_run <= 1'b0;
      end else if (win_run) begin
        if (buf_err || lacking) begin
          run_stops++;
          win_run <= 1'b0;
        end
      end else if (!buf_err && fill != FILL) begin
        fill += shift;
        if (fill == FILL) begin
          run_time = $realtime;
          win_run <= 1'b1;
        end
      end
    end
  end

  // written count, FULL and the error flags, after every clk_half edge
  logic [15:0] last_written = 16'd0;
  logic        last_full = 1'b0;
  bit          flagged = 1'b0;
  bit          finished = 1'b0;
  bit          running_at_full = 1'b0;
  int          distance;
  int          distance_min = FULL_COUNT;
  int          distance_max = 0;
  int          enabled_at = 0;
  realtime     full_time = 0.0;

  always @(negedge clk_half) begin
    if (tx_rst_half_n && !finished) begin
      check(st_full == (st_written == 16'(FULL_COUNT)),
            $sformatf("FULL %0d with a written count of %0d", st_full, st_written));
      if (last_full) begin
        check(st_full && st_written == 16'(FULL_COUNT),
              $sformatf("after FULL the written count reads %0d, FULL %0d", st_written, st_full));
      end else if (st_written != last_written) begin
        if (st_written == 16'(FULL_COUNT)) begin
          check(last_written == 16'(LAST_WP), $sformatf("written count went from %0d to 32768", last_written));
          full_time = $realtime;
          running_at_full = win_run;
        end else begin
          check(st_written == last_written + 16'd8,
                $sformatf("written count went from %0d to %0d", last_written, st_written));
        end
      end
      if (!st_full && st_written >= last_written) begin
        check(int'(st_written) <= accepted && accepted - int'(st_written) < MAX_LAG,
              $sformatf("written count %0d with %0d symbols accepted", st_written, accepted));
      end

      if (!flagged && (st_underflow || st_overflow || st_tx_reset || buf_err)) begin
        flagged = 1'b1;
        fail($sformatf("buffer error: UNDERFLOW %0d, OVERFLOW %0d, TX_RESET %0d, buf_err %0d, written count %0d, RP %0d",
                       st_underflow, st_overflow, st_tx_reset, buf_err, st_written, st_rp));
      end

      if (win_run) begin
        distance = (accepted / 8) * 8 - int'(st_rp);
        distance_min = (distance < distance_min) ? distance : distance_min;
        distance_max = (distance > distance_max) ? distance : distance_max;
      end

      last_written = st_written;
      last_full = st_full;
    end
  end

  // watchdog
  initial begin
    #(LIMIT_NS);
    $display("BENCH FAIL watchdog at %0.0f ns [step %s]", LIMIT_NS, step);
    $finish;
  end

  // sequence
  int enable_at = 20000;
  int after_full = 4000;

  initial begin
    void'($value$plusargs("enable_at=%d", enable_at));
    void'($value$plusargs("after_full=%d", after_full));

    // both resets for 200 ns, then rst_tx_n and the uplink
    step = "reset";
    #200.5;
    rst_n = 1'b1;
    #(tx_offset_ps * 1ps);
    #50.0;
    rst_tx_n = 1'b1;
    tx_valid = 1'b1;

    // enable within the first lap
    step = "writing";
    wait (accepted >= enable_at);
    @(negedge clk_half);
    step = "enable";
    cfg_delay = 16'(DELAY);
    cfg_enable = 1'b1;
    enabled_at = accepted;
    wait (win_run);
    step = "running";

    // across FULL and a few thousand symbols on
    wait (st_full);
    step = "full";
    wait (accepted >= FULL_COUNT + after_full);
    repeat (16) @(negedge clk_half);
    finished = 1'b1;
    step = "end";

    check(st_full == 1'b1, "FULL never set");
    check(running_at_full, "the canceller was not running when the written count reached 32768");
    check(win_run && run_stops == 0, $sformatf("the canceller stopped %0d times", run_stops));
    check(taken_full >= 1000, $sformatf("only %0d symbols taken after FULL", taken_full));
    check(distance_min >= MARGIN && distance_max <= OVER_LIMIT,
          $sformatf("WP - RP left [%0d, %0d] while running", MARGIN, OVER_LIMIT));
    $display("written count: 32760 to 32768 and FULL at %0.3f ns, %0d symbols accepted by the end", full_time, accepted);
    $display("canceller: enabled after %0d symbols with DELAY %0d, running from %0.3f ns, RP %0d at the end",
             enabled_at, DELAY, run_time, st_rp);
    $display("window: %0d symbols taken and compared, %0d of them after FULL, WP - RP %0d to %0d",
             taken, taken_full, distance_min, distance_max);
    if (failures == 0) begin
      $display("checks passed: %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
