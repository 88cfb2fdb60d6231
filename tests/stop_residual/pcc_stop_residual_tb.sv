`timescale 1ns/1ps

module pcc_stop_residual_tb;

  localparam int MAX_SYM = 4096;
  localparam int MAX_SMP = 8192;
  localparam int MAX_REGS = 64;
  localparam int HIST = 1024;
  localparam int GRACE = 64;
  localparam int TAIL = 300;
  localparam int MARGIN = 40;
  localparam real LIMIT_NS = 150000.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_PTR = 12'h104;

  localparam int S_UNDERFLOW = 0;
  localparam int S_OVERFLOW = 1;
  localparam int S_TX_RESET = 2;
  localparam int S_RUNNING = 30;
  localparam int S_BUF_ERR = 31;

  // ports
  logic        clk_smp = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  wire  [11:0] res_i;
  wire  [11:0] res_q;
  wire         res_valid;
  wire  [31:0] status;
  wire         clk_sym_out;
  logic        clk_tx = 1'b0;
  logic        rst_tx_n = 1'b1;
  logic [3:0]  tx_sym = '0;
  logic        tx_valid = 1'b0;
  wire         tx_ready;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // verdict
  string test_name = "";
  string step = "reset";
  string cases_dir = "tests/cases";
  int    failures = 0;
  int    checks = 0;
  int    max_print = 8;

  function automatic void fail(input string why);
    failures++;
    if (failures <= max_print)
      $display("BENCH FAIL %s [test %s, step %s, %0.3f ns]", why, test_name, step, $realtime);
  endfunction

  function automatic void check(input bit ok, input string why);
    checks++;
    if (!ok)
      fail(why);
  endfunction

  task automatic finish();
    if (failures == 0) begin
      $display("checks passed: %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  // clocks
  real     smp_period = 11.904;
  real     tx_period = 33.333;
  real     apb_period = 25.0;
  real     smp_drive = 2.976;
  real     tx_drive = 6.667;
  real     apb_drive = 5.0;
  realtime smp_edge = 0.0;
  realtime tx_edge = 0.0;
  realtime apb_edge = 0.0;
  longint  smp_count = 0;
  bit      judging = 1'b0;

  initial begin
    #1.37;
    forever begin
      smp_sample();
      smp_count++;
      smp_edge = $realtime;
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      smp_edge = $realtime;
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    #4.211;
    forever begin
      tx_sample();
      tx_edge = $realtime;
      clk_tx = 1'b1;
      #(tx_period / 2.0);
      tx_edge = $realtime;
      clk_tx = 1'b0;
      #(tx_period / 2.0);
    end
  end

  logic        pready_seen = 1'b0;
  logic        pslverr_seen = 1'b0;
  logic [31:0] prdata_seen = '0;

  initial begin
    #7.593;
    forever begin
      pready_seen = pready;
      pslverr_seen = pslverr;
      prdata_seen = prdata;
      apb_edge = $realtime;
      pclk = 1'b1;
      #(apb_period / 2.0);
      apb_edge = $realtime;
      pclk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  function automatic bit near(input realtime last, input real half);
    return ($realtime - last < 0.15) || (last + half - $realtime < 0.15);
  endfunction

  task automatic wait_clear();
    while (near(smp_edge, smp_period / 2.0) || near(tx_edge, tx_period / 2.0) || near(apb_edge, apb_period / 2.0))
      #0.2;
  endtask

  initial begin
    #(LIMIT_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", LIMIT_NS));
    finish();
  end

  // vectors
  logic [31:0] pipeline_words [8];
  logic [31:0] info_words [8];
  logic [31:0] symbol_vector [MAX_SYM];
  logic [31:0] sample_vector [MAX_SMP];
  logic [31:0] residual_vector [MAX_SMP];
  logic [63:0] register_vector [MAX_REGS];
  int          START = 0;
  int          LAT_RES = 0;
  int          symbol_count = 0;
  int          sample_count = 0;
  int          delay = 0;
  int          register_count = 0;

  task automatic load_vectors();
    string file;
    int    bad;

    file = {cases_dir, "/pipeline.hex"};
    pipeline_words = '{default: 32'hffff_ffff};
    $readmemh(file, pipeline_words);
    check(pipeline_words[3] !== 32'hffff_ffff && pipeline_words[4] === 32'hffff_ffff,
          $sformatf("%s missing, unreadable or not four words", file));
    START = int'(pipeline_words[0]);
    LAT_RES = int'(pipeline_words[1]);
    check(START >= 0 && START < 200 && LAT_RES >= 1 && LAT_RES < 200,
          $sformatf("%s: START %0d or LAT_RES %0d out of range", file, START, LAT_RES));

    file = {cases_dir, "/stop_info.hex"};
    info_words = '{default: 32'hffff_ffff};
    $readmemh(file, info_words);
    check(info_words[2] !== 32'hffff_ffff && info_words[3] === 32'hffff_ffff,
          $sformatf("%s missing, unreadable or not three words", file));
    symbol_count = int'(info_words[0]);
    sample_count = int'(info_words[1]);
    delay = int'(info_words[2]);
    check(symbol_count > delay && symbol_count < MAX_SYM && delay % 8 == 0 && delay >= 64,
          $sformatf("%s: %0d symbols with DELAY %0d", file, symbol_count, delay));
    check(sample_count > 2000 && sample_count < MAX_SMP, $sformatf("%s: %0d samples", file, sample_count));
    if (failures > 0)
      return;

    file = {cases_dir, "/stop_sym.hex"};
    symbol_vector = '{default: 32'hffff_ffff};
    $readmemh(file, symbol_vector);
    bad = 0;
    for (int k = 0; k < symbol_count; k++)
      if (symbol_vector[k] > 32'hf)
        bad++;
    check(bad == 0 && symbol_vector[symbol_count] === 32'hffff_ffff,
          $sformatf("%s missing, unreadable or not %0d symbols", file, symbol_count));

    file = {cases_dir, "/stop_smp.hex"};
    sample_vector = '{default: 32'hffff_ffff};
    $readmemh(file, sample_vector);
    file = {cases_dir, "/stop_res.hex"};
    residual_vector = '{default: 32'hffff_ffff};
    $readmemh(file, residual_vector);
    bad = 0;
    for (int k = 0; k < sample_count; k++)
      if (sample_vector[k][31:21] != 0 || residual_vector[k][31:25] != 0
          || residual_vector[k][24] != sample_vector[k][20])
        bad++;
    check(bad == 0 && sample_vector[sample_count] === 32'hffff_ffff && residual_vector[sample_count] === 32'hffff_ffff,
          $sformatf("stop_smp.hex or stop_res.hex missing, unreadable or not %0d matching lines", sample_count));

    file = {cases_dir, "/stop_regs.hex"};
    register_vector = '{default: 64'hffff_ffff_ffff_ffff};
    $readmemh(file, register_vector);
    register_count = 0;
    while (register_count < MAX_REGS && register_vector[register_count][63:32] != 32'hffff_ffff)
      register_count++;
    check(register_count > 0 && register_count < MAX_REGS
          && register_vector[register_count] === 64'hffff_ffff_0000_0000,
          $sformatf("%s missing, unreadable or without its closing line", file));
    if (register_count > 0)
      check(register_vector[register_count - 1][43:0] == 44'h000_0000_000d,
            $sformatf("%s: the last write is not CTRL = ENABLE | TLOOP | CLOOP", file));
  endtask

  // uplink
  bit     tx_on = 1'b0;
  bit     tx_random = 1'b0;
  longint tx_limit = 0;
  longint accepted = 0;
  bit     tx_moved = 1'b0;

  function automatic void tx_sample();
    tx_moved = tx_valid && tx_ready && rst_tx_n;
    if (tx_moved)
      accepted++;
  endfunction

  // an offered symbol is held until it is taken
  always @(posedge clk_tx) begin
    #(tx_drive);
    if (!tx_on) begin
      tx_valid = 1'b0;
    end else if (!tx_valid || tx_moved) begin
      tx_valid = accepted < tx_limit && (!tx_random || $urandom_range(0, 3) != 0);
      tx_sym = accepted < symbol_count ? symbol_vector[accepted][3:0] : 4'($urandom);
    end
  end

  // apb, called just after a rising pclk edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int waits;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #(apb_drive);
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!pready_seen && waits < 400);
    check(pready_seen, $sformatf("pready stayed low for 400 cycles, address %h", address));
    check(!pslverr_seen, $sformatf("access to %h ended with pslverr", address));
    read_data = prdata_seen;
    #(apb_drive);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb(1'b0, address, 32'h0, data);
  endtask

  // residual judge
  logic [21:0] driven [HIST];
  logic        res_valid_seen = 1'b0;
  logic [11:0] res_i_seen = '0;
  logic [11:0] res_q_seen = '0;
  logic [31:0] status_seen = '0;
  logic        sym_seen = 1'b0;
  bit          armed = 1'b0;
  longint      vector_start = -1;
  longint      stop_at = -1;
  longint      stop_n = -1;
  longint      halt_at = -1;
  longint      request_n = -1;
  int          stop_request = 1500;
  longint      running_residuals = 0;
  longint      running_model = 0;
  longint      running_differ = 0;
  longint      in_flight_model = 0;
  longint      in_flight_sample = 0;
  longint      stopped_sample = 0;
  longint      wrong = 0;
  bit          error_allowed = 1'b0;

  function automatic logic [11:0] extend(input logic [9:0] value);
    return {{2{value[9]}}, value};
  endfunction

  function automatic void smp_sample();
    res_valid_seen = res_valid;
    res_i_seen = res_i;
    res_q_seen = res_q;
    status_seen = status;
    sym_seen = clk_sym_out;
    if (judging)
      judge(smp_count);
  endfunction

  function automatic void judge(input longint c);
    longint      m;
    longint      n;
    logic [21:0] word;
    logic [11:0] s_i;
    logic [11:0] s_q;
    logic [31:0] model;
    bit          is_model;
    bit          is_sample;

    // stop as seen at the status port
    if (vector_start >= 0 && stop_at < 0 && (!status_seen[S_RUNNING] || status_seen[S_BUF_ERR])) begin
      stop_at = c;
      stop_n = c - vector_start;
    end
    if (vector_start >= 0 && halt_at < 0 && !status_seen[S_RUNNING])
      halt_at = c;
    if (halt_at >= 0 && status_seen[S_RUNNING])
      fail("status RUNNING high again after the stop");
    if (!error_allowed && status_seen[S_BUF_ERR])
      fail($sformatf("status BUF_ERR set (status %h)", status_seen));

    m = c - LAT_RES;
    if (m < 0)
      return;
    word = driven[m % HIST];
    if (res_valid_seen != word[21])
      fail($sformatf("res_valid %0d, expected %0d from smp_valid %0d cycles earlier", res_valid_seen, word[21],
                     LAT_RES));
    if (!res_valid_seen || vector_start < 0)
      return;

    n = m - vector_start;
    s_i = extend(word[19:10]);
    s_q = extend(word[9:0]);
    model = (n >= 0 && n < sample_count) ? residual_vector[n] : 32'h0;
    is_model = model[24] && res_i_seen == model[23:12] && res_q_seen == model[11:0];
    is_sample = res_i_seen == s_i && res_q_seen == s_q;

    if (stop_at < 0) begin
      running_residuals++;
      if (!is_sample)
        running_differ++;
      if (is_model) begin
        running_model++;
      end else begin
        wrong++;
        fail($sformatf("n = %0d before the stop: residual (%0d, %0d), model (%0d, %0d)", n, $signed(res_i_seen),
                       $signed(res_q_seen), $signed(model[23:12]), $signed(model[11:0])));
      end
    end else if (c <= stop_at + GRACE) begin
      if (is_sample)
        in_flight_sample++;
      else if (is_model)
        in_flight_model++;
      else begin
        wrong++;
        fail($sformatf("n = %0d, %0d cycles after the stop: residual (%0d, %0d) is neither the model's (%0d, %0d) nor the sample (%0d, %0d)",
                       n, c - stop_at, $signed(res_i_seen), $signed(res_q_seen), $signed(model[23:12]),
                       $signed(model[11:0]), $signed(s_i), $signed(s_q)));
      end
    end else if (is_sample) begin
      stopped_sample++;
    end else begin
      wrong++;
      fail($sformatf("n = %0d, %0d cycles after the stop: residual (%0d, %0d) still differs from the sample (%0d, %0d)",
                     n, c - stop_at, $signed(res_i_seen), $signed(res_q_seen), $signed(s_i), $signed(s_q)));
    end
  endfunction

  // samples
  always @(posedge clk_smp) begin
    logic [31:0] word;
    longint      c;
    #(smp_drive);
    c = smp_count;

    // n = 0 is paired with the first rising clk_sym_out edge that samples RUNNING high
    if (armed && vector_start < 0 && clk_sym_out && !sym_seen && status_seen[S_RUNNING])
      vector_start = c + START;

    word = '0;
    if (vector_start >= 0 && c >= vector_start && c < vector_start + sample_count)
      word = sample_vector[c - vector_start];
    smp_valid = word[20];
    smp_i = word[19:10];
    smp_q = word[9:0];
    driven[c % HIST] = {word[20], 1'b0, word[19:0]};
  end

  // runs
  task automatic wait_sample(input longint n);
    while (smp_count < vector_start + n)
      @(posedge clk_smp);
  endtask

  task automatic wait_stop(input real limit_ns, input string what);
    realtime limit;
    limit = $realtime + limit_ns;
    while (stop_at < 0 && $realtime < limit)
      @(posedge clk_smp);
    check(stop_at >= 0, $sformatf("%s: the status port showed no stop within %0.0f ns", what, limit_ns));
  endtask

  task automatic stop_by_disable();
    step = "disable";
    wait_sample(stop_request);
    @(posedge pclk);
    #(apb_drive);
    request_n = smp_count - vector_start;
    write_register(ADDR_CTRL, 32'h0000_000c);
    wait_stop(2000.0, "disable");
  endtask

  task automatic stop_by_underflow();
    step = "underflow";
    wait_sample(stop_request);
    request_n = smp_count - vector_start;
    tx_on = 1'b0;
    error_allowed = 1'b1;
    wait_stop(40000.0, "underflow");
  endtask

  task automatic stop_by_tx_reset();
    step = "tx reset";
    wait_sample(stop_request);
    tx_on = 1'b0;
    error_allowed = 1'b1;
    wait_clear();
    request_n = smp_count - vector_start;
    rst_tx_n = 1'b0;
    #200;
    wait_clear();
    rst_tx_n = 1'b1;
    wait_stop(2000.0, "tx reset");
  endtask

  task automatic check_status();
    logic [31:0] value;
    logic [31:0] pointers;
    int          distance;
    step = "status";
    @(posedge pclk);
    #(apb_drive);
    read_register(ADDR_STATUS, value);
    read_register(ADDR_PTR, pointers);
    distance = int'(pointers[15:0]) - int'(pointers[31:16]);
    $display("%s: STATUS %h, written count %0d, RP %0d", test_name, value, pointers[15:0], pointers[31:16]);
    check(!value[S_RUNNING], $sformatf("STATUS %h shows RUNNING after the stop", value));
    check(!value[S_OVERFLOW], $sformatf("STATUS %h shows OVERFLOW", value));
    if (test_name == "disable") begin
      check(!value[S_BUF_ERR] && value[2:0] == 3'b000, $sformatf("STATUS %h shows a buffer error after a disable", value));
    end else if (test_name == "underflow") begin
      check(value[S_BUF_ERR] && value[S_UNDERFLOW] && !value[S_TX_RESET],
            $sformatf("STATUS %h, expected BUF_ERR with UNDERFLOW alone", value));
      check(status_seen[S_BUF_ERR], "status port without BUF_ERR after the underflow");
      check(distance >= 0 && distance < MARGIN + 10,
            $sformatf("UNDERFLOW with WP - RP = %0d, not near the margin of %0d", distance, MARGIN));
    end else begin
      check(value[S_BUF_ERR] && value[S_TX_RESET] && !value[S_UNDERFLOW],
            $sformatf("STATUS %h, expected BUF_ERR with TX_RESET alone", value));
      check(status_seen[S_BUF_ERR], "status port without BUF_ERR after rst_tx_n");
    end
  endtask

  initial begin
    string       text;
    int          seed;

    if ($value$plusargs("period_ns=%s", text))
      smp_period = text.atoreal();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("max_print=%d", max_print));
    if (!$value$plusargs("test=%s", test_name) || !(test_name inside {"disable", "underflow", "tx_reset"})) begin
      fail($sformatf("+test=%s is none of disable, underflow, tx_reset", test_name));
      finish();
    end
    stop_request = test_name == "underflow" ? 700 : 1500;
    void'($value$plusargs("stop_at=%d", stop_request));
    $display("test %s, seed %0d, stop at n = %0d", test_name, seed, stop_request);
    smp_drive = smp_period * 0.25;
    driven = '{default: '0};

    step = "vectors";
    load_vectors();
    if (failures > 0)
      finish();

    // all resets at their minimum length
    #0.5;
    rst_n = 1'b0;
    rst_tx_n = 1'b0;
    presetn = 1'b0;
    #200;
    wait_clear();
    rst_n = 1'b1;
    rst_tx_n = 1'b1;
    presetn = 1'b1;
    repeat (32) @(posedge clk_smp);
    judging = 1'b1;

    // history up to the read start, with the uplink then held
    step = "uplink";
    tx_limit = delay;
    tx_on = 1'b1;
    while (accepted < delay)
      @(posedge clk_tx);
    tx_on = 1'b0;
    tx_limit = 1 << 30;
    repeat (4) @(posedge clk_tx);

    step = "registers";
    @(posedge pclk);
    #(apb_drive);
    for (int k = 0; k < register_count - 1; k++)
      write_register(register_vector[k][43:32], register_vector[k][31:0]);
    armed = 1'b1;
    write_register(register_vector[register_count - 1][43:32], register_vector[register_count - 1][31:0]);

    step = "start";
    begin
      realtime limit;
      limit = $realtime + 20000.0;
      while (vector_start < 0 && $realtime < limit)
        @(posedge clk_smp);
    end
    check(vector_start >= 0, "RUNNING never showed at a rising clk_sym_out edge");
    if (vector_start < 0)
      finish();

    // the uplink writes in three of four clk_tx cycles from here
    tx_random = 1'b1;
    tx_on = 1'b1;

    if (test_name == "disable")
      stop_by_disable();
    else if (test_name == "underflow")
      stop_by_underflow();
    else
      stop_by_tx_reset();
    check(stop_n < 0 || stop_n + GRACE + TAIL < sample_count,
          $sformatf("the stop showed at n = %0d, too late to see the residual settle", stop_n));
    check(stop_n < 0 || stop_n >= request_n, $sformatf("the stop showed at n = %0d, before its cause at n = %0d",
                                                       stop_n, request_n));
    check_status();

    step = "stream";
    wait_sample(sample_count + LAT_RES + 2);
    judging = 1'b0;
    tx_on = 1'b0;

    step = "end";
    check(running_residuals >= 200, $sformatf("only %0d residuals compared before the stop", running_residuals));
    check(running_differ * 10 > running_residuals * 9,
          $sformatf("only %0d of %0d residuals before the stop differ from the sample", running_differ,
                    running_residuals));
    check(halt_at >= 0 && halt_at <= stop_at + 8, $sformatf("RUNNING fell %0d cycles after the stop showed",
                                                            halt_at - stop_at));
    check(in_flight_model > 0, "no residual after the stop showed still carried the echo");
    check(stopped_sample >= 100, $sformatf("only %0d residuals after the stop equal the sample", stopped_sample));
    $display("%s: stop requested in the cycle of sample %0d, shown in that of sample %0d", test_name, request_n, stop_n);
    $display("%s: %0d residuals before the stop equal the model (%0d differ from the sample), %0d in the %0d cycles after it equal the model and %0d the sample, %0d later ones equal the sample, %0d wrong",
             test_name, running_model, running_differ, in_flight_model, GRACE,
             in_flight_sample, stopped_sample, wrong);
    finish();
  end

endmodule
