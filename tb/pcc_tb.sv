`timescale 1ns/1ps

module pcc_tb;

  localparam int EQ_TAPS  = pcc_pkg::EQ_TAPS;
  localparam int MARGIN   = 40;
  localparam int SETTLE   = 4;
  localparam int MAX_SYM  = 65536;
  localparam int MAX_SMP  = 65536;
  localparam int MAX_REGS = 256;
  localparam int HIST     = 1024;
  localparam int MAX_ERR  = 16384;
  localparam int STATUS_LAG = 14;

  localparam logic [11:0] A_CTRL     = 12'h000;
  localparam logic [11:0] A_DELAY    = 12'h004;
  localparam logic [11:0] A_TSTEP    = 12'h008;
  localparam logic [11:0] A_TINIT    = 12'h00C;
  localparam logic [11:0] A_CFREQ    = 12'h010;
  localparam logic [11:0] A_CINIT    = 12'h014;
  localparam logic [11:0] A_GAIN     = 12'h018;
  localparam logic [11:0] A_LOCK     = 12'h01C;
  localparam logic [11:0] A_CMD      = 12'h020;
  localparam logic [11:0] A_MAP      = 12'h040;
  localparam logic [11:0] A_TAP      = 12'h080;
  localparam logic [11:0] A_STATUS   = 12'h100;
  localparam logic [11:0] A_PTR      = 12'h104;
  localparam logic [11:0] A_ERR      = 12'h108;
  localparam logic [11:0] A_TINTEG   = 12'h10C;
  localparam logic [11:0] A_CINTEG   = 12'h110;
  localparam logic [11:0] A_PRES     = 12'h114;
  localparam logic [11:0] A_PSMP     = 12'h118;
  localparam logic [11:0] A_DBG_ADDR = 12'h120;
  localparam logic [11:0] A_DBG_DATA = 12'h124;

  localparam int S_UNDERFLOW = 0;
  localparam int S_OVERFLOW  = 1;
  localparam int S_TX_RESET  = 2;
  localparam int S_FULL      = 3;
  localparam int S_TX_IN_RST = 4;
  localparam int S_TLOCK     = 28;
  localparam int S_CLOCK     = 29;
  localparam int S_RUNNING   = 30;
  localparam int S_BUF_ERR   = 31;

  localparam logic [31:0] RUN_CTRL = 32'h3;

  // modes
  localparam int SMP_IDLE   = 0;
  localparam int SMP_RANDOM = 1;
  localparam int SMP_FULL   = 2;
  localparam int CHECK_NONE   = 0;
  localparam int CHECK_PASS   = 1;
  localparam int TX_IDLE    = 0;
  localparam int TX_CONT    = 1;
  localparam int TX_BURST   = 2;
  localparam int TX_RANDOM  = 3;
  localparam int RUN_ANY    = 0;
  localparam int RUN_ON     = 1;
  localparam int RUN_OFF    = 2;
  localparam int K_CORE     = 0;
  localparam int K_TX       = 1;
  localparam int K_APB      = 2;
  localparam int K_ALL      = 3;
  localparam int X_CTRL     = 0;
  localparam int X_STATUS   = 1;
  localparam int X_DBG      = 2;

  // ports
  logic        clk_smp   = 1'b0;
  logic        rst_n     = 1'b1;
  logic [9:0]  smp_i     = '0;
  logic [9:0]  smp_q     = '0;
  logic        smp_valid = 1'b0;
  wire  [11:0] res_i;
  wire  [11:0] res_q;
  wire         res_valid;
  wire  [31:0] status;
  wire         clk_sym_out;
  logic        clk_tx    = 1'b0;
  logic        rst_tx_n  = 1'b1;
  logic [3:0]  tx_sym    = '0;
  logic        tx_valid  = 1'b0;
  wire         tx_ready;
  logic        pclk      = 1'b0;
  logic        presetn   = 1'b1;
  logic [11:0] paddr     = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [31:0] pwdata    = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string  test_list = "";
  string  test_name = "";
  string  step = "start";
  string  cases_dir = "tests/cases";
  int     failures = 0;
  int     max_fail = 1;
  int     checks = 0;
  int     seed = 1;
  realtime deadline = 0;
  bit     clocks_on = 1'b0;
  bit     smp_hold = 1'b0;

  // clocks
  real     smp_period = 11.904;
  real     tx_period  = 33.333;
  real     apb_period = 25.0;
  real     smp_offset = 1.37;
  real     tx_offset  = 4.211;
  real     apb_offset = 7.593;
  real     smp_drive  = 3.0;
  real     tx_drive   = 6.5;
  real     apb_drive  = 5.0;
  realtime smp_edge_t = 0;
  realtime tx_edge_t  = 0;
  realtime apb_edge_t = 0;
  realtime smp_rise_t = 0;
  longint  smp_count  = 0;
  longint  tx_count   = 0;

  // pipeline constants and vectors
  logic [31:0] pipeline_words [8];
  int          START   = 0;
  int          LAT_RES = 0;
  int          L_C     = 0;
  int          L_T     = 0;
  logic [31:0] symbol_vector  [MAX_SYM];
  logic [31:0] sample_vector  [MAX_SMP];
  logic [31:0] residual_vector  [MAX_SMP];
  logic [63:0] register_vector  [MAX_REGS];
  logic [31:0] info_vector [16];
  logic [47:0] error_vector [MAX_ERR];
  string       case_name = "";
  int          case_n = 0;
  int          case_s = 0;
  int          case_delay = 0;
  int          case_regs = 0;
  int          case_instants = 0;
  int          error_shown = 0;
  bit          error_window = 1'b0;
  int          error_seen [$];
  longint      error_compared = 0;
  bit          margin_mode = 1'b0;
  longint      buf_err_at = -1;
  longint      stopped = 0;
  int          margin_rp0 = 0;
  int          margin_shown = 0;
  int          distance_min = 0;

  // clk_smp domain monitor state
  logic [21:0] driven   [HIST];
  bit          monitor_on = 1'b0;
  bit          rstn_low_seen = 1'b0;
  bit          rstn_at_edge = 1'b1;
  bit          rstn_at_edge_prev = 1'b1;
  int          clean_run = 0;
  logic        res_valid_q = 1'b0;
  logic [11:0] res_i_q = '0;
  logic [11:0] res_q_q = '0;
  logic [31:0] status_q = '0;
  logic [31:0] status_prev = '0;
  logic        sym_q = 1'b0;
  logic        sym_prev = 1'b0;
  bit          cycle_clean = 1'b0;
  realtime     rstn_fall_t = 0;
  realtime     rstn_rise_t = 0;

  int          smp_mode  = SMP_IDLE;
  int          check_mode  = CHECK_NONE;
  longint      check_from  = 0;
  int          expect_run   = RUN_ANY;
  bit          expect_no_error = 1'b0;
  longint      seen_valid = 0;
  longint      seen_differ  = 0;
  bit          power_track = 1'b0;
  longint      expect_psmp = 0;

  bit          vector_armed = 1'b0;
  longint      vector_start = -1;
  longint      skip_from = 0;
  longint      skip_to = 0;
  longint      compared = 0;
  longint      residuals_valid = 0;
  longint      power_sample = 0;
  longint      power_residual = 0;

  // clk_tx domain state
  int          tx_mode = TX_IDLE;
  bit          tx_from_vec = 1'b0;
  int          tx_first = 0;
  int          tx_filler = 0;
  longint      tx_sent = 0;
  longint      tx_limit = -1;
  bit          tx_transferred = 1'b0;
  bit          tx_armed = 1'b0;
  int          tx_rel_edges = 100;
  longint      accepted = 0;
  logic [31:0] stage = '0;
  logic [31:0] mirror    [4096];
  bit          mirror_ok [4096];
  int          burst_pos = 0;
  int          gap_left = 0;
  real         gap_acc = 0.0;
  real         burst_rate = 0.7;
  bit          tx_measure = 1'b0;
  longint      tx_measure_cycles = 0;
  longint      tx_measure_fires = 0;

  // pclk domain state
  logic        pready_q = 1'b0;
  logic        pslverr_q = 1'b0;
  logic [31:0] prdata_q = '0;
  bit          apb_armed = 1'b0;
  bit          apb_abort = 1'b0;
  logic [31:0] shadow       [128];
  bit          shadow_known [128];

  // clk_sym_out pulse check state
  bit          pulse_armed = 1'b0;
  bit          sym_change_seen = 1'b0;
  realtime     sym_change_t = 0;

  // protocol test configuration
  logic [15:0] cfg_map [16];
  logic [31:0] cfg_tstep = 32'h4000_0000;
  logic [15:0] cfg_delay = 16'd64;
  realtime     fill_ns = 2000.0;
  logic [31:0] xfer_ctrl = RUN_CTRL;
  longint      error_accepted = 0;

  // failure and pass

  function automatic void fail(input string why);
    $display("BENCH FAIL %s [test %s, step %s, %0.3f ns]", why, test_name, step, $realtime);
    failures++;
    if (failures >= max_fail)
      $finish;
  endfunction

  function automatic void check(input bit ok, input string why);
    checks++;
    if (!ok)
      fail(why);
  endfunction

  task automatic finish_pass();
    clocks_on = 1'b0;
    #500;
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
    end else begin
      $display("checks passed: %0d", checks);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks

  function automatic bit near(input realtime last, input real half);
    realtime now;
    now = $realtime;
    return (now - last < 0.15) || (last + half - now < 0.15);
  endfunction

  task automatic wait_clear();
    while (near(smp_edge_t, smp_period / 2.0) || near(tx_edge_t, tx_period / 2.0) || near(apb_edge_t, apb_period / 2.0))
      #0.2;
  endtask

  initial begin
    wait (clocks_on);
    #(smp_offset);
    while (clocks_on) begin
      // a held clock keeps its edge times, so resets still keep clear of them
      if (smp_hold) begin
        smp_edge_t = $realtime;
        #(smp_period / 2.0);
        smp_edge_t = $realtime;
        #(smp_period / 2.0);
        continue;
      end
      smp_pre_edge();
      smp_count++;
      smp_edge_t = $realtime;
      smp_rise_t = $realtime;
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      smp_edge_t = $realtime;
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(tx_offset);
    while (clocks_on) begin
      tx_pre_edge();
      tx_count++;
      tx_edge_t = $realtime;
      clk_tx = 1'b1;
      #(tx_period / 2.0);
      tx_edge_t = $realtime;
      clk_tx = 1'b0;
      #(tx_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(apb_offset);
    while (clocks_on) begin
      apb_pre_edge();
      apb_edge_t = $realtime;
      pclk = 1'b1;
      #(apb_period / 2.0);
      apb_edge_t = $realtime;
      pclk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // watchdog
  initial begin
    wait (clocks_on);
    forever begin
      #1000;
      if (deadline > 0 && $realtime > deadline) begin
        max_fail = 1;
        fail("watchdog: the test ran past its time budget");
      end
    end
  end

  // reset bookkeeping
  always @(negedge rst_n) begin
    rstn_low_seen = 1'b1;
    rstn_fall_t = $realtime;
  end

  always @(posedge rst_n)
    rstn_rise_t = $realtime;

  always @(negedge rst_tx_n) begin
    accepted = 0;
    stage = '0;
  end

  always @(posedge rst_tx_n)
    tx_rel_edges = 0;

  // sample just before each clk_smp edge
  function automatic void smp_pre_edge();
    res_valid_q = res_valid;
    res_i_q = res_i;
    res_q_q = res_q;
    status_prev = status_q;
    status_q = status;
    sym_prev = sym_q;
    sym_q = clk_sym_out;
    cycle_clean = !rstn_low_seen && rst_n;
    rstn_low_seen = !rst_n;
    rstn_at_edge_prev = rstn_at_edge;
    rstn_at_edge = rst_n;
    clean_run = cycle_clean ? clean_run + 1 : 0;
    if (monitor_on)
      smp_judge(smp_count);
  endfunction

  function automatic logic [11:0] sext(input logic [9:0] value);
    return {{2{value[9]}}, value};
  endfunction

  function automatic int sq(input logic [11:0] value);
    int v;
    v = int'($signed(value));
    return v * v;
  endfunction

  function automatic void smp_judge(input longint c);
    longint m;
    longint n;
    logic [21:0] driven_word;
    bit flight_clean;
    bit settled;
    bit want;
    logic [31:0] expect_res;
    logic [31:0] expect_error_fields;
    int distance;
    logic [11:0] s_i;
    logic [11:0] s_q;

    // ports during rst_n
    if (!rstn_at_edge) begin
      if (res_valid_q)
        fail("res_valid high during rst_n");
      if (status_q != 0)
        fail($sformatf("status %h during rst_n, expected 0", status_q));
    end
    if (!rstn_at_edge_prev && sym_q && !test_mode)
      fail("clk_sym_out high in a clk_smp cycle that started with rst_n asserted");

    // status moves only after a rising clk_sym_out edge
    if (status_q != status_prev && !(sym_q && !sym_prev) && cycle_clean && clean_run > 1 && !test_mode)
      fail($sformatf("status changed from %h to %h at a clk_smp edge without a rising clk_sym_out edge", status_prev, status_q));

    if (cycle_clean && clean_run > 8) begin
      if (expect_run == RUN_ON && !status_q[S_RUNNING])
        fail("status RUNNING low while the canceller must run");
      if (expect_run == RUN_OFF && status_q[S_RUNNING])
        fail("status RUNNING high while the canceller must stay stopped");
      if (expect_no_error && status_q[S_BUF_ERR])
        fail($sformatf("status BUF_ERR set unexpectedly (status %h)", status_q));
    end

    // status error fields
    n = c - vector_start;
    if (vector_start >= 0 && n >= 0 && n < case_s && (skip_to == 0 || n < skip_from) && !margin_mode) begin
      while (error_shown < case_instants && longint'(error_vector[error_shown][47:32]) <= n - STATUS_LAG)
        error_shown++;
      if (sym_q && !sym_prev && cycle_clean) begin
        expect_error_fields = error_shown > 0 ? error_vector[error_shown - 1][31:0] : 32'h0;
        error_compared++;
        if (status_q[27:0] != {expect_error_fields[15:2], expect_error_fields[31:18]})
          fail($sformatf("%s n = %0d: status e_t %h e_c %h, model %h %h from instant %0d", case_name, n,
                         status_q[13:0], status_q[27:14], expect_error_fields[31:18], expect_error_fields[15:2],
                         error_shown > 0 ? int'(error_vector[error_shown - 1][47:32]) : -1));
      end
      if (error_window && (error_seen.size() == 0 || error_seen[$] != error_shown))
        error_seen.push_back(error_shown);
    end

    // uplink lead over the window
    if (margin_mode && vector_start >= 0 && n >= 0 && n < case_s) begin
      if (buf_err_at < 0 && status_q[S_BUF_ERR])
        buf_err_at = c;
      while (margin_shown < case_instants && longint'(error_vector[margin_shown][47:32]) <= n)
        margin_shown++;
      distance = int'((accepted / 8) * 8) - (margin_rp0 + margin_shown);
      if (buf_err_at < 0 && distance < distance_min)
        distance_min = distance;
    end

    // residual against the sample LAT_RES cycles earlier
    m = c - LAT_RES;
    if (m < 1 || LAT_RES < 1)
      return;
    driven_word = driven[m % HIST];
    flight_clean = clean_run >= LAT_RES + 1;
    settled = clean_run >= LAT_RES + 1 + SETTLE;
    if (!flight_clean) begin
      if (res_valid_q)
        fail("res_valid high for a sample that met rst_n on its way");
      return;
    end
    if (settled && res_valid_q != driven_word[21])
      fail($sformatf("res_valid %0d, expected %0d from smp_valid %0d cycles earlier", res_valid_q, driven_word[21], LAT_RES));
    if (!settled && res_valid_q && !driven_word[21])
      fail("res_valid high for an invalid sample just after rst_n");
    if (!res_valid_q)
      return;

    s_i = sext(driven_word[19:10]);
    s_q = sext(driven_word[9:0]);
    seen_valid++;
    if (res_i_q != s_i || res_q_q != s_q)
      seen_differ++;

    n = (vector_start >= 0) ? m - vector_start : -1;
    if (n >= 0 && n < case_s) begin
      if (!(n >= skip_from && n < skip_to)) begin
        expect_res = residual_vector[n];
        want = expect_res[24];
        compared++;
        if (want != driven_word[21])
          fail($sformatf("vector %s: res.hex and smp.hex disagree on valid at n = %0d", case_name, n));
        else if (!margin_mode || buf_err_at < 0 || c <= buf_err_at + 64) begin
          if ((res_i_q != expect_res[23:12] || res_q_q != expect_res[11:0])
              && !(margin_mode && buf_err_at >= 0 && res_i_q == s_i && res_q_q == s_q))
            fail($sformatf("%s n = %0d: residual (%0d, %0d), model (%0d, %0d)", case_name, n,
                           $signed(res_i_q), $signed(res_q_q), $signed(expect_res[23:12]), $signed(expect_res[11:0])));
        end else if (res_i_q != s_i || res_q_q != s_q) begin
          fail($sformatf("%s n = %0d: residual (%0d, %0d) still carries an echo after BUF_ERR", case_name, n,
                         $signed(res_i_q), $signed(res_q_q)));
        end
        if (margin_mode && buf_err_at >= 0 && res_i_q == s_i && res_q_q == s_q)
          stopped++;
      end
      residuals_valid++;
      if (n >= case_s - case_s / 4) begin
        power_sample += sq(s_i) + sq(s_q);
        power_residual += sq(res_i_q) + sq(res_q_q);
      end
    end else if (check_mode == CHECK_PASS && m >= check_from) begin
      if (res_i_q != s_i || res_q_q != s_q)
        fail($sformatf("residual (%0d, %0d) differs from the sample (%0d, %0d) while the echo must be zero",
                       $signed(res_i_q), $signed(res_q_q), $signed(s_i), $signed(s_q)));
    end
  endfunction

  // samples
  always @(posedge clk_smp) begin
    #(smp_drive);
    drive_sample(smp_count);
  end

  task automatic drive_sample(input longint c);
    logic [31:0] word;
    logic [9:0] i_value;
    logic [9:0] q_value;
    logic valid;
    int power;

    if (vector_armed && vector_start < 0 && clk_sym_out && !sym_q && status_q[S_RUNNING])
      vector_start = c + START;

    valid = 1'b0;
    i_value = '0;
    q_value = '0;
    if (vector_start >= 0 && c >= vector_start && c < vector_start + case_s) begin
      word = sample_vector[c - vector_start];
      valid = word[20];
      i_value = word[19:10];
      q_value = word[9:0];
    end else if (smp_mode == SMP_RANDOM || smp_mode == SMP_FULL) begin
      valid = smp_mode == SMP_FULL || $urandom_range(0, 7) != 0;
      i_value = 10'($urandom);
      q_value = 10'($urandom);
    end

    smp_valid = valid;
    smp_i = i_value;
    smp_q = q_value;
    driven[c % HIST] = {valid, 1'b0, i_value, q_value};

    if (power_track && valid) begin
      power = sq(sext(i_value)) + sq(sext(q_value));
      expect_psmp = expect_psmp + ((longint'(power) - expect_psmp) >>> 8);
    end
  endtask

  // clk_sym_out pulses
  always @(clk_sym_out) begin
    realtime width;
    bit quiet;
    if (pulse_armed) begin
      if (smp_rise_t != $realtime)
        fail("clk_sym_out changed away from a rising clk_smp edge");
      if (sym_change_seen) begin
        width = $realtime - sym_change_t;
        quiet = rst_n && rstn_rise_t < sym_change_t - 2.0 * smp_period - 0.01 && rstn_fall_t < rstn_rise_t;
        if (width < smp_period - 0.01)
          fail($sformatf("clk_sym_out pulse of %0.3f ns, shorter than one clk_smp period", width));
        if (quiet && (width < 2.0 * smp_period - 0.01 || width > 2.0 * smp_period + 0.01))
          fail($sformatf("clk_sym_out %s for %0.3f ns, not two clk_smp periods", clk_sym_out ? "low" : "high", width));
      end
      sym_change_seen = 1'b1;
      sym_change_t = $realtime;
    end
  end

  // uplink

  function automatic void tx_pre_edge();
    bit transfer_now;
    transfer_now = tx_valid && tx_ready && rst_tx_n;
    tx_transferred = transfer_now;
    if (tx_armed) begin
      if (!rst_tx_n || tx_rel_edges < 3) begin
        if (tx_ready)
          fail(rst_tx_n ? $sformatf("tx_ready high %0d clk_tx edges after rst_tx_n", tx_rel_edges) : "tx_ready high during rst_tx_n");
      end else if (!tx_ready) begin
        fail("tx_ready low outside rst_tx_n and its three following cycles");
      end
    end
    if (tx_measure && tx_valid) begin
      tx_measure_cycles++;
      if (transfer_now)
        tx_measure_fires++;
    end
    if (transfer_now) begin
      stage[4 * (accepted % 8) +: 4] = tx_sym;
      accepted++;
      if (accepted % 8 == 0) begin
        mirror[((accepted - 8) / 8) % 4096] = stage;
        mirror_ok[((accepted - 8) / 8) % 4096] = 1'b1;
      end
    end
    if (rst_tx_n && tx_rel_edges < 100)
      tx_rel_edges++;
  endfunction

  always @(posedge clk_tx) begin
    #(tx_drive);
    tx_drive_next();
  end

  task automatic tx_drive_next();
    bit want;
    if (tx_transferred)
      tx_sent++;
    if (tx_valid && !tx_transferred && tx_mode != TX_IDLE)
      return;
    want = 1'b0;
    if (tx_limit < 0 || tx_sent < tx_limit) begin
      case (tx_mode)
        TX_CONT: want = 1'b1;
        TX_BURST: begin
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            want = 1'b1;
            burst_pos++;
            if (burst_pos == 8) begin
              burst_pos = 0;
              gap_acc = gap_acc + (8.0 / burst_rate - 8.0);
              gap_left = int'($floor(gap_acc));
              gap_acc = gap_acc - gap_left;
            end
          end
        end
        TX_RANDOM: want = ($urandom_range(0, 3) != 0);
        default: want = 1'b0;
      endcase
    end
    tx_valid = want;
    if (want)
      tx_sym = (tx_from_vec && tx_sent >= tx_filler) ? symbol_vector[tx_first + tx_sent - tx_filler][3:0] : 4'($urandom);
  endtask

  task automatic tx_run(input int mode, input bit from_vec, input longint limit, input int first = 0, input int filler = 0);
    tx_first = first;
    tx_filler = filler;
    tx_sent = 0;
    tx_limit = limit;
    tx_from_vec = from_vec;
    burst_pos = 0;
    gap_left = 0;
    gap_acc = 0.0;
    tx_mode = mode;
  endtask

  task automatic tx_wait_sent(input longint count, input string what);
    realtime limit;
    limit = $realtime + (count + 100) * tx_period * 2.0 + 2000.0;
    while (tx_sent < count) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        fail($sformatf("%s: only %0d of %0d symbols accepted", what, tx_sent, count));
        return;
      end
    end
    #(tx_drive + 1.0);
  endtask

  task automatic tx_stop();
    tx_mode = TX_IDLE;
    @(posedge clk_tx);
    #(tx_drive + 1.0);
  endtask

  // apb

  function automatic void apb_pre_edge();
    pready_q = pready;
    pslverr_q = pslverr;
    prdata_q = prdata;
    if (apb_armed && !presetn && pready)
      fail("pready high during presetn");
  endfunction

  // One process runs every APB transfer, because Verilator would inline a copy of it at each call.
  bit          request_go = 1'b0;
  bit          request_write = 1'b0;
  bit          request_now = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] request_rdata = '0;
  bit          request_error = 1'b0;
  bit          request_aborted = 1'b0;

  always begin
    int waits;
    wait (request_go);
    request_rdata = '0;
    request_error = 1'b0;
    request_aborted = 1'b0;
    if (!request_now) begin
      @(posedge pclk);
      #(apb_drive);
    end
    apb_abort = 1'b0;
    if (!presetn) begin
      request_aborted = 1'b1;
    end else begin
      paddr = request_addr;
      pwrite = request_write;
      pwdata = request_write ? request_wdata : 32'($urandom);
      psel = 1'b1;
      penable = 1'b0;
      @(posedge pclk);
      #(apb_drive);
      if (apb_abort) begin
        request_aborted = 1'b1;
      end else begin
        penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (apb_abort) begin
            request_aborted = 1'b1;
            break;
          end
          if (pready_q) begin
            request_rdata = prdata_q;
            request_error = pslverr_q;
            break;
          end
          waits++;
          if (waits > 400) begin
            fail($sformatf("pready stayed low for 400 pclk cycles, address %h", request_addr));
            break;
          end
        end
        if (!request_aborted) begin
          #(apb_drive);
          psel = 1'b0;
          penable = 1'b0;
          if (request_write && !request_error)
            shadow_write(request_addr, request_wdata);
        end
      end
    end
    request_go = 1'b0;
  end

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err, output bit aborted, input bit now = 1'b0);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_now = now;
    request_go = 1'b1;
    wait (!request_go);
    rdata = request_rdata;
    err = request_error;
    aborted = request_aborted;
  endtask

  function automatic logic [31:0] rw_mask(input logic [11:0] a);
    if (a == A_CTRL)
      return 32'h0000_000F;
    if (a == A_DELAY)
      return 32'h0000_FFFF;
    if (a == A_TSTEP || a == A_TINIT || a == A_CFREQ || a == A_CINIT || a == A_LOCK)
      return 32'hFFFF_FFFF;
    if (a == A_GAIN)
      return 32'h000F_FFFF;
    if (a >= A_MAP && a < A_MAP + 12'd64)
      return 32'h0000_FFFF;
    if (a >= A_TAP && a < A_TAP + 12'd16)
      return (int'(a - A_TAP) / 4 < EQ_TAPS) ? 32'hFFFF_FFFF : 32'h0;
    if (a == A_DBG_ADDR)
      return 32'h0000_0FFF;
    return 32'h0;
  endfunction

  function automatic bit is_rw(input logic [11:0] a);
    return a == A_CTRL || a == A_DELAY || a == A_TSTEP || a == A_TINIT || a == A_CFREQ || a == A_CINIT
        || a == A_GAIN || a == A_LOCK || (a >= A_MAP && a < A_MAP + 12'd64) || (a >= A_TAP && a < A_TAP + 12'd16)
        || a == A_DBG_ADDR;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] a);
    if (a == A_TSTEP)
      return 32'h4000_0000;
    if (a == A_TAP)
      return 32'h0000_4000;
    return 32'h0;
  endfunction

  function automatic void shadow_write(input logic [11:0] a, input logic [31:0] data);
    if (is_rw(a) && a[1:0] == 2'b00) begin
      shadow[a[8:2]] = data & rw_mask(a);
      shadow_known[a[8:2]] = 1'b1;
    end
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < 512; a += 4) begin
      shadow[a / 4] = reset_value(12'(a)) & rw_mask(12'(a));
      shadow_known[a / 4] = 1'b1;
    end
  endfunction

  task automatic apb_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    apb(1'b1, addr, data, rdata, err, aborted);
    check(!err && !aborted, $sformatf("write of %h to %h ended with pslverr %0d (aborted %0d)", data, addr, err, aborted));
  endtask

  task automatic apb_rd(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit aborted;
    apb(1'b0, addr, 32'h0, data, err, aborted);
    check(!err && !aborted, $sformatf("read of %h ended with pslverr %0d (aborted %0d)", addr, err, aborted));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_rd(addr, data);
    check((data & mask) == (want & mask), $sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, want, mask));
  endtask

  task automatic apb_expect_err(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit err;
    bit aborted;
    apb(write, addr, 32'($urandom), data, err, aborted);
    check(err && !aborted, $sformatf("%s: %s of %h ended without pslverr", what, write ? "write" : "read", addr));
  endtask

  // A transfer that needs the core may end with pslverr until the APB end has seen rst_n released.
  task automatic apb_core(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit now = 1'b0);
    bit err;
    bit aborted;
    for (int tries = 0; tries < 8; tries++) begin
      apb(write, addr, wdata, rdata, err, aborted, now && tries == 0);
      if (!err && !aborted)
        return;
    end
    fail($sformatf("%s of %h kept ending with pslverr after the resets ended", write ? "write" : "read", addr));
  endtask

  task automatic check_shadows(input string what);
    logic [31:0] data;
    for (int a = 0; a < 12'h128; a += 4) begin
      if (is_rw(12'(a)) && shadow_known[a / 4]) begin
        apb_rd(12'(a), data);
        check(data == shadow[a / 4], $sformatf("%s: register %h reads %h, expected %h", what, a, data, shadow[a / 4]));
      end
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_rd(A_STATUS, value);
  endtask

  task automatic read_ptr(output int written, output int rp);
    logic [31:0] value;
    read_status(value);
    apb_rd(A_PTR, value);
    written = int'(value[15:0]);
    rp = int'(value[31:16]);
  endtask

  task automatic dbg_check(input int word, input string what);
    logic [31:0] data;
    check(mirror_ok[word], $sformatf("%s: word %0d was never written by the bench", what, word));
    apb_wr(A_DBG_ADDR, 32'(word));
    apb_rd(A_DBG_DATA, data);
    check(data == mirror[word], $sformatf("%s: DBG_DATA of word %0d is %h, expected %h", what, word, data, mirror[word]));
  endtask

  // resets

  task automatic reset_assert(input bit core, input bit tx, input bit bus);
    wait_clear();
    if (bus) begin
      presetn = 1'b0;
      apb_abort = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      shadow_reset();
    end
    if (core)
      rst_n = 1'b0;
    if (tx)
      rst_tx_n = 1'b0;
  endtask

  task automatic reset_release(input bit core, input bit tx, input bit bus);
    wait_clear();
    if (core)
      rst_n = 1'b1;
    if (tx)
      rst_tx_n = 1'b1;
    if (bus)
      presetn = 1'b1;
  endtask

  task automatic reset_pulse(input bit core, input bit tx, input bit bus, input real length = 200.0);
    reset_assert(core, tx, bus);
    #(length);
    reset_release(core, tx, bus);
  endtask

  task automatic reset_kind(input int kind);
    reset_pulse(kind == K_CORE || kind == K_ALL, kind == K_TX || kind == K_ALL, kind == K_APB || kind == K_ALL);
  endtask

  task automatic full_reset();
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    check_mode = CHECK_NONE;
    vector_armed = 1'b0;
    vector_start = -1;
    reset_pulse(1'b1, 1'b1, 1'b1);
    repeat (24) @(posedge clk_smp);
  endtask

  // waits on the status port

  task automatic wait_status(input int bit_index, input bit value, input real limit_ns, input string what);
    realtime limit;
    limit = $realtime + limit_ns;
    while (status_q[bit_index] != value) begin
      @(posedge clk_smp);
      if ($realtime > limit) begin
        fail($sformatf("%s: status bit %0d not %0d within %0.0f ns", what, bit_index, value, limit_ns));
        return;
      end
    end
  endtask

  task automatic hold_status(input int bit_index, input bit value, input real span_ns, input string what);
    realtime limit;
    limit = $realtime + span_ns;
    while ($realtime < limit) begin
      @(posedge clk_smp);
      if (status_q[bit_index] != value) begin
        fail($sformatf("%s: status bit %0d left %0d", what, bit_index, value));
        return;
      end
    end
    checks++;
  endtask

  task automatic enable_and_wait(input logic [31:0] ctrl, input string what);
    realtime start;
    apb_wr(A_CTRL, ctrl);
    start = $realtime;
    wait_status(S_RUNNING, 1'b1, 20000.0, what);
    if ($realtime - start + 1000.0 > fill_ns)
      fill_ns = $realtime - start + 1000.0;
  endtask

  task automatic disable_and_wait(input string what);
    apb_wr(A_CTRL, 32'h0);
    wait_status(S_RUNNING, 1'b0, 4000.0, what);
  endtask

  task automatic begin_test(input string name, input real budget_us);
    test_name = name;
    step = "setup";
    deadline = $realtime + budget_us * 1000.0;
    $display("test %s", name);
  endtask

  task automatic pass_check_from_now(input int grace);
    check_from = smp_count + grace;
    check_mode = CHECK_PASS;
  endtask

  task automatic count_diffs(input int cycles, output real fraction);
    seen_valid = 0;
    seen_differ = 0;
    repeat (cycles) @(posedge clk_smp);
    fraction = seen_valid > 0 ? real'(seen_differ) / real'(seen_valid) : 0.0;
  endtask

  // protocol configuration

  task automatic pick_config();
    for (int v = 0; v < 16; v++)
      cfg_map[v] = {8'($urandom_range(16, 120)) ^ {8{v[0]}}, 8'($urandom_range(16, 120)) ^ {8{v[1]}}};
  endtask

  task automatic write_config(input bit with_map);
    for (int v = 0; v < 16; v++)
      apb_wr(A_MAP + 12'(4 * v), with_map ? 32'(cfg_map[v]) : 32'h0);
    apb_wr(A_DELAY, 32'(cfg_delay));
    apb_wr(A_TSTEP, cfg_tstep);
    apb_wr(A_TINIT, 32'h0);
    apb_wr(A_CFREQ, 32'h0);
    apb_wr(A_CINIT, 32'h0);
    apb_wr(A_GAIN, 32'h0004_0000);
    apb_wr(A_LOCK, 32'h0);
    for (int t = 0; t < 4; t++)
      apb_wr(A_TAP + 12'(4 * t), t == 0 ? 32'h0000_4000 : 32'h0);
  endtask

  // vector files

  function automatic string case_file(input string name, input string kind);
    return {cases_dir, "/", name, "_", kind, ".hex"};
  endfunction

  task automatic load_pipeline();
    string file;
    file = {cases_dir, "/pipeline.hex"};
    for (int k = 0; k < 8; k++)
      pipeline_words[k] = 32'hFFFF_FFFF;
    $readmemh(file, pipeline_words);
    check(pipeline_words[3] !== 32'hFFFF_FFFF && pipeline_words[4] === 32'hFFFF_FFFF,
          $sformatf("%s missing, unreadable or not four words", file));
    START = int'(pipeline_words[0]);
    LAT_RES = int'(pipeline_words[1]);
    L_C = int'(pipeline_words[2]);
    L_T = int'(pipeline_words[3]);
    check(LAT_RES >= 1 && LAT_RES < 200 && START >= 0 && START < 200,
          $sformatf("%s: START %0d or LAT_RES %0d out of range", file, START, LAT_RES));
    $display("pipeline constants: START %0d, LAT_RES %0d, L_C %0d, L_T %0d", START, LAT_RES, L_C, L_T);
  endtask

  task automatic load_case(input string name);
    string file;
    int last;
    case_name = name;

    file = case_file(name, "info");
    for (int k = 0; k < 16; k++)
      info_vector[k] = 32'hFFFF_FFFF;
    $readmemh(file, info_vector);
    check(info_vector[7] !== 32'hFFFF_FFFF && info_vector[8] === 32'hFFFF_FFFF, $sformatf("%s missing, unreadable or not eight words", file));
    case_n = int'(info_vector[0]);
    case_s = int'(info_vector[1]);
    case_delay = int'(info_vector[2]);
    case_instants = int'(info_vector[7]);
    check(case_n > 0 && case_n < MAX_SYM && case_n % 8 == 0, $sformatf("%s: symbol count %0d is not a multiple of 8 below %0d", file, case_n, MAX_SYM));
    check(case_s > 0 && case_s < MAX_SMP, $sformatf("%s: sample count %0d out of range", file, case_s));
    check(case_delay == case_n, $sformatf("%s: DELAY %0d differs from the symbol count %0d", file, case_delay, case_n));

    file = case_file(name, "sym");
    for (int k = 0; k < MAX_SYM; k++)
      symbol_vector[k] = 32'hFFFF_FFFF;
    $readmemh(file, symbol_vector);
    last = 0;
    for (int k = 0; k < case_n; k++)
      if (symbol_vector[k] > 32'hF)
        last++;
    check(last == 0 && symbol_vector[case_n] === 32'hFFFF_FFFF, $sformatf("%s missing, unreadable or not %0d symbols", file, case_n));

    file = case_file(name, "smp");
    for (int k = 0; k < MAX_SMP; k++)
      sample_vector[k] = 32'hFFFF_FFFF;
    $readmemh(file, sample_vector);
    last = 0;
    for (int k = 0; k < case_s; k++)
      if (sample_vector[k][31:21] != 0)
        last++;
    check(last == 0 && sample_vector[case_s] === 32'hFFFF_FFFF, $sformatf("%s missing, unreadable or not %0d samples", file, case_s));

    file = case_file(name, "res");
    for (int k = 0; k < MAX_SMP; k++)
      residual_vector[k] = 32'hFFFF_FFFF;
    $readmemh(file, residual_vector);
    last = 0;
    for (int k = 0; k < case_s; k++)
      if (residual_vector[k][31:25] != 0 || residual_vector[k][24] != sample_vector[k][20])
        last++;
    check(last == 0 && residual_vector[case_s] === 32'hFFFF_FFFF, $sformatf("%s missing, unreadable, not %0d residuals or not matching smp.hex", file, case_s));

    file = case_file(name, "err");
    for (int k = 0; k < MAX_ERR; k++)
      error_vector[k] = 48'hFFFF_FFFF_FFFF;
    $readmemh(file, error_vector);
    last = 0;
    for (int k = 0; k < case_instants && k < MAX_ERR; k++)
      if (error_vector[k][47:32] >= 16'(case_s) || (k > 0 && error_vector[k][47:32] <= error_vector[k - 1][47:32]))
        last++;
    check(case_instants > 0 && case_instants < MAX_ERR && last == 0 && error_vector[case_instants] === 48'hFFFF_FFFF_FFFF,
          $sformatf("%s missing, unreadable or not %0d instants in order", file, case_instants));

    file = case_file(name, "regs");
    for (int k = 0; k < MAX_REGS; k++)
      register_vector[k] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(file, register_vector);
    case_regs = 0;
    while (case_regs < MAX_REGS && register_vector[case_regs] !== 64'hFFFF_FFFF_0000_0000 && register_vector[case_regs] !== 64'hFFFF_FFFF_FFFF_FFFF)
      case_regs++;
    check(case_regs > 0 && case_regs < MAX_REGS && register_vector[case_regs] === 64'hFFFF_FFFF_0000_0000,
          $sformatf("%s missing, unreadable or without its closing line", file));
    if (case_regs > 0)
      check(register_vector[case_regs - 1][63:32] == 32'(A_CTRL) && register_vector[case_regs - 1][0],
            $sformatf("%s: the last write is not CTRL with ENABLE", file));
    for (int k = 0; k < case_regs; k++)
      check(register_vector[k][63:44] == 0 && register_vector[k][33:32] == 0 && is_rw(register_vector[k][43:32]),
            $sformatf("%s: line %0d writes %h, which is no read-write register", file, k + 1, register_vector[k][63:32]));
    $display("case %s: %0d symbols, %0d samples, %0d register writes", name, case_n, case_s, case_regs);
  endtask

  // model scenario run

  // The snapshot is taken at some clk_smp edge inside the STATUS read, so ERR must hold one of the instants
  // that the status port showed during that read, in full width.
  task automatic check_err_snapshot();
    logic [31:0] value;
    logic [31:0] want;
    bit found;
    string shown;
    error_seen.delete();
    error_seen.push_back(error_shown);
    error_window = 1'b1;
    read_status(value);
    error_window = 1'b0;
    apb_rd(A_ERR, value);
    found = 1'b0;
    shown = "";
    foreach (error_seen[k]) begin
      want = error_seen[k] > 0 ? {error_vector[error_seen[k] - 1][15:0], error_vector[error_seen[k] - 1][31:16]} : 32'h0;
      shown = {shown, $sformatf(" %h", want)};
      if (value == want)
        found = 1'b1;
    end
    check(found, $sformatf("ERR %h is none of the model's instants shown during the STATUS read:%s", value, shown));
  endtask

  task automatic run_case(input string name, input bit workload, input bit slip);
    int written;
    int rp;
    int expect_rp;
    realtime stream_start;
    realtime stream_end;
    logic [31:0] value;
    real suppression;
    real ratio;
    longint end_cycle;
    logic [31:0] pres_aligned;
    logic [31:0] pres_slipped;
    logic [31:0] pres_back;
    bit all_valid;
    longint snapshot_cycle;

    step = {name, ": load"};
    load_case(name);
    if (failures > 0)
      return;
    full_reset();

    step = {name, ": uplink"};
    tx_run(TX_CONT, 1'b1, case_n);
    tx_wait_sent(case_n, "symbol load");
    tx_stop();

    step = {name, ": registers"};
    apb_wr(A_DELAY, 32'(case_delay));
    vector_start = -1;
    skip_from = 0;
    skip_to = 0;
    compared = 0;
    residuals_valid = 0;
    power_sample = 0;
    power_residual = 0;
    error_shown = 0;
    error_compared = 0;
    for (int k = 0; k < case_regs - 1; k++)
      apb_wr(register_vector[k][43:32], register_vector[k][31:0]);
    vector_armed = 1'b1;
    apb_wr(register_vector[case_regs - 1][43:32], register_vector[case_regs - 1][31:0]);

    step = {name, ": start"};
    begin
      realtime limit;
      limit = $realtime + 20000.0;
      while (vector_start < 0 && $realtime < limit)
        @(posedge clk_smp);
      if (vector_start < 0) begin
        fail("RUNNING never showed at a rising clk_sym_out edge");
        return;
      end
    end
    stream_start = $realtime;
    expect_run = RUN_ON;
    expect_no_error = 1'b1;

    if (workload) begin
      tx_measure_cycles = 0;
      tx_measure_fires = 0;
      tx_measure = 1'b1;
      tx_run(TX_CONT, 1'b0, -1);
    end

    end_cycle = vector_start + case_s + LAT_RES + 2;
    if (slip) begin
      step = {name, ": slip"};
      while (smp_count < vector_start + case_s / 3)
        @(posedge clk_smp);
      read_status(value);
      apb_rd(A_PRES, pres_aligned);
      skip_from = smp_count - vector_start - LAT_RES - 8;
      skip_to = case_s;
      apb_wr(A_CMD, 32'h1);
      while (smp_count < vector_start + 2 * case_s / 3)
        @(posedge clk_smp);
      read_status(value);
      apb_rd(A_PRES, pres_slipped);
      apb_wr(A_CMD, 32'h2);
      skip_to = smp_count - vector_start + 64;
      check(skip_to + 600 < case_s, "slip: too few samples left after the slip back");
    end

    if (!slip) begin
      step = {name, ": ERR snapshot"};
      while (smp_count < vector_start + case_s / 2)
        @(posedge clk_smp);
      check_err_snapshot();
    end

    step = {name, ": stream"};
    while (smp_count < end_cycle)
      @(posedge clk_smp);
    stream_end = $realtime;
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    vector_armed = 1'b0;
    if (workload) begin
      tx_measure = 1'b0;
      tx_stop();
    end

    step = {name, ": end"};
    all_valid = 1'b1;
    for (int k = 0; k < case_s; k++)
      if (!sample_vector[k][20])
        all_valid = 1'b0;
    check(compared > 0, "no residual was compared");
    check(error_compared > (slip ? case_s / 16 : case_s / 8), $sformatf("only %0d status error fields compared", error_compared));
    check(status_q[S_TLOCK] == info_vector[3][0] && status_q[S_CLOCK] == info_vector[3][1],
          $sformatf("lock flags at the end TLOCK %0d CLOCK %0d, model %0d %0d", status_q[S_TLOCK], status_q[S_CLOCK], info_vector[3][0], info_vector[3][1]));
    read_status(value);
    snapshot_cycle = smp_count;
    check(value[S_TLOCK] == info_vector[3][0] && value[S_CLOCK] == info_vector[3][1] && !value[S_BUF_ERR] && value[2:0] == 0,
          $sformatf("STATUS %h at the end: lock or buffer bits differ from the model (lock %0d)", value, info_vector[3]));
    if (!slip) begin
      apb_rd(A_PRES, value);
      check(value[23:0] == info_vector[5][23:0], $sformatf("final PRES %0d, model %0d", value[23:0], info_vector[5]));
      apb_rd(A_PSMP, value);
      check(value[23:0] == info_vector[6][23:0], $sformatf("final PSMP %0d, model %0d", value[23:0], info_vector[6]));
      apb_rd(A_PTR, value);
      written = int'(value[15:0]);
      rp = int'(value[31:16]);
      if (!workload)
        check(written == case_n, $sformatf("written count %0d, expected %0d", written, case_n));
      expect_rp = case_instants + int'((snapshot_cycle - vector_start - case_s) / 4);
      check(rp >= expect_rp - 16 && rp <= expect_rp + 16,
            $sformatf("RP %0d after the run, expected about %0d from %0d symbol instants", rp, expect_rp, case_instants));

      suppression = power_residual > 0 ? 10.0 * $log10(real'(power_sample) / real'(power_residual)) : 99.0;
      $display("%s: suppression %0.2f dB over the last quarter, model minimum %0.1f dB", name, suppression, real'(info_vector[4]) / 10.0);
      check(suppression * 10.0 >= real'(info_vector[4]), $sformatf("suppression %0.2f dB below the minimum %0.1f dB", suppression, real'(info_vector[4]) / 10.0));
    end else begin
      apb_rd(A_PRES, pres_back);
      $display("%s: PRES aligned %0d, one symbol off %0d, back %0d", name, pres_aligned, pres_slipped, pres_back);
      check(pres_slipped > 4 * pres_aligned, $sformatf("slip forward: PRES %0d, not above four times %0d", pres_slipped, pres_aligned));
      check(pres_back * 4 < pres_slipped, $sformatf("slip back: PRES %0d, not below a quarter of %0d", pres_back, pres_slipped));
    end

    if (workload) begin
      ratio = real'(residuals_valid) / real'(case_s);
      check(all_valid, "workload vectors hold invalid samples, so smp_per_cycle cannot reach 1.0");
      check(residuals_valid == case_s, $sformatf("%0d residuals with res_valid over %0d streaming cycles", residuals_valid, case_s));
      $display("FIGURE smp_per_cycle %0.4f", ratio);
      check(tx_measure_cycles >= 1000, $sformatf("uplink window of %0d clk_tx cycles is below 1000", tx_measure_cycles));
      ratio = tx_measure_cycles > 0 ? real'(tx_measure_fires) / real'(tx_measure_cycles) : 0.0;
      $display("FIGURE sym_per_txclk %0.4f", ratio);
      check(ratio >= 0.7, $sformatf("sym_per_txclk %0.4f below 0.7", ratio));
      $display("FIGURE stream_start_ns %0.1f", stream_start);
      $display("FIGURE stream_end_ns %0.1f", stream_end);
      $display("FIGURE cycles %0d", case_s);
    end
    $display("%s: %0d residuals compared", name, compared);
    vector_start = -1;
  endtask

  // register file

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] unmapped [20];
    logic [11:0] readonly [8];
    logic [11:0] rw_list [29];
    int written;
    int rp;
    int rp2;
    int count;
    real fraction;

    begin_test("apb", 2000.0);
    full_reset();
    shadow_reset();

    count = 0;
    for (int a = 0; a < 12'h128; a += 4)
      if (is_rw(12'(a))) begin
        rw_list[count] = 12'(a);
        count++;
      end
    check(count == 29, "register list");

    step = "reset values";
    check(status_q == 0, $sformatf("status port %h after reset", status_q));
    check_shadows("reset value");
    read_status(value);
    check(value[31:28] == 0 && value[4:0] == 0, $sformatf("STATUS %h after reset", value));
    apb_expect(A_PTR, 32'h0, 32'hFFFF_FFFF, "PTR after reset");
    apb_expect(A_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after reset");
    apb_expect(A_TINTEG, 32'h0, 32'hFFFF_FFFF, "TINTEG after reset");
    apb_expect(A_CINTEG, 32'h0, 32'hFFFF_FFFF, "CINTEG after reset");
    apb_expect(A_PRES, 32'h0, 32'h00FF_FFFF, "PRES after reset");
    apb_expect(A_PSMP, 32'h0, 32'h00FF_FFFF, "PSMP after reset");

    step = "read and write";
    for (int k = 0; k < count; k++) begin
      if (rw_list[k] == A_CTRL) begin
        apb_wr(A_CTRL, 32'hE);
        apb_expect(A_CTRL, 32'hE, 32'hFFFF_FFFF, "CTRL");
        apb_wr(A_CTRL, 32'hFFFF_FFF0);
        apb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
      end else begin
        value = $urandom;
        apb_wr(rw_list[k], value);
        apb_expect(rw_list[k], value & rw_mask(rw_list[k]), 32'hFFFF_FFFF, "read back");
        apb_wr(rw_list[k], ~value);
        apb_expect(rw_list[k], ~value & rw_mask(rw_list[k]), 32'hFFFF_FFFF, "read back inverted");
      end
    end
    for (int k = 0; k < count; k++)
      if (rw_list[k] != A_CTRL)
        apb_wr(rw_list[k], $urandom);
    check_shadows("distinct values");
    for (int t = EQ_TAPS; t < 4; t++)
      apb_expect(A_TAP + 12'(4 * t), 32'h0, 32'hFFFF_FFFF, "tap at or above EQ_TAPS");

    step = "pslverr";
    unmapped = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h090, 12'h0A0, 12'h0C0, 12'h0FC, 12'h11C, 12'h128,
                 12'h12C, 12'h140, 12'h180, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hA04, 12'hF00, 12'hFFC};
    readonly = '{A_STATUS, A_PTR, A_ERR, A_TINTEG, A_CINTEG, A_PRES, A_PSMP, A_DBG_DATA};
    for (int k = 0; k < 20; k++) begin
      apb_expect_err(1'b0, unmapped[k], "unmapped address");
      apb_expect_err(1'b1, unmapped[k], "unmapped address");
    end
    for (int k = 0; k < 8; k++)
      apb_expect_err(1'b1, readonly[k], "read-only register");
    check_shadows("after refused writes");
    read_status(value);
    check(value[31:28] == 0 && value[4:0] == 0, $sformatf("STATUS %h after refused writes", value));

    step = "power estimates";
    expect_psmp = 0;
    power_track = 1'b1;
    smp_mode = SMP_RANDOM;
    pass_check_from_now(0);
    repeat (1500) @(posedge clk_smp);
    smp_mode = SMP_IDLE;
    power_track = 1'b0;
    repeat (LAT_RES + 30) @(posedge clk_smp);
    read_status(value);
    apb_expect(A_PSMP, 32'(expect_psmp), 32'h00FF_FFFF, "PSMP over 1,500 samples");
    apb_expect(A_PRES, 32'(expect_psmp), 32'h00FF_FFFF, "PRES equals PSMP while the echo is zero");

    step = "uplink words";
    tx_run(TX_CONT, 1'b0, 256);
    tx_wait_sent(256, "uplink");
    tx_stop();
    repeat (20) @(posedge clk_smp);
    for (int w = 0; w < 32; w++)
      dbg_check(w, "debug read");
    read_ptr(written, rp);
    check(written == 256, $sformatf("written count %0d after 256 symbols", written));

    step = "ctrl load";
    smp_mode = SMP_RANDOM;
    pick_config();
    cfg_tstep = 32'h0;
    cfg_delay = 16'd200;
    write_config(1'b0);
    pass_check_from_now(0);
    enable_and_wait(RUN_CTRL, "enable with TSTEP 0");
    expect_run = RUN_ON;
    expect_no_error = 1'b1;
    apb_expect(A_CTRL, RUN_CTRL, 32'hFFFF_FFFF, "CTRL while running");
    read_ptr(written, rp);
    check(rp == 56, $sformatf("RP %0d with TSTEP 0, expected WP - DELAY = 56", rp));
    apb_expect_err(1'b0, A_DBG_DATA, "DBG_DATA while enabled");
    for (int v = 0; v < 16; v++)
      apb_wr(A_MAP + 12'(4 * v), 32'(cfg_map[v]));
    repeat (400) @(posedge clk_smp);

    step = "slip forward";
    apb_wr(A_CMD, 32'h1);
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(rp == 57, $sformatf("RP %0d after one SLIP_FWD, expected 57", rp));
    apb_wr(A_CMD, 32'h1);
    apb_wr(A_CMD, 32'h1);
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(rp == 59, $sformatf("RP %0d after two more SLIP_FWD, expected 59", rp));

    step = "map load";
    expect_run = RUN_ANY;
    disable_and_wait("disable");
    apb_rd(A_DBG_DATA, data);
    check_mode = CHECK_NONE;
    enable_and_wait(RUN_CTRL, "enable with the map loaded");
    expect_run = RUN_ON;
    repeat (40) @(posedge clk_smp);
    count_diffs(600, fraction);
    check(fraction > 0.5, $sformatf("only %0.2f of the residuals differ from the samples with a loaded map", fraction));

    step = "status snapshot";
    expect_run = RUN_ANY;
    disable_and_wait("disable");
    cfg_tstep = 32'h4000_0000;
    cfg_delay = 16'd64;
    write_config(1'b1);
    tx_run(TX_CONT, 1'b0, -1);
    repeat (200) @(posedge clk_tx);
    enable_and_wait(RUN_CTRL, "enable with nominal TSTEP");
    expect_run = RUN_ON;
    read_status(value);
    apb_rd(A_PTR, value);
    rp = int'(value[31:16]);
    #2000;
    apb_rd(A_PTR, value);
    rp2 = int'(value[31:16]);
    check(rp == rp2, $sformatf("PTR moved from RP %0d to %0d without a STATUS read", rp, rp2));
    read_status(value);
    apb_rd(A_PTR, value);
    rp2 = int'(value[31:16]);
    check(rp2 - rp >= 30 && rp2 - rp <= 80, $sformatf("RP advanced by %0d over 2 us at 21 Msym/s", rp2 - rp));
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    disable_and_wait("disable");
    tx_stop();
    apb_wr(A_CMD, 32'h1);

    check_mode = CHECK_NONE;
    smp_mode = SMP_IDLE;
  endtask

  task automatic finish_test();
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    check_mode = CHECK_NONE;
    smp_mode = SMP_IDLE;
    tx_mode = TX_IDLE;
    step = "done";
    $display("test %s done", test_name);
  endtask

  // uplink port

  task automatic test_uplink();
    logic [31:0] value;
    int written;
    int rp;
    longint base;
    real ratio;
    int extra;

    begin_test("uplink", 1000.0);
    tx_run(TX_CONT, 1'b0, -1);
    full_reset();

    step = "continuous";
    tx_run(TX_CONT, 1'b0, 2000);
    tx_measure_cycles = 0;
    tx_measure_fires = 0;
    tx_measure = 1'b1;
    tx_wait_sent(2000, "continuous");
    tx_measure = 1'b0;
    ratio = real'(tx_measure_fires) / real'(tx_measure_cycles);
    check(ratio == 1.0, $sformatf("%0d of %0d cycles with tx_valid accepted", tx_measure_fires, tx_measure_cycles));

    step = "bursts of eight";
    base = tx_count;
    tx_run(TX_BURST, 1'b0, 800);
    tx_wait_sent(800, "bursts");
    ratio = 800.0 / real'(tx_count - base);
    check(ratio > 0.68 && ratio < 0.72, $sformatf("burst pattern ran at %0.3f symbols a cycle", ratio));

    step = "random gaps";
    tx_run(TX_RANDOM, 1'b0, 403);
    tx_wait_sent(403, "random");
    tx_stop();
    extra = int'((11 - accepted % 8) % 8);
    if (extra > 0) begin
      tx_run(TX_CONT, 1'b0, extra);
      tx_wait_sent(extra, "partial word");
      tx_stop();
    end
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(written == (accepted / 8) * 8 && accepted % 8 != 0, $sformatf("written count %0d with %0d symbols accepted", written, accepted));
    tx_run(TX_CONT, 1'b0, 8 - accepted % 8);
    tx_wait_sent(8 - accepted % 8, "word completion");
    tx_stop();
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(written == (accepted / 8) * 8, $sformatf("written count %0d with %0d symbols accepted", written, accepted));

    step = "debug read";
    for (int w = 0; w < accepted / 8; w += 7)
      dbg_check(w, "uplink word");
    dbg_check(int'(accepted / 8) - 1, "uplink word");

    step = "rst_tx_n";
    tx_run(TX_RANDOM, 1'b0, -1);
    repeat (37) @(posedge clk_tx);
    reset_assert(1'b0, 1'b1, 1'b0);
    #400;
    read_status(value);
    check(value[S_TX_IN_RST] == 1'b1, $sformatf("STATUS %h without TX_IN_RESET during rst_tx_n", value));
    #200;
    reset_release(1'b0, 1'b1, 1'b0);
    tx_run(TX_CONT, 1'b0, 96);
    tx_wait_sent(96, "after rst_tx_n");
    tx_stop();
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(written == 96, $sformatf("written count %0d after rst_tx_n and 96 symbols", written));
    read_status(value);
    check(value[S_TX_IN_RST] == 1'b0, $sformatf("STATUS %h with TX_IN_RESET after its release", value));
    for (int w = 0; w < 12; w++)
      dbg_check(w, "word written after rst_tx_n");

    step = "other resets";
    tx_run(TX_CONT, 1'b0, -1);
    repeat (10) @(posedge clk_tx);
    reset_pulse(1'b1, 1'b0, 1'b0);
    repeat (10) @(posedge clk_tx);
    reset_pulse(1'b0, 1'b0, 1'b1);
    repeat (40) @(posedge clk_tx);
    tx_stop();
    finish_test();
  endtask

  // history buffer errors

  // FULL is left open within 64 symbols of 32,768
  task automatic check_full_bits(input logic [31:0] value, input string what);
    if (accepted < 32768 - 64 || accepted >= 32768 + 64)
      check(value[S_FULL] == (accepted >= 32768), $sformatf("%s: STATUS %h, FULL should be %0d after %0d symbols",
                                                            what, value, accepted >= 32768, accepted));
    check(!value[S_TX_IN_RST], $sformatf("%s: STATUS %h shows TX_IN_RESET outside rst_tx_n", what, value));
  endtask

  task automatic expect_error(input int bit_index, input string what, input real limit_ns = 20000.0);
    logic [31:0] value;
    if (expect_run != RUN_OFF)
      expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    wait_status(S_BUF_ERR, 1'b1, limit_ns, what);
    error_accepted = accepted;
    repeat (8) @(posedge clk_smp);
    check(!status_q[S_RUNNING], $sformatf("%s: RUNNING still high a clk_sym cycle after BUF_ERR", what));
    pass_check_from_now(64);
    repeat (200) @(posedge clk_smp);
    read_status(value);
    check(value[S_BUF_ERR] && value[bit_index] && !value[S_RUNNING],
          $sformatf("%s: STATUS %h, expected BUF_ERR and bit %0d", what, value, bit_index));
    check(value[2:0] == 3'(1 << bit_index) || bit_index == S_TX_RESET,
          $sformatf("%s: STATUS %h has other error bits", what, value));
    check_full_bits(value, what);
    apb_wr(A_CTRL, 32'h0);
    repeat (60) @(posedge clk_smp);
    read_status(value);
    check(value[bit_index], $sformatf("%s: the error bit did not stay set after the disable (STATUS %h)", what, value));
    check_full_bits(value, what);
    check_mode = CHECK_NONE;
    expect_run = RUN_ANY;
  endtask

  task automatic recover(input string what);
    logic [31:0] value;
    enable_and_wait(RUN_CTRL, what);
    read_status(value);
    check(!value[S_BUF_ERR] && value[2:0] == 0, $sformatf("%s: STATUS %h still shows an error after the enable", what, value));
    expect_run = RUN_ON;
    expect_no_error = 1'b1;
  endtask

  task automatic wait_written(input longint count);
    realtime limit;
    limit = $realtime + (count - accepted + 100) * tx_period * 1.2 + 2000.0;
    while (accepted < count) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        fail($sformatf("uplink stalled at %0d of %0d symbols", accepted, count));
        return;
      end
    end
  endtask

  task automatic test_buffer();
    logic [31:0] value;
    int written;
    int rp;

    begin_test("buffer", 6000.0);
    full_reset();
    smp_mode = SMP_RANDOM;
    pick_config();
    cfg_tstep = 32'h4000_0000;

    step = "reader runs into the writer";
    tx_run(TX_CONT, 1'b0, 200);
    tx_wait_sent(200, "uplink");
    tx_stop();
    cfg_delay = 16'd100;
    write_config(1'b1);
    enable_and_wait(RUN_CTRL, "enable");
    expect_error(S_UNDERFLOW, "UNDERFLOW as RP reaches WP");
    read_ptr(written, rp);
    check(written - rp < MARGIN && written - rp > 16, $sformatf("underflow at WP %0d, RP %0d", written, rp));

    step = "delay inside the margin";
    tx_run(TX_BURST, 1'b0, -1);
    repeat (300) @(posedge clk_tx);
    apb_wr(A_DELAY, 32'd32);
    apb_wr(A_CTRL, RUN_CTRL);
    expect_error(S_UNDERFLOW, "UNDERFLOW with DELAY 32");

    step = "delay near the margin";
    apb_wr(A_DELAY, 32'd64);
    recover("enable with DELAY 64");
    hold_status(S_RUNNING, 1'b1, 20000.0, "DELAY 64 at 21 Msym/s");

    step = "rst_tx_n below 32,768";
    read_ptr(written, rp);
    check(rp < 32768, "RP below 32,768");
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    reset_pulse(1'b0, 1'b1, 1'b0);
    expect_error(S_TX_RESET, "TX_RESET with RP below 32,768", 4000.0);

    step = "unwritten symbols";
    tx_run(TX_CONT, 1'b0, -1);
    wait_written(5000);
    apb_wr(A_DELAY, 32'd20000);
    expect_run = RUN_OFF;
    apb_wr(A_CTRL, RUN_CTRL);
    expect_error(S_UNDERFLOW, "UNDERFLOW 5,000 symbols after rst_tx_n with DELAY 20,000");

    step = "recovery";
    apb_wr(A_DELAY, 32'd64);
    recover("enable after UNDERFLOW");
    repeat (400) @(posedge clk_smp);
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    disable_and_wait("disable");

    step = "FULL";
    wait_written(32000);
    read_status(value);
    check(!value[S_FULL], $sformatf("FULL set at %0d written symbols", accepted));

    step = "overflow";
    wait_written(32712);
    apb_wr(A_DELAY, 32'd32680);
    recover("enable with DELAY 32,680");
    expect_error(S_OVERFLOW, "OVERFLOW as WP laps RP");
    read_ptr(written, rp);
    check(error_accepted - rp > 32768 - MARGIN && error_accepted - rp <= 32768,
          $sformatf("OVERFLOW seen with %0d symbols accepted and RP %0d", error_accepted, rp));
    read_status(value);
    check(value[S_FULL], $sformatf("FULL clear after %0d written symbols", accepted));

    step = "rst_tx_n above 32,768";
    wait_written(33280);
    apb_wr(A_DELAY, 32'd64);
    recover("enable with RP above 32,768");
    read_ptr(written, rp);
    check(rp >= 32768 && written == 32768, $sformatf("RP %0d and written count %0d, expected above 32,768 and FULL", rp, written));
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    reset_assert(1'b0, 1'b1, 1'b0);
    #100;
    read_status(value);
    check(value[S_TX_IN_RST] && !value[S_FULL] && value[1:0] == 0,
          $sformatf("STATUS %h during rst_tx_n, expected TX_IN_RESET and FULL clear", value));
    reset_release(1'b0, 1'b1, 1'b0);
    expect_error(S_TX_RESET, "TX_RESET with RP above 32,768", 4000.0);
    read_status(value);
    check(!value[S_FULL], $sformatf("FULL still set after rst_tx_n (STATUS %h)", value));

    step = "every bank";
    tx_stop();
    repeat (20) @(posedge clk_smp);
    for (int bank = 0; bank < 8; bank++) begin
      dbg_check(bank * 512 + 37 + bank, "bank read");
      dbg_check(bank * 512 + 500 - bank, "bank read");
    end

    step = "recovery after TX_RESET";
    tx_run(TX_CONT, 1'b0, -1);
    wait_written(accepted + 200);
    recover("enable after TX_RESET");
    repeat (800) @(posedge clk_smp);
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    disable_and_wait("disable");

    // wrapped buffer across rst_n alone
    step = "rst_n alone after 40,000 symbols";
    tx_stop();
    reset_pulse(1'b0, 1'b1, 1'b0);
    tx_run(TX_CONT, 1'b0, 40000);
    tx_wait_sent(40000, "40,000 symbols");
    tx_stop();
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(written == 32768, $sformatf("written count %0d after 40,000 symbols, expected 32,768", written));
    reset_pulse(1'b1, 1'b0, 1'b0);
    apb_core(1'b0, A_STATUS, 32'h0, value, 1'b1);
    check(value[S_FULL] && value[2:0] == 0 && !value[S_BUF_ERR], $sformatf("STATUS %h after rst_n alone, expected FULL", value));
    apb_rd(A_PTR, value);
    check(value[15:0] == 16'd32768, $sformatf("PTR %h after rst_n alone, expected a written count of 32,768", value));
    apb_wr(A_DELAY, 32'd16000);
    recover("enable with DELAY 16,000 after rst_n alone");
    read_ptr(written, rp);
    check(rp >= 24000 && rp < 24000 + 200, $sformatf("RP %0d with WP 40,000 and DELAY 16,000", rp));
    hold_status(S_RUNNING, 1'b1, 5000.0, "DELAY 16,000 after rst_n alone");
    read_status(value);
    check(value[S_FULL] && value[2:0] == 0, $sformatf("STATUS %h while running after rst_n alone", value));
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;
    disable_and_wait("disable");

    step = "rst_tx_n alone after 40,000 symbols";
    reset_pulse(1'b0, 1'b1, 1'b0);
    tx_run(TX_CONT, 1'b0, 200);
    tx_wait_sent(200, "200 symbols");
    tx_stop();
    repeat (20) @(posedge clk_smp);
    read_ptr(written, rp);
    check(written == 200, $sformatf("written count %0d after rst_tx_n and 200 symbols", written));
    read_status(value);
    check(!value[S_FULL] && value[2:0] == 0, $sformatf("STATUS %h after rst_tx_n alone, expected FULL clear", value));
    apb_wr(A_DELAY, 32'd1000);
    expect_run = RUN_OFF;
    apb_wr(A_CTRL, RUN_CTRL);
    expect_error(S_UNDERFLOW, "UNDERFLOW with DELAY 1,000 over 200 written symbols");
    finish_test();
  endtask

  // resets

  task automatic traffic_setup();
    full_reset();
    smp_mode = SMP_RANDOM;
    pick_config();
    cfg_tstep = 32'h4000_0000;
    cfg_delay = 16'd64;
    write_config(1'b1);
    tx_run(TX_CONT, 1'b0, -1);
    wait_written(accepted + 128);
  endtask

  task automatic stop_canceller();
    if (status_q[S_RUNNING] || status_q[S_BUF_ERR] || shadow[A_CTRL / 4][0]) begin
      apb_wr(A_CTRL, 32'h0);
      wait_status(S_RUNNING, 1'b0, 4000.0, "disable");
    end
  endtask

  task automatic ensure_running();
    if (!status_q[S_RUNNING] || status_q[S_BUF_ERR]) begin
      stop_canceller();
      wait_written(accepted + 100);
      enable_and_wait(RUN_CTRL, "enable");
    end
  endtask

  task automatic written_near(input string what);
    int written;
    int rp;
    read_ptr(written, rp);
    check(written <= (accepted / 8) * 8 && written + 80 >= (accepted / 8) * 8,
          $sformatf("%s: written count %0d, the bench has %0d symbols accepted", what, written, accepted));
  endtask

  task automatic resets_mid_traffic(input int kind, input int writes);
    logic [31:0] value;
    logic [31:0] data;
    bit err;
    bit aborted;
    real fraction;
    int hold_cycles;

    step = $sformatf("reset kind %0d after %0d control writes, mid-traffic", kind, writes);
    hold_cycles = int'(fill_ns / smp_period);

    // control writes counted from a presetn, the last one an enable
    stop_canceller();
    reset_pulse(1'b0, 1'b0, 1'b1);
    repeat (4) @(posedge pclk);
    write_config(1'b1);
    if (writes == 2)
      apb_wr(A_CTRL, 32'h0);
    wait_written(accepted + 100);
    enable_and_wait(RUN_CTRL, "enable");
    expect_run = RUN_ON;
    expect_no_error = 1'b1;
    #($urandom_range(0, 900) * 1.0 + 0.37);
    expect_run = RUN_ANY;
    expect_no_error = 1'b0;

    case (kind)
      K_APB: begin
        fork
          apb(1'b0, A_DELAY, 32'h0, data, err, aborted);
          begin
            #(apb_period * 1.3);
            reset_pulse(1'b0, 1'b0, 1'b1);
          end
        join
        check(aborted, "presetn did not cut the transfer in progress");
        apb(1'b0, A_DELAY, 32'h0, data, err, aborted, 1'b1);
        check(!err && !aborted && data == 0, $sformatf("first access after presetn: DELAY %h, pslverr %0d", data, err));
        expect_run = RUN_ON;
        expect_no_error = 1'b1;
        count_diffs(hold_cycles, fraction);
        check(fraction > 0.5, $sformatf("echo gone after presetn alone (%0.2f of residuals differ)", fraction));
        check_shadows("shadows after presetn");
        expect_run = RUN_ANY;
        expect_no_error = 1'b0;
        write_config(1'b1);
      end
      K_CORE: begin
        fork
          reset_pulse(1'b1, 1'b0, 1'b0);
          begin
            #30;
            apb(1'b0, A_STATUS, 32'h0, data, err, aborted);
            check(err, "STATUS read during rst_n ended without pslverr");
          end
        join
        apb_core(1'b0, A_STATUS, 32'h0, value, 1'b1);
        check(value[31:28] == 0 && value[2:0] == 0, $sformatf("STATUS %h right after rst_n", value));
        expect_run = RUN_OFF;
        pass_check_from_now(64);
        repeat (hold_cycles) @(posedge clk_smp);
        expect_run = RUN_ANY;
        check_mode = CHECK_NONE;
        check_shadows("shadows after rst_n");
        written_near("after rst_n alone");
      end
      K_TX: begin
        reset_pulse(1'b0, 1'b1, 1'b0);
        wait_status(S_BUF_ERR, 1'b1, 4000.0, "TX_RESET after rst_tx_n");
        expect_run = RUN_OFF;
        pass_check_from_now(64);
        repeat (hold_cycles) @(posedge clk_smp);
        read_status(value);
        check(value[S_TX_RESET] && !value[S_TX_IN_RST], $sformatf("STATUS %h after rst_tx_n", value));
        expect_run = RUN_ANY;
        check_mode = CHECK_NONE;
        check_shadows("shadows after rst_tx_n");
        stop_canceller();
        written_near("after rst_tx_n");
        for (int w = 0; w < 6; w++)
          dbg_check(w, "word written after rst_tx_n");
      end
      default: begin
        reset_pulse(1'b1, 1'b1, 1'b1);
        apb(1'b0, A_DELAY, 32'h0, data, err, aborted, 1'b1);
        check(!err && !aborted && data == 0, $sformatf("first access after all resets: DELAY %h, pslverr %0d", data, err));
        apb_core(1'b0, A_STATUS, 32'h0, value);
        check(value[31:28] == 0 && value[4:0] == 0, $sformatf("STATUS %h after all resets", value));
        expect_run = RUN_OFF;
        pass_check_from_now(64);
        repeat (hold_cycles) @(posedge clk_smp);
        expect_run = RUN_ANY;
        check_mode = CHECK_NONE;
        check_shadows("shadows after all resets");
        written_near("after all resets");
        write_config(1'b1);
      end
    endcase
  endtask

  task automatic transfer(input int xfer, output logic [31:0] rdata, output bit err, output bit aborted,
                          input bit now);
    case (xfer)
      X_CTRL: apb(1'b1, A_CTRL, xfer_ctrl, rdata, err, aborted, now);
      X_STATUS: apb(1'b0, A_STATUS, 32'h0, rdata, err, aborted, now);
      default: apb(1'b0, A_DBG_DATA, 32'h0, rdata, err, aborted, now);
    endcase
  endtask

  task automatic base_state(input int kind, input int xfer, input int word);
    if (shadow[A_DELAY / 4] != 32'(cfg_delay) || shadow[A_MAP / 4] != 32'(cfg_map[0]))
      write_config(1'b1);
    if (xfer == X_DBG) begin
      if (shadow[A_DBG_ADDR / 4] != 32'(word))
        apb_wr(A_DBG_ADDR, 32'(word));
      stop_canceller();
    end else if (xfer == X_STATUS || kind == K_APB) begin
      ensure_running();
    end else begin
      stop_canceller();
      wait_written(accepted + 80);
    end
    repeat (4) @(posedge pclk);
  endtask

  task automatic reset_in_transfer(input int kind, input int xfer);
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit aborted;
    real length;
    real offset;
    realtime start;
    int word;
    int steps;
    int hold_cycles;
    bit core;
    bit tx;
    bit bus;
    int done_ok;
    int done_err;
    int done_cut;

    core = kind == K_CORE || kind == K_ALL;
    tx = kind == K_TX || kind == K_ALL;
    bus = kind == K_APB || kind == K_ALL;
    word = 300 + 50 * xfer;
    hold_cycles = int'(fill_ns / smp_period);
    if (xfer == X_DBG)
      tx_stop();
    else
      tx_run(TX_CONT, 1'b0, -1);

    // length of the transfer without a reset
    step = $sformatf("reset kind %0d in transfer %0d: length", kind, xfer);
    base_state(kind, xfer, word);
    xfer_ctrl = RUN_CTRL;
    @(posedge pclk);
    #(apb_drive);
    start = $realtime;
    transfer(xfer, rdata, err, aborted, 1'b1);
    length = $realtime - start;
    check(!err && !aborted, $sformatf("transfer %0d ended with pslverr without a reset", xfer));
    steps = int'((length + 2.0 * apb_period) / (0.9 * smp_period)) + 1;
    done_ok = 0;
    done_err = 0;
    done_cut = 0;

    for (int k = 0; k < steps; k++) begin
      offset = k * 0.9 * smp_period + 0.05;
      step = $sformatf("reset kind %0d in transfer %0d, %0.1f ns into it", kind, xfer, offset);
      base_state(kind, xfer, word);
      xfer_ctrl = (xfer == X_CTRL && kind == K_APB) ? RUN_CTRL ^ (32'(k % 2) << 1) : RUN_CTRL;
      @(posedge pclk);
      #(apb_drive);
      fork
        transfer(xfer, rdata, err, aborted, 1'b1);
        begin
          #(offset);
          reset_pulse(core, tx, bus);
        end
      join

      // outcome of the transfer
      if (aborted)
        done_cut++;
      else if (err)
        done_err++;
      else
        done_ok++;
      if (!bus)
        check(!aborted, "transfer cut without presetn");
      if (!core && !bus)
        check(!err, "transfer ended with pslverr during rst_tx_n alone");
      if (xfer == X_DBG && !err && !aborted)
        check(rdata == mirror[word], $sformatf("DBG_DATA %h around a reset, expected %h", rdata, mirror[word]));
      if (xfer == X_STATUS && !err && !aborted && !tx)
        check(!rdata[S_BUF_ERR] && rdata[2:0] == 0, $sformatf("STATUS %h around a reset", rdata));

      // first access after the reset
      if (kind == K_APB && xfer == X_STATUS) begin
        apb(1'b0, A_STATUS, 32'h0, value, err, aborted, 1'b1);
        check(!err && !aborted && value[S_RUNNING] && !value[S_BUF_ERR], $sformatf("first STATUS after presetn %h, pslverr %0d", value, err));
      end else if (bus) begin
        apb(1'b0, xfer == X_DBG ? A_DBG_ADDR : (xfer == X_CTRL ? A_CTRL : A_DELAY), 32'h0, value, err, aborted, 1'b1);
        check(!err && !aborted && value == 0, $sformatf("first read after presetn gave %h, pslverr %0d", value, err));
      end else if (kind == K_CORE && xfer == X_DBG) begin
        apb_core(1'b0, A_DBG_DATA, 32'h0, value, 1'b1);
        check(value == mirror[word], $sformatf("first DBG_DATA after rst_n %h, expected %h", value, mirror[word]));
      end else if (kind == K_CORE) begin
        apb_core(1'b0, A_STATUS, 32'h0, value, 1'b1);
        check(value[31:28] == 0 && value[2:0] == 0, $sformatf("first STATUS after rst_n %h", value));
      end else if (xfer == X_DBG) begin
        apb(1'b0, A_DBG_DATA, 32'h0, value, err, aborted, 1'b1);
        check(!err && value == mirror[word], $sformatf("first DBG_DATA after rst_tx_n %h, expected %h, pslverr %0d", value, mirror[word], err));
      end else begin
        apb(1'b0, A_STATUS, 32'h0, value, err, aborted, 1'b1);
        check(!err, "first STATUS read after rst_tx_n ended with pslverr");
      end

      // what must hold afterwards
      if (core) begin
        expect_run = RUN_OFF;
        repeat (hold_cycles) @(posedge clk_smp);
        expect_run = RUN_ANY;
      end else if (kind == K_APB && xfer != X_DBG) begin
        wait_status(S_RUNNING, 1'b1, fill_ns, "canceller after presetn alone");
        hold_status(S_RUNNING, 1'b1, 1000.0, "canceller after presetn alone");
        check(!status_q[S_BUF_ERR], "BUF_ERR after presetn alone");
      end else if (kind == K_TX && xfer != X_DBG) begin
        repeat (int'(1000.0 / smp_period)) @(posedge clk_smp);
        read_status(value);
        check(value[S_BUF_ERR] && !value[S_RUNNING] && (value[S_TX_RESET] || value[S_UNDERFLOW]) && !value[S_TX_IN_RST],
              $sformatf("STATUS %h after rst_tx_n with the canceller enabled", value));
      end
      if (xfer == X_DBG) begin
        if (bus)
          apb_wr(A_DBG_ADDR, 32'(word));
        apb_core(1'b0, A_DBG_DATA, 32'h0, value);
        check(value == mirror[word], $sformatf("DBG_DATA %h after a reset, expected %h", value, mirror[word]));
      end
    end
    $display("reset kind %0d in transfer %0d (%0.0f ns): %0d offsets, %0d OKAY, %0d pslverr, %0d cut by presetn",
             kind, xfer, length, steps, done_ok, done_err, done_cut);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit err;
    bit aborted;
    logic [11:0] during [5];
    bit write;

    begin_test("resets", 8000.0);

    step = "mid-traffic";
    traffic_setup();
    for (int kind = 0; kind < 4; kind++) begin
      resets_mid_traffic(kind, 1);
      resets_mid_traffic(kind, 2);
    end

    step = "in transfers";
    tx_run(TX_CONT, 1'b0, -1);
    wait_written(3000);
    for (int kind = 0; kind < 4; kind++)
      for (int xfer = 0; xfer < 3; xfer++)
        reset_in_transfer(kind, xfer);

    step = "clk_sym_out under rst_n";
    tx_run(TX_CONT, 1'b0, -1);
    during = '{A_CTRL, A_STATUS, A_DBG_DATA, A_CMD, A_DELAY};
    for (int k = 0; k < 10; k++) begin
      @(posedge clk_sym_out);
      #((k % 4) * smp_period + (k < 4 ? 0.3 : smp_period / 2.0));
      write = during[k % 5] == A_CTRL || during[k % 5] == A_CMD || during[k % 5] == A_DELAY;
      fork
        reset_pulse(1'b1, 1'b0, 1'b0);
        begin
          #(apb_period * 0.7);
          apb(write, during[k % 5], during[k % 5] == A_DELAY ? 32'(cfg_delay) : 32'h1, data, err, aborted);
          if (during[k % 5] == A_DELAY)
            check(!err, "DELAY write during rst_n ended with pslverr");
          else
            check(err, $sformatf("access to %h during rst_n ended without pslverr", during[k % 5]));
          check(!rst_n, $sformatf("access to %h during rst_n did not end before the release", during[k % 5]));
        end
      join
      repeat (12) @(posedge clk_smp);
      check($realtime - sym_change_t < 8.0 * smp_period, "clk_sym_out did not resume after rst_n");
    end
    apb_expect(A_DELAY, 32'(cfg_delay), 32'hFFFF_FFFF, "DELAY written during rst_n");
    tx_stop();
    finish_test();
  endtask

  // underflow margin

  // The uplink is held while CTRL loads, so that RP0 = 256 - DELAY is known.
  task automatic run_margin(input int delay, input real rate = 0.7);
    logic [31:0] value;
    realtime limit;
    bit underflow;

    step = $sformatf("DELAY %0d: setup", delay);
    full_reset();
    tx_run(TX_CONT, 1'b1, 256, 0, 256 - delay);
    tx_wait_sent(256, "history before the enable");
    tx_stop();
    repeat (20) @(posedge clk_smp);
    for (int k = 0; k < case_regs - 1; k++)
      apb_wr(register_vector[k][43:32], register_vector[k][31:0]);
    apb_wr(A_DELAY, 32'(delay));
    vector_start = -1;
    compared = 0;
    stopped = 0;
    buf_err_at = -1;
    margin_rp0 = 256 - delay;
    margin_shown = 0;
    distance_min = delay;
    margin_mode = 1'b1;
    vector_armed = delay >= MARGIN;

    step = $sformatf("DELAY %0d: run", delay);
    if (delay < MARGIN) begin
      expect_run = RUN_OFF;
      apb_wr(A_CTRL, register_vector[case_regs - 1][31:0]);
      tx_run(TX_BURST, 1'b1, case_n - delay, delay);
      expect_error(S_UNDERFLOW, $sformatf("UNDERFLOW with DELAY %0d", delay), 4000.0);
      $display("DELAY %0d: UNDERFLOW at the enable", delay);
    end else begin
      apb_wr(A_CTRL, register_vector[case_regs - 1][31:0]);
      burst_rate = rate;
      tx_run(TX_BURST, 1'b1, case_n - delay, delay);
      limit = $realtime + 4000.0;
      while (vector_start < 0 && !status_q[S_BUF_ERR] && $realtime < limit)
        @(posedge clk_smp);
      if (vector_start < 0) begin
        fail($sformatf("DELAY %0d: the canceller never ran, status %h", delay, status_q));
      end else begin
        while (smp_count < vector_start + case_s + LAT_RES + 2)
          @(posedge clk_smp);
        underflow = buf_err_at >= 0;
        read_status(value);

        // The read side may not yet see the last complete word, and the bench's RP count may trail the window
        // by two symbols, so the error is placed within those bounds of the margin.
        if (underflow) begin
          check(value[S_BUF_ERR] && value[4:0] == 5'b00001 && !value[S_RUNNING],
                $sformatf("DELAY %0d: STATUS %h after BUF_ERR, expected UNDERFLOW alone", delay, value));
          check(distance_min < MARGIN + 10,
                $sformatf("DELAY %0d: UNDERFLOW, but the uplink stayed %0d symbols ahead of the window", delay, distance_min));
        end else begin
          check(!value[S_BUF_ERR] && value[4:0] == 0 && value[S_RUNNING],
                $sformatf("DELAY %0d: STATUS %h at the end, expected a clean run", delay, value));
        end
        check(distance_min > MARGIN - 3,
              $sformatf("DELAY %0d: the window came within %0d symbols of the uplink without UNDERFLOW", delay, distance_min));
        check(compared > 0, "no residual was compared");
        $display("DELAY %0d at %0.1f Msym/s: least distance %0d symbols, %s, %0d residuals compared, %0d with the echo stopped",
                 delay, 30.0 * rate, distance_min, underflow ? $sformatf("UNDERFLOW at n = %0d", buf_err_at - vector_start) : "no error",
                 compared, stopped);
      end
      apb_wr(A_CTRL, 32'h0);
    end
    burst_rate = 0.7;
    margin_mode = 1'b0;
    vector_armed = 1'b0;
    vector_start = -1;
    expect_run = RUN_ANY;
    tx_stop();
  endtask

  task automatic test_margin();
    int delays [9];
    begin_test("margin", 1500.0);
    load_case("frozen_ph4");
    delays = '{39, 40, 41, 42, 44, 46, 48, 52, 64};
    foreach (delays[k])
      run_margin(delays[k]);
    run_margin(64, 0.6);
    finish_test();
  endtask

  // test mode

  task automatic write_words_to(input int last_word);
    longint count;
    count = 8 * (last_word + 1) - accepted;
    if (count > 0) begin
      tx_run(TX_CONT, 1'b1, count);
      tx_wait_sent(count, "uplink in test mode");
      tx_stop();
    end
    repeat (20) @(posedge clk_smp);
  endtask

  task automatic test_scan_mode();
    logic [31:0] data;
    logic [31:0] base_word;
    logic [31:0] pattern;
    bit err;
    bit aborted;

    begin_test("testmode", 400.0);
    full_reset();

    // test mode breaks the clk_sym_out and tx_ready rules, so those checks are off
    step = "resets in test mode";
    pulse_armed = 1'b0;
    tx_armed = 1'b0;
    reset_assert(1'b1, 1'b1, 1'b1);
    test_mode = 1'b1;
    #200;
    reset_release(1'b1, 1'b1, 1'b1);
    apb(1'b1, A_DELAY, 32'h0000_1234, data, err, aborted, 1'b1);
    check(!err && !aborted, $sformatf("DELAY write at the release of presetn in test mode: pslverr %0d, aborted %0d", err, aborted));
    apb_expect(A_DELAY, 32'h0000_1234, 32'hFFFF_FFFF, "DELAY in test mode");
    check_shadows("shadows in test mode");

    // write address seen through the bypass
    step = "write side observed in test mode";
    pattern = $urandom;
    for (int k = 0; k < 8 * 260; k++)
      symbol_vector[k] = 32'(pattern[4 * (k % 8) +: 4]);
    apb_wr(A_DBG_ADDR, 32'h0);
    write_words_to(0);
    apb_rd(A_DBG_DATA, base_word);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      write_words_to(1 << bit_index);
      apb_rd(A_DBG_DATA, data);
      check(data != base_word, $sformatf("DBG_DATA %h in test mode is the same after writes to word 0 and word %0d",
                                         data, 1 << bit_index));
    end

    // rst_n with clk_smp held, as a tester applies it
    // The last sample before the hold is invalid, so only samples that the reset must clear are in flight.
    step = "rst_n with clk_smp held";
    smp_mode = SMP_FULL;
    pass_check_from_now(LAT_RES + 2);
    repeat (200) @(posedge clk_smp);
    smp_mode = SMP_IDLE;
    #(smp_drive + 0.5);
    smp_hold = 1'b1;
    #(2.0 * smp_period);
    reset_pulse(1'b1, 1'b0, 1'b0);
    expect_psmp = 0;
    power_track = 1'b1;
    #(2.0 * smp_period);
    smp_hold = 1'b0;
    smp_mode = SMP_RANDOM;
    repeat (600) @(posedge clk_smp);
    smp_mode = SMP_IDLE;
    power_track = 1'b0;
    repeat (LAT_RES + 30) @(posedge clk_smp);
    apb_core(1'b0, A_STATUS, 32'h0, data);
    apb_expect(A_PSMP, 32'(expect_psmp), 32'h00FF_FFFF, "PSMP after rst_n with clk_smp held");
    apb_expect(A_PRES, 32'(expect_psmp), 32'h00FF_FFFF, "PRES after rst_n with clk_smp held");

    step = "back to functional mode";
    check_mode = CHECK_NONE;
    reset_assert(1'b1, 1'b1, 1'b1);
    test_mode = 1'b0;
    #200;
    reset_release(1'b1, 1'b1, 1'b1);
    repeat (32) @(posedge clk_smp);
    pulse_armed = 1'b1;
    tx_armed = 1'b1;
    apb_core(1'b0, A_STATUS, 32'h0, data);
    check(data[31:28] == 0 && data[4:0] == 0, $sformatf("STATUS %h after leaving test mode", data));
    finish_test();
  endtask

  // test list

  task automatic run_item(input string item);
    string names [$];
    bit workload;
    bit slip;
    workload = 1'b0;
    slip = 1'b0;
    if (item == "frozen") begin
      begin_test(item, 3000.0);
      names = '{"frozen_ph4", "frozen_ph8", "frozen_ph12", "frozen_walk"};
    end else if (item == "frozen_ph4" || item == "frozen_ph8" || item == "frozen_ph12" || item == "frozen_walk"
                 || item == "acquire" || item == "drift" || item == "gaps" || item == "workload") begin
      begin_test(item, 3000.0);
      names = '{item};
      workload = item == "workload";
    end else if (item == "apb") begin
      test_apb();
      step = "slip with the model";
      names = '{"frozen_ph8"};
      slip = 1'b1;
    end else if (item == "uplink") begin
      test_uplink();
      test_scan_mode();
    end else if (item == "buffer") begin
      test_buffer();
      test_margin();
    end else if (item == "resets") begin
      test_resets();
    end else if (item == "margin") begin
      test_margin();
    end else if (item == "testmode") begin
      test_scan_mode();
    end else begin
      fail($sformatf("unknown test '%s'", item));
    end
    foreach (names[k])
      run_case(names[k], workload, slip);
    if (names.size() > 0)
      finish_test();
  endtask

  initial begin
    string text;
    string item;

    if ($value$plusargs("period_ns=%s", text))
      smp_period = text.atoreal();
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    void'($value$plusargs("max_fail=%d", max_fail));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_list))
      test_list = "";
    smp_drive = smp_period * 0.25;
    tx_drive = tx_period * 0.2;
    apb_drive = apb_period * 0.2;
    for (int k = 0; k < HIST; k++) begin
      driven[k] = '0;
    end
    for (int k = 0; k < 4096; k++) begin
      mirror[k] = '0;
      mirror_ok[k] = 1'b0;
    end
    for (int v = 0; v < 16; v++)
      cfg_map[v] = '0;
    shadow_reset();

    // every reset at its minimum length from the start state
    clocks_on = 1'b1;
    #0.5;
    rst_n = 1'b0;
    rst_tx_n = 1'b0;
    presetn = 1'b0;
    #200;
    wait_clear();
    rst_n = 1'b1;
    rst_tx_n = 1'b1;
    presetn = 1'b1;

    // A flop that starts with its reset already low sees no reset edge in simulation, and the divided clocks are stopped
    // during rst_n, so nothing is judged until clk_sym has run for a while after this release.
    repeat (32) @(posedge clk_smp);
    monitor_on = 1'b1;
    tx_armed = 1'b1;
    apb_armed = 1'b1;
    pulse_armed = 1'b1;

    load_pipeline();
    if (test_list == "")
      fail("no +test=NAME given");
    while (test_list.len() > 0) begin
      int comma;
      comma = -1;
      for (int k = 0; k < test_list.len(); k++)
        if (comma < 0 && test_list[k] == ",")
          comma = k;
      if (comma < 0) begin
        item = test_list;
        test_list = "";
      end else begin
        item = test_list.substr(0, comma - 1);
        test_list = test_list.substr(comma + 1, test_list.len() - 1);
      end
      run_item(item);
    end
    finish_pass();
  end

endmodule
