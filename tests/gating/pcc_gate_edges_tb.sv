`timescale 1ns/1ps

module pcc_gate_edges_tb;

  localparam int TAPS = pcc_pkg::EQ_TAPS;
  localparam int SYMBOLS = 16;
  localparam int DEBUG_WORD = 1;
  localparam real LIMIT_NS = 60000.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_DELAY = 12'h004;
  localparam logic [11:0] ADDR_TSTEP = 12'h008;
  localparam logic [11:0] ADDR_TINIT = 12'h00c;
  localparam logic [11:0] ADDR_CFREQ = 12'h010;
  localparam logic [11:0] ADDR_CINIT = 12'h014;
  localparam logic [11:0] ADDR_GAIN = 12'h018;
  localparam logic [11:0] ADDR_LOCK = 12'h01c;
  localparam logic [11:0] ADDR_CMD = 12'h020;
  localparam logic [11:0] ADDR_MAP = 12'h040;
  localparam logic [11:0] ADDR_TAP = 12'h080;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_PTR = 12'h104;
  localparam logic [11:0] ADDR_DBG_ADDR = 12'h120;
  localparam logic [11:0] ADDR_DBG_DATA = 12'h124;

  localparam int SHADOW = 0;
  localparam int CONFIG = 1;
  localparam int SNAPSHOT = 2;
  localparam int DEBUG = 3;
  localparam int WEIGHT = 4;
  localparam int GROUPS = 5;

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
  int failures = 0;
  int checks = 0;
  string step = "reset";

  function automatic void fail(input string why);
    failures++;
    $display("BENCH FAIL %s [step %s, %0.3f ns]", why, step, $realtime);
    $error("%s", why);
  endfunction

  function automatic void check(input bit ok, input string why);
    checks++;
    if (!ok)
      fail(why);
  endfunction

  // clocks
  real     smp_period = 11.904;
  real     tx_period = 33.333;
  real     apb_period = 25.0;
  real     tx_drive = 6.667;
  real     apb_drive = 5.0;
  realtime smp_edge = 0.0;
  realtime tx_edge = 0.0;
  realtime apb_edge = 0.0;
  realtime smp_rise = -1.0;
  realtime apb_rise = -1.0;
  bit          pready_seen = 1'b0;
  bit          pslverr_seen = 1'b0;
  logic [31:0] prdata_seen = '0;
  int          accepted = 0;

  // The rise times are set before the clock itself moves, so that a register
  // loaded on that edge always finds them current.
  initial begin
    #1.37;
    forever begin
      smp_edge = $realtime;
      smp_rise = $realtime;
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
      if (tx_valid && tx_ready)
        accepted++;
      tx_edge = $realtime;
      clk_tx = 1'b1;
      #(tx_period / 2.0);
      tx_edge = $realtime;
      clk_tx = 1'b0;
      #(tx_period / 2.0);
    end
  end

  initial begin
    #7.593;
    forever begin
      pready_seen = pready;
      pslverr_seen = pslverr;
      prdata_seen = prdata;
      apb_edge = $realtime;
      apb_rise = $realtime;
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

  // watchdog
  initial begin
    #(LIMIT_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", LIMIT_NS));
    $finish;
  end

  // edge watch
  string   group_name [GROUPS] = '{"shadow", "config", "snapshot", "debug", "weight"};
  int      changes [GROUPS] = '{default: 0};
  bit      watching = 1'b0;

  function automatic void judge(input int group);
    bit      in_reset;
    realtime rise;
    string   clock;
    if (!watching)
      return;
    if (group == SHADOW) begin
      in_reset = !dut.u_apb.rst_apb_n;
      rise = apb_rise;
      clock = "pclk";
    end else begin
      in_reset = !dut.u_apb.rst_smp_n;
      rise = smp_rise;
      clock = "clk_smp";
    end
    // every reset is asynchronous, so a change while it is asserted may fall anywhere
    if (in_reset)
      return;
    if ($realtime != rise)
      fail($sformatf("%s registers changed %0.3f ns after the last rising edge of %s", group_name[group],
                     $realtime - rise, clock));
    else
      changes[group]++;
  endfunction

  always @(dut.u_apb.ctrl or dut.u_apb.delay or dut.u_apb.tstep or dut.u_apb.tinit or dut.u_apb.cfreq
           or dut.u_apb.cinit or dut.u_apb.gain or dut.u_apb.lock or dut.u_apb.map or dut.u_apb.tap
           or dut.u_apb.debug_address or dut.u_apb.slip)
    judge(SHADOW);

  always @(dut.u_apb.cfg_enable or dut.u_apb.cfg_freeze or dut.u_apb.cfg_tloop or dut.u_apb.cfg_cloop
           or dut.u_apb.cfg_delay or dut.u_apb.cfg_tstep or dut.u_apb.cfg_tinit or dut.u_apb.cfg_cfreq
           or dut.u_apb.cfg_cinit or dut.u_apb.cfg_kp_t or dut.u_apb.cfg_ki_t or dut.u_apb.cfg_kp_c
           or dut.u_apb.cfg_ki_c or dut.u_apb.cfg_mu or dut.u_apb.cfg_thr_t or dut.u_apb.cfg_thr_c
           or dut.u_apb.cfg_map or dut.u_apb.tap_config)
    judge(CONFIG);

  always @(dut.u_apb.snapshot_flags or dut.u_apb.snapshot_pointers or dut.u_apb.snapshot_errors
           or dut.u_apb.snapshot_tinteg or dut.u_apb.snapshot_cinteg or dut.u_apb.snapshot_pres
           or dut.u_apb.snapshot_psmp)
    judge(SNAPSHOT);

  always @(dut.u_apb.debug_word or dut.u_apb.debug_refused)
    judge(DEBUG);

  for (genvar t = 0; t < TAPS; t++) begin : weight_watch
    always @(dut.u_eq.weight_re[t] or dut.u_eq.weight_im[t])
      judge(WEIGHT);
  end

  // uplink
  logic [3:0] symbols [SYMBOLS];

  task automatic send_uplink();
    @(posedge clk_tx);
    #(tx_drive);
    tx_valid = 1'b1;
    while (accepted < SYMBOLS) begin
      tx_sym = symbols[accepted];
      @(posedge clk_tx);
      #(tx_drive);
    end
    tx_valid = 1'b0;
    tx_sym = '0;
  endtask

  function automatic logic [31:0] packed_word(input int word);
    logic [31:0] value;
    for (int k = 0; k < 8; k++)
      value[4*k +: 4] = symbols[8*word + k];
    return value;
  endfunction

  // apb
  // Called just after a rising pclk edge, and returns just after one.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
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
    if (!pready_seen)
      fail($sformatf("pready stayed low for 400 cycles, address %h", address));
    read_data = prdata_seen;
    error = pslverr_seen;
    #(apb_drive);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  logic [11:0] shadow_address [$];
  logic [31:0] expected [128];
  logic [31:0] loaded [128];
  logic [1:0]  slip_written = 2'd0;

  function automatic logic [31:0] mask_of(input logic [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h0000_000f;
      ADDR_DELAY: return 32'h0000_ffff;
      ADDR_GAIN: return 32'h000f_ffff;
      ADDR_DBG_ADDR: return 32'h0000_0fff;
      default: ;
    endcase
    if (address >= ADDR_MAP && address < ADDR_MAP + 12'h040)
      return 32'h0000_ffff;
    if (address >= ADDR_TAP && address < ADDR_TAP + 12'h010)
      return (int'(address[3:2]) < TAPS) ? 32'hffff_ffff : 32'h0;
    return 32'hffff_ffff;
  endfunction

  function automatic logic [31:0] reset_of(input logic [11:0] address);
    if (address == ADDR_TSTEP)
      return 32'h4000_0000;
    if (address == ADDR_TAP)
      return 32'h0000_4000;
    return 32'h0;
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb(1'b1, address, data, ignored, error);
    check(!error, $sformatf("write of %h to %h ended with pslverr", data, address));
    if (address == ADDR_CMD)
      slip_written = data[1:0];
    else
      expected[address[8:2]] = data & mask_of(address);
    if (address == ADDR_CTRL)
      loaded = expected;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic read_back(input string when);
    logic [31:0] data;
    foreach (shadow_address[k]) begin
      read_register(shadow_address[k], data);
      check(data == expected[shadow_address[k][8:2]], $sformatf("%s: register %h reads %h, expected %h",
            when, shadow_address[k], data, expected[shadow_address[k][8:2]]));
    end
  endtask

  function automatic void compare(input string name, input logic [255:0] got, input logic [255:0] want);
    check(got == want, $sformatf("%s is %h, expected %h", name, got, want));
  endfunction

  function automatic logic [31:0] register_of(input logic [11:0] address);
    return loaded[address[8:2]];
  endfunction

  function automatic void check_config(input string when);
    logic [255:0] map;
    logic [127:0] taps;
    logic [31:0]  ctrl;
    logic [31:0]  gain;
    logic [31:0]  lock;
    ctrl = register_of(ADDR_CTRL);
    gain = register_of(ADDR_GAIN);
    lock = register_of(ADDR_LOCK);
    map = '0;
    taps = '0;
    for (int v = 0; v < 16; v++)
      map[16*v +: 16] = register_of(ADDR_MAP + 12'(4 * v))[15:0];
    for (int t = 0; t < 4; t++)
      taps[32*t +: 32] = register_of(ADDR_TAP + 12'(4 * t));
    compare({when, ": cfg ctrl bits"},
            {dut.u_apb.cfg_cloop, dut.u_apb.cfg_tloop, dut.u_apb.cfg_freeze, dut.u_apb.cfg_enable}, ctrl[3:0]);
    compare({when, ": cfg_delay"}, dut.u_apb.cfg_delay, register_of(ADDR_DELAY));
    compare({when, ": cfg_tstep"}, dut.u_apb.cfg_tstep, register_of(ADDR_TSTEP));
    compare({when, ": cfg_tinit"}, dut.u_apb.cfg_tinit, register_of(ADDR_TINIT));
    compare({when, ": cfg_cfreq"}, dut.u_apb.cfg_cfreq, register_of(ADDR_CFREQ));
    compare({when, ": cfg_cinit"}, dut.u_apb.cfg_cinit, register_of(ADDR_CINIT));
    compare({when, ": cfg gains"}, {dut.u_apb.cfg_mu, dut.u_apb.cfg_ki_c, dut.u_apb.cfg_kp_c,
                                    dut.u_apb.cfg_ki_t, dut.u_apb.cfg_kp_t}, gain[19:0]);
    compare({when, ": cfg thresholds"}, {dut.u_apb.cfg_thr_c, dut.u_apb.cfg_thr_t}, lock);
    compare({when, ": cfg_map"}, dut.u_apb.cfg_map, map);
    compare({when, ": cfg_tap"}, dut.u_apb.cfg_tap, taps);
  endfunction

  function automatic void check_weights();
    logic [31:0] tap;
    for (int t = 0; t < TAPS; t++) begin
      tap = register_of(ADDR_TAP + 12'(4 * t));
      compare($sformatf("weight_re[%0d]", t), 256'($unsigned(dut.u_eq.weight_re[t])), 256'({tap[15:0], 8'h00}));
      compare($sformatf("weight_im[%0d]", t), 256'($unsigned(dut.u_eq.weight_im[t])), 256'({tap[31:16], 8'h00}));
    end
  endfunction

  function automatic logic [31:0] fresh_value(input logic [11:0] address);
    logic [31:0] value;
    value = $urandom;
    if ((value & mask_of(address)) == reset_of(address))
      value = ~value;
    return value;
  endfunction

  // sequence
  initial begin
    string       text;
    logic [31:0] data;
    bit          error;

    if ($value$plusargs("period_ns=%s", text))
      smp_period = text.atoreal();
    for (int k = 0; k < SYMBOLS; k++)
      symbols[k] = 4'(5 * k + 3);
    for (int a = ADDR_CTRL; a <= ADDR_LOCK; a += 4)
      shadow_address.push_back(12'(a));
    for (int v = 0; v < 16; v++)
      shadow_address.push_back(ADDR_MAP + 12'(4 * v));
    for (int t = 0; t < 4; t++)
      shadow_address.push_back(ADDR_TAP + 12'(4 * t));
    shadow_address.push_back(ADDR_DBG_ADDR);
    for (int k = 0; k < 128; k++)
      expected[k] = reset_of(12'(4 * k)) & mask_of(12'(4 * k));
    loaded = expected;

    // all resets at their minimum length
    #0.5;
    rst_n = 1'b0;
    rst_tx_n = 1'b0;
    presetn = 1'b0;
    watching = 1'b1;
    #200;
    wait_clear();
    rst_n = 1'b1;
    rst_tx_n = 1'b1;
    presetn = 1'b1;
    repeat (32) @(posedge clk_smp);

    step = "uplink";
    send_uplink();

    // every shadow, CTRL without ENABLE first
    step = "shadow writes";
    @(posedge pclk);
    #(apb_drive);
    foreach (shadow_address[k]) begin
      if (shadow_address[k] == ADDR_CTRL)
        data = fresh_value(ADDR_CTRL) & 32'hffff_fffe;
      else if (shadow_address[k] == ADDR_DBG_ADDR)
        data = DEBUG_WORD;
      else
        data = fresh_value(shadow_address[k]);
      write_register(shadow_address[k], data);
    end
    write_register(ADDR_CMD, 32'h2);
    check(dut.u_apb.slip == slip_written, $sformatf("slip bits are %b, expected %b", dut.u_apb.slip, slip_written));
    read_back("after the shadow writes");

    // configuration load
    step = "configuration load";
    write_register(ADDR_CTRL, fresh_value(ADDR_CTRL) & 32'hffff_fffe);
    check_config("after the CTRL write");
    repeat (4) @(posedge clk_smp);
    check_weights();
    @(posedge pclk);
    #(apb_drive);

    // snapshot and debug word, disabled
    step = "status and debug, disabled";
    read_register(ADDR_STATUS, data);
    check(data[30] == 1'b0, $sformatf("STATUS %h shows RUNNING while disabled", data));
    read_register(ADDR_PTR, data);
    check(data[15:0] == 16'(SYMBOLS), $sformatf("PTR %h, expected a written count of %0d", data, SYMBOLS));
    read_register(ADDR_DBG_DATA, data);
    check(data == packed_word(DEBUG_WORD), $sformatf("DBG_DATA %h, expected %h", data, packed_word(DEBUG_WORD)));

    // debug word refused, enabled
    step = "debug, enabled";
    write_register(ADDR_CTRL, fresh_value(ADDR_CTRL) | 32'h1);
    check_config("after the enabling CTRL write");
    apb(1'b0, ADDR_DBG_DATA, 32'h0, data, error);
    check(error && data == 32'h0, $sformatf("DBG_DATA while enabled gave %h with pslverr %0d", data, error));
    check(dut.u_apb.debug_refused == 1'b1, "the refusal flag is not set after a refused DBG_DATA read");

    // presetn alone, then a write in the first cycle
    step = "presetn";
    wait_clear();
    presetn = 1'b0;
    for (int k = 0; k < 128; k++)
      expected[k] = reset_of(12'(4 * k)) & mask_of(12'(4 * k));
    #200;
    @(posedge pclk);
    #(apb_drive);
    wait_clear();
    presetn = 1'b1;
    write_register(ADDR_GAIN, fresh_value(ADDR_GAIN));
    read_back("after presetn");
    check_config("after presetn");

    // watch coverage
    step = "end";
    repeat (8) @(posedge clk_smp);
    for (int g = 0; g < GROUPS; g++)
      check(changes[g] > 0, $sformatf("the %s registers never changed outside reset", group_name[g]));
    $display("changes at rising edges: shadow %0d, config %0d, snapshot %0d, debug %0d, weight %0d",
             changes[SHADOW], changes[CONFIG], changes[SNAPSHOT], changes[DEBUG], changes[WEIGHT]);
    if (failures == 0) begin
      $display("checks passed: %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
