module pcc_apb (
  input  logic         pclk,
  input  logic         rst_apb_n,
  input  logic         core_rst_apb_n,
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         apb_rst_smp_n,
  input  logic [1:0]   smp_phase,
  input  logic         scan_en,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         cfg_enable,
  output logic         cfg_freeze,
  output logic         cfg_tloop,
  output logic         cfg_cloop,
  output logic [15:0]  cfg_delay,
  output logic [31:0]  cfg_tstep,
  output logic [31:0]  cfg_tinit,
  output logic [31:0]  cfg_cfreq,
  output logic [31:0]  cfg_cinit,
  output logic [3:0]   cfg_kp_t,
  output logic [3:0]   cfg_ki_t,
  output logic [3:0]   cfg_kp_c,
  output logic [3:0]   cfg_ki_c,
  output logic [3:0]   cfg_mu,
  output logic [15:0]  cfg_thr_t,
  output logic [15:0]  cfg_thr_c,
  output logic [255:0] cfg_map,
  output logic [127:0] cfg_tap,
  output logic         cmd_slip_fwd,
  output logic         cmd_slip_back,
  output logic         dbg_req,
  output logic [11:0]  dbg_addr,
  input  logic         dbg_done,
  input  logic [31:0]  dbg_data,
  input  logic         run,
  input  logic [15:0]  st_written,
  input  logic [15:0]  st_rp,
  input  logic         st_underflow,
  input  logic         st_overflow,
  input  logic         st_tx_reset,
  input  logic         st_full,
  input  logic         st_tx_in_reset,
  input  logic         buf_err,
  input  logic [15:0]  st_e_t,
  input  logic [15:0]  st_e_c,
  input  logic [31:0]  st_tinteg,
  input  logic [31:0]  st_cinteg,
  input  logic         st_tlock,
  input  logic         st_clock,
  input  logic [23:0]  pres,
  input  logic [23:0]  psmp
);

  localparam int TAPS = pcc_pkg::EQ_TAPS;

  localparam logic [31:0] TSTEP_RESET = 32'h4000_0000;
  localparam logic [31:0] TAP_ONE = 32'h0000_4000;
  localparam logic [32*TAPS-1:0] TAP_RESET = {{(32*TAPS-32){1'b0}}, TAP_ONE};

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_DELAY = 12'h004;
  localparam logic [11:0] ADDR_TSTEP = 12'h008;
  localparam logic [11:0] ADDR_TINIT = 12'h00c;
  localparam logic [11:0] ADDR_CFREQ = 12'h010;
  localparam logic [11:0] ADDR_CINIT = 12'h014;
  localparam logic [11:0] ADDR_GAIN = 12'h018;
  localparam logic [11:0] ADDR_LOCK = 12'h01c;
  localparam logic [11:0] ADDR_CMD = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_PTR = 12'h104;
  localparam logic [11:0] ADDR_ERR = 12'h108;
  localparam logic [11:0] ADDR_TINTEG = 12'h10c;
  localparam logic [11:0] ADDR_CINTEG = 12'h110;
  localparam logic [11:0] ADDR_PRES = 12'h114;
  localparam logic [11:0] ADDR_PSMP = 12'h118;
  localparam logic [11:0] ADDR_DBG_ADDR = 12'h120;
  localparam logic [11:0] ADDR_DBG_DATA = 12'h124;

  // transfers that need the core, bit 1 set for reads
  localparam logic [1:0] OP_CTRL = 2'd0;
  localparam logic [1:0] OP_CMD = 2'd1;
  localparam logic [1:0] OP_STATUS = 2'd2;
  localparam logic [1:0] OP_DEBUG = 2'd3;

  typedef enum logic [2:0] {
    DEBUG_IDLE,
    DEBUG_WAIT,
    DEBUG_ABANDON,
    DEBUG_DROP,
    DEBUG_DRAIN
  } debug_state_t;

  logic [3:0]             ctrl;
  logic [15:0]            delay;
  logic [31:0]            tstep;
  logic [31:0]            tinit;
  logic [31:0]            cfreq;
  logic [31:0]            cinit;
  logic [19:0]            gain;
  logic [31:0]            lock;
  logic [15:0][15:0]      map;
  logic [TAPS-1:0][31:0]  tap;
  logic [11:0]            debug_address;
  logic [1:0]             slip;

  logic                   aligned;
  logic                   sel_ctrl;
  logic                   sel_delay;
  logic                   sel_tstep;
  logic                   sel_tinit;
  logic                   sel_cfreq;
  logic                   sel_cinit;
  logic                   sel_gain;
  logic                   sel_lock;
  logic                   sel_cmd;
  logic                   sel_map;
  logic                   sel_tap;
  logic                   sel_snapshot;
  logic                   sel_status;
  logic                   sel_dbg_addr;
  logic                   sel_dbg_data;
  logic [3:0]             map_index;
  logic [1:0]             tap_index;
  logic [3:0][31:0]       tap_read;
  logic [31:0]            read_value;
  logic                   known;
  logic                   read_only;
  logic                   needs_core;
  logic                   error;
  logic                   busy;
  logic                   start;
  logic                   finish;
  logic                   write_enable;
  logic                   launch;
  logic                   deferred;
  logic [1:0]             grace;
  logic                   waiting;
  logic                   acknowledged;
  logic                   request;
  logic [1:0]             operation;
  logic                   acknowledge_synced;
  logic [1:0]             acknowledge_delay;

  logic                   request_synced;
  logic [1:0]             request_delay;
  logic                   acknowledge;
  logic                   pending;
  logic                   load_config;
  logic                   start_slip;
  logic                   take_snapshot;
  logic                   refuse_debug;
  logic                   start_debug;
  logic                   capture_debug;
  logic                   served;
  debug_state_t           debug_state;
  logic [31:0]            debug_word;
  logic                   debug_refused;
  logic [TAPS-1:0][31:0]  tap_config;

  logic [8:0]             snapshot_flags;
  logic [31:0]            snapshot_pointers;
  logic [31:0]            snapshot_errors;
  logic [31:0]            snapshot_tinteg;
  logic [31:0]            snapshot_cinteg;
  logic [23:0]            snapshot_pres;
  logic [23:0]            snapshot_psmp;
  logic [31:0]            status_word;

  logic                   shadow_clk;
  logic                   config_clk;
  logic                   snapshot_clk;
  logic                   debug_clk;

  // address decode
  assign aligned = paddr[1:0] == 2'd0;
  assign sel_ctrl = paddr == ADDR_CTRL;
  assign sel_delay = paddr == ADDR_DELAY;
  assign sel_tstep = paddr == ADDR_TSTEP;
  assign sel_tinit = paddr == ADDR_TINIT;
  assign sel_cfreq = paddr == ADDR_CFREQ;
  assign sel_cinit = paddr == ADDR_CINIT;
  assign sel_gain = paddr == ADDR_GAIN;
  assign sel_lock = paddr == ADDR_LOCK;
  assign sel_cmd = paddr == ADDR_CMD;
  assign sel_map = aligned & (paddr[11:6] == 6'h01);
  assign sel_tap = aligned & (paddr[11:4] == 8'h08);
  assign sel_snapshot = aligned & (paddr >= ADDR_PTR) & (paddr <= ADDR_PSMP);
  assign sel_status = paddr == ADDR_STATUS;
  assign sel_dbg_addr = paddr == ADDR_DBG_ADDR;
  assign sel_dbg_data = paddr == ADDR_DBG_DATA;
  assign map_index = paddr[5:2];
  assign tap_index = paddr[3:2];

  assign known = sel_ctrl | sel_delay | sel_tstep | sel_tinit | sel_cfreq | sel_cinit | sel_gain | sel_lock
               | sel_cmd | sel_map | sel_tap | sel_status | sel_snapshot | sel_dbg_addr | sel_dbg_data;
  assign read_only = sel_status | sel_snapshot | sel_dbg_data;
  assign needs_core = pwrite ? (sel_ctrl | sel_cmd) : (sel_status | sel_dbg_data);
  assign error = ~known | (pwrite & read_only);

  // read data
  always_comb begin
    tap_read = '0;
    for (int t = 0; t < TAPS; t++) begin
      tap_read[t] = tap[t];
    end
  end

  assign status_word = {snapshot_flags[8:5], 23'd0, snapshot_flags[4:0]};

  always_comb begin
    casez (paddr)
      ADDR_CTRL: read_value = {28'd0, ctrl};
      ADDR_DELAY: read_value = {16'd0, delay};
      ADDR_TSTEP: read_value = tstep;
      ADDR_TINIT: read_value = tinit;
      ADDR_CFREQ: read_value = cfreq;
      ADDR_CINIT: read_value = cinit;
      ADDR_GAIN: read_value = {12'd0, gain};
      ADDR_LOCK: read_value = lock;
      12'b0000_01??_??00: read_value = {16'd0, map[map_index]};
      12'b0000_1000_??00: read_value = tap_read[tap_index];
      ADDR_PTR: read_value = snapshot_pointers;
      ADDR_ERR: read_value = snapshot_errors;
      ADDR_TINTEG: read_value = snapshot_tinteg;
      ADDR_CINTEG: read_value = snapshot_cinteg;
      ADDR_PRES: read_value = {8'd0, snapshot_pres};
      ADDR_PSMP: read_value = {8'd0, snapshot_psmp};
      ADDR_DBG_ADDR: read_value = {20'd0, debug_address};
      default: read_value = 32'd0;
    endcase
  end

  // transfer control
  // A transfer is taken at the first edge with psel high, normally the end
  // of the setup phase. Taking it in the access phase too keeps a transfer
  // whose setup phase fell inside the reset synchronizer's delay from hanging.
  assign start = psel & ~busy;
  assign finish = psel & penable & pready;
  assign launch = (start | deferred) & needs_core & core_rst_apb_n;
  assign write_enable = pwrite & ((start & ~error & ~needs_core) | launch);
  assign acknowledged = acknowledge_delay[1] == request;

  // shadows
  // The shadows take pclk only on a write. Each still loads on its own
  // select, since one gate serves them all. Every gate also passes the
  // edges of its domain's reset, so that a simulation that holds the reset
  // from time zero, with no falling edge, still sets the reset values.
  pcc_clk_gate shadow_gate (
    .clk         (pclk),
    .enable      (write_enable | ~rst_apb_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ctrl <= 4'd0;
      delay <= 16'd0;
      tstep <= TSTEP_RESET;
      tinit <= 32'd0;
      cfreq <= 32'd0;
      cinit <= 32'd0;
      gain <= 20'd0;
      lock <= 32'd0;
      map <= '0;
      tap <= TAP_RESET;
      debug_address <= 12'd0;
      slip <= 2'd0;
    end else begin
      if (sel_ctrl) begin
        ctrl <= pwdata[3:0];
      end
      if (sel_delay) begin
        delay <= pwdata[15:0];
      end
      if (sel_tstep) begin
        tstep <= pwdata;
      end
      if (sel_tinit) begin
        tinit <= pwdata;
      end
      if (sel_cfreq) begin
        cfreq <= pwdata;
      end
      if (sel_cinit) begin
        cinit <= pwdata;
      end
      if (sel_gain) begin
        gain <= pwdata[19:0];
      end
      if (sel_lock) begin
        lock <= pwdata;
      end
      if (sel_map) begin
        map[map_index] <= pwdata[15:0];
      end
      for (int t = 0; t < TAPS; t++) begin
        if (sel_tap && tap_index == 2'(t)) begin
          tap[t] <= pwdata;
        end
      end
      if (sel_dbg_addr) begin
        debug_address <= pwdata[11:0];
      end
      if (sel_cmd) begin
        slip <= pwdata[1:0];
      end
    end
  end

  // response
  // A transfer that needs the core while core_rst_apb_n is low waits up to
  // three edges for it before ending with pslverr. The flag rises two or three
  // edges after rst_n is released, so an access in the first cycle after the
  // release is still served.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      busy <= 1'b0;
      deferred <= 1'b0;
      grace <= 2'd0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (finish) begin
      busy <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      deferred <= needs_core & ~core_rst_apb_n;
      grace <= 2'd3;
      waiting <= launch;
      pready <= ~needs_core;
      pslverr <= error;
    end else if (deferred) begin
      deferred <= ~launch & (grace != 2'd1);
      grace <= grace - 2'd1;
      waiting <= launch;
      pready <= ~launch & (grace == 2'd1);
      pslverr <= ~launch & (grace == 2'd1);
    end else if (waiting && !core_rst_apb_n) begin
      waiting <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
    end else if (waiting && acknowledged) begin
      waiting <= 1'b0;
      pready <= 1'b1;
      pslverr <= debug_refused & (operation == OP_DEBUG);
    end
  end

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      prdata <= 32'd0;
    end else if (start && !pwrite) begin
      prdata <= read_value;
    end else if (waiting && core_rst_apb_n && acknowledged && operation[1]) begin
      prdata <= operation[0] ? debug_word : status_word;
    end
  end

  // request to the core
  // core_rst_apb_n is taken as a level. It is asserted at once, while the
  // core's cleared acknowledge needs four flops, so a transfer in flight
  // always ends with pslverr rather than on a false acknowledge.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request <= 1'b0;
      operation <= OP_CTRL;
    end else if (!core_rst_apb_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= ~request;
      operation <= {~pwrite, sel_cmd | sel_dbg_data};
    end
  end

  pcc_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      acknowledge_delay <= 2'd0;
    end else begin
      acknowledge_delay <= {acknowledge_delay[0], acknowledge_synced};
    end
  end

  // core end of the handshake
  pcc_sync u_request_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      request_delay <= 2'd0;
    end else begin
      request_delay <= {request_delay[0], request_synced};
    end
  end

  // apb_rst_smp_n is taken as a level for the same reason as core_rst_apb_n,
  // and it also gates the load itself, which shortens the window in which an
  // asynchronous presetn can meet a load to the load edge alone.
  assign pending = (request_delay[1] != acknowledge) & apb_rst_smp_n;
  assign load_config = pending & (operation == OP_CTRL) & ~smp_phase[0];
  assign start_slip = pending & (operation == OP_CMD) & (smp_phase == 2'd0);
  assign take_snapshot = pending & (operation == OP_STATUS);
  assign refuse_debug = pending & (operation == OP_DEBUG) & cfg_enable;
  assign start_debug = pending & (operation == OP_DEBUG) & ~cfg_enable & (debug_state == DEBUG_IDLE)
                     & ~dbg_done & ~smp_phase[0];
  assign capture_debug = pending & (operation == OP_DEBUG) & (debug_state == DEBUG_WAIT) & dbg_done;
  assign served = load_config | start_slip | take_snapshot | refuse_debug | capture_debug;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      acknowledge <= 1'b0;
    end else if (!apb_rst_smp_n) begin
      acknowledge <= 1'b0;
    end else if (served) begin
      acknowledge <= request_delay[1];
    end
  end

  // configuration
  pcc_clk_gate config_gate (
    .clk         (clk_smp),
    .enable      (load_config | ~rst_smp_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cfg_enable <= 1'b0;
      cfg_freeze <= 1'b0;
      cfg_tloop <= 1'b0;
      cfg_cloop <= 1'b0;
      cfg_delay <= 16'd0;
      cfg_tstep <= TSTEP_RESET;
      cfg_tinit <= 32'd0;
      cfg_cfreq <= 32'd0;
      cfg_cinit <= 32'd0;
      cfg_kp_t <= 4'd0;
      cfg_ki_t <= 4'd0;
      cfg_kp_c <= 4'd0;
      cfg_ki_c <= 4'd0;
      cfg_mu <= 4'd0;
      cfg_thr_t <= 16'd0;
      cfg_thr_c <= 16'd0;
      cfg_map <= '0;
      tap_config <= TAP_RESET;
    end else begin
      cfg_enable <= ctrl[0];
      cfg_freeze <= ctrl[1];
      cfg_tloop <= ctrl[2];
      cfg_cloop <= ctrl[3];
      cfg_delay <= delay;
      cfg_tstep <= tstep;
      cfg_tinit <= tinit;
      cfg_cfreq <= cfreq;
      cfg_cinit <= cinit;
      cfg_kp_t <= gain[3:0];
      cfg_ki_t <= gain[7:4];
      cfg_kp_c <= gain[11:8];
      cfg_ki_c <= gain[15:12];
      cfg_mu <= gain[19:16];
      cfg_thr_t <= lock[15:0];
      cfg_thr_c <= lock[31:16];
      cfg_map <= map;
      tap_config <= tap;
    end
  end

  assign cfg_tap = 128'(tap_config);

  // slip pulses, one clk_sym cycle from phase 1
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cmd_slip_fwd <= 1'b0;
      cmd_slip_back <= 1'b0;
    end else if (smp_phase == 2'd0) begin
      cmd_slip_fwd <= start_slip & slip[0];
      cmd_slip_back <= start_slip & slip[1];
    end
  end

  // status snapshot
  pcc_clk_gate snapshot_gate (
    .clk         (clk_smp),
    .enable      (take_snapshot | ~rst_smp_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      snapshot_flags <= 9'd0;
      snapshot_pointers <= 32'd0;
      snapshot_errors <= 32'd0;
      snapshot_tinteg <= 32'd0;
      snapshot_cinteg <= 32'd0;
      snapshot_pres <= 24'd0;
      snapshot_psmp <= 24'd0;
    end else begin
      snapshot_flags <= {buf_err, run, st_clock, st_tlock,
                         st_tx_in_reset, st_full, st_tx_reset, st_overflow, st_underflow};
      snapshot_pointers <= {st_rp, st_written};
      snapshot_errors <= {st_e_c, st_e_t};
      snapshot_tinteg <= st_tinteg;
      snapshot_cinteg <= st_cinteg;
      snapshot_pres <= pres;
      snapshot_psmp <= psmp;
    end
  end

  // debug read
  // A read abandoned on presetn still waits for dbg_done before dbg_req
  // falls, so the read side always sees a complete request.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      debug_state <= DEBUG_IDLE;
      dbg_req <= 1'b0;
      dbg_addr <= 12'd0;
    end else begin
      case (debug_state)
        DEBUG_IDLE: begin
          if (start_debug) begin
            debug_state <= DEBUG_WAIT;
            dbg_req <= 1'b1;
            dbg_addr <= debug_address;
          end
        end
        DEBUG_WAIT: begin
          if (dbg_done) begin
            debug_state <= DEBUG_DROP;
          end else if (!apb_rst_smp_n) begin
            debug_state <= DEBUG_ABANDON;
          end
        end
        DEBUG_ABANDON: begin
          if (dbg_done) begin
            debug_state <= DEBUG_DROP;
          end
        end
        DEBUG_DROP: begin
          if (!smp_phase[0]) begin
            debug_state <= DEBUG_DRAIN;
            dbg_req <= 1'b0;
          end
        end
        DEBUG_DRAIN: begin
          if (!dbg_done) begin
            debug_state <= DEBUG_IDLE;
          end
        end
        default: begin
          debug_state <= DEBUG_IDLE;
        end
      endcase
    end
  end

  // The debug word takes clk_smp only on a capture or a refusal. A refusal
  // alone clears it.
  pcc_clk_gate debug_gate (
    .clk         (clk_smp),
    .enable      (capture_debug | refuse_debug | ~rst_smp_n),
    .test_enable (scan_en),
    .gated_clk   (debug_clk)
  );

  always_ff @(posedge debug_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      debug_word <= 32'd0;
      debug_refused <= 1'b0;
    end else begin
      debug_word <= capture_debug ? dbg_data : 32'd0;
      debug_refused <= refuse_debug;
    end
  end

endmodule
