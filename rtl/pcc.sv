module pcc
  import pcc_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_valid,
  output logic [11:0] res_i,
  output logic [11:0] res_q,
  output logic        res_valid,
  output logic [31:0] status,
  output logic        clk_sym_out,

  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [3:0]  tx_sym,
  input  logic        tx_valid,
  output logic        tx_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic       clk_half;
  logic       clk_sym;
  logic       rst_smp_n;
  logic       rst_half_n;
  logic       rst_sym_n;
  logic       rst_tx_core_n;
  logic       rst_apb_n;
  logic       tx_rst_half_n;
  logic       core_rst_apb_n;
  logic       apb_rst_smp_n;
  logic [1:0] smp_phase;
  logic       half_second;

  // configuration
  logic         cfg_enable;
  logic         cfg_freeze;
  logic         cfg_tloop;
  logic         cfg_cloop;
  logic [15:0]  cfg_delay;
  logic [31:0]  cfg_tstep;
  logic [31:0]  cfg_tinit;
  logic [31:0]  cfg_cfreq;
  logic [31:0]  cfg_cinit;
  logic [3:0]   cfg_kp_t;
  logic [3:0]   cfg_ki_t;
  logic [3:0]   cfg_kp_c;
  logic [3:0]   cfg_ki_c;
  logic [3:0]   cfg_mu;
  logic [15:0]  cfg_thr_t;
  logic [15:0]  cfg_thr_c;
  logic [255:0] cfg_map;
  logic [127:0] cfg_tap;
  logic         cmd_slip_fwd;
  logic         cmd_slip_back;
  logic         dbg_req;
  logic [11:0]  dbg_addr;
  logic         dbg_done;
  logic [31:0]  dbg_data;

  // history buffer
  logic [7:0]   wr_en;
  logic [8:0]   wr_addr;
  logic [31:0]  wr_data;
  logic [12:0]  wp_gray;
  logic [7:0]   rd_en;
  logic [8:0]   rd_addr;
  logic [255:0] rd_data;

  // status
  logic [15:0] st_written;
  logic [15:0] st_rp;
  logic        st_underflow;
  logic        st_overflow;
  logic        st_tx_reset;
  logic        st_full;
  logic        st_tx_in_reset;
  logic        buf_err;
  logic [15:0] st_e_t;
  logic [15:0] st_e_c;
  logic [31:0] st_tinteg;
  logic [31:0] st_cinteg;
  logic        st_tlock;
  logic        st_clock;
  logic [23:0] pres;
  logic [23:0] psmp;

  // echo pipeline
  logic [143:0] win_sym;
  logic         run;
  logic [1:0]   win_advance;
  logic [11:0]  x_i;
  logic [11:0]  x_q;
  logic         x_active;
  logic         x_instant;
  logic [11:0]  y_i;
  logic [11:0]  y_q;
  logic         y_active;
  logic         y_instant;
  logic [9:0]   s_i;
  logic [9:0]   s_q;
  logic         s_valid;
  logic [31:0]  tstep;
  logic [31:0]  cstep;

  // symbol FIFO and window handshake
  logic [11:0] fifo_sym;
  logic [1:0]  fifo_count;
  logic        fifo_active;
  logic [2:0]  win_pop;
  logic        win_underflow;

  // detector lanes
  logic [1:0]  det_valid;
  logic [1:0]  det_slot_0;
  logic [1:0]  det_slot_1;
  logic [15:0] det_e_t_0;
  logic [15:0] det_e_c_0;
  logic [15:0] det_e_t_1;
  logic [15:0] det_e_c_1;

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  pcc_clk_rst u_clk_rst (
    .clk_smp        (clk_smp),
    .rst_n          (rst_n),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .clk_half       (clk_half),
    .clk_sym        (clk_sym),
    .clk_sym_out    (clk_sym_out),
    .rst_smp_n      (rst_smp_n),
    .rst_half_n     (rst_half_n),
    .rst_sym_n      (rst_sym_n),
    .rst_tx_core_n  (rst_tx_core_n),
    .rst_apb_n      (rst_apb_n),
    .tx_rst_half_n  (tx_rst_half_n),
    .core_rst_apb_n (core_rst_apb_n),
    .apb_rst_smp_n  (apb_rst_smp_n),
    .smp_phase      (smp_phase),
    .half_second    (half_second)
  );

  pcc_hbuf_wr u_hbuf_wr (
    .clk_tx        (clk_tx),
    .rst_tx_core_n (rst_tx_core_n),
    .test_mode     (test_mode),
    .tx_sym        (tx_sym),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wp_gray       (wp_gray)
  );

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

  pcc_hbuf_rd u_hbuf_rd (
    .clk_half       (clk_half),
    .rst_half_n     (rst_half_n),
    .tx_rst_half_n  (tx_rst_half_n),
    .half_second    (half_second),
    .test_mode      (test_mode),
    .wp_gray        (wp_gray),
    .cfg_enable     (cfg_enable),
    .cfg_delay      (cfg_delay),
    .dbg_req        (dbg_req),
    .dbg_addr       (dbg_addr),
    .rd_data        (rd_data),
    .win_pop        (win_pop),
    .win_underflow  (win_underflow),
    .win_run        (run),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .dbg_done       (dbg_done),
    .dbg_data       (dbg_data),
    .st_written     (st_written),
    .st_rp          (st_rp),
    .st_underflow   (st_underflow),
    .st_overflow    (st_overflow),
    .st_tx_reset    (st_tx_reset),
    .st_full        (st_full),
    .st_tx_in_reset (st_tx_in_reset),
    .buf_err        (buf_err),
    .fifo_sym       (fifo_sym),
    .fifo_count     (fifo_count),
    .fifo_active    (fifo_active)
  );

  pcc_symwin u_symwin (
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .cfg_enable    (cfg_enable),
    .cfg_map       (cfg_map),
    .win_advance   (win_advance),
    .cmd_slip_fwd  (cmd_slip_fwd),
    .cmd_slip_back (cmd_slip_back),
    .fifo_sym      (fifo_sym),
    .fifo_count    (fifo_count),
    .fifo_active   (fifo_active),
    .buf_err       (buf_err),
    .win_sym       (win_sym),
    .run           (run),
    .win_pop       (win_pop),
    .win_underflow (win_underflow)
  );

  pcc_interp u_interp (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .smp_phase   (smp_phase),
    .win_sym     (win_sym),
    .run         (run),
    .cfg_tinit   (cfg_tinit),
    .tstep       (tstep),
    .win_advance (win_advance),
    .x_i         (x_i),
    .x_q         (x_q),
    .x_active    (x_active),
    .x_instant   (x_instant)
  );

  pcc_rot u_rot (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .x_i       (x_i),
    .x_q       (x_q),
    .x_active  (x_active),
    .x_instant (x_instant),
    .cfg_cinit (cfg_cinit),
    .cstep     (cstep),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_active  (y_active),
    .y_instant (y_instant)
  );

  pcc_eq u_eq (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .scan_en    (scan_en),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_active   (y_active),
    .cfg_freeze (cfg_freeze),
    .cfg_mu     (cfg_mu),
    .cfg_tap    (cfg_tap),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_valid  (res_valid),
    .s_i        (s_i),
    .s_q        (s_q),
    .s_valid    (s_valid),
    .pres       (pres),
    .psmp       (psmp)
  );

  pcc_det u_det (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .smp_phase   (smp_phase),
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_n),
    .half_second (half_second),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_active    (y_active),
    .y_instant   (y_instant),
    .s_i         (s_i),
    .s_q         (s_q),
    .s_valid     (s_valid),
    .det_valid   (det_valid),
    .det_slot_0  (det_slot_0),
    .det_slot_1  (det_slot_1),
    .det_e_t_0   (det_e_t_0),
    .det_e_c_0   (det_e_c_0),
    .det_e_t_1   (det_e_t_1),
    .det_e_c_1   (det_e_c_1)
  );

  pcc_loop u_loop (
    .clk_sym    (clk_sym),
    .rst_sym_n  (rst_sym_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_phase  (smp_phase),
    .det_valid  (det_valid),
    .det_slot_0 (det_slot_0),
    .det_slot_1 (det_slot_1),
    .det_e_t_0  (det_e_t_0),
    .det_e_c_0  (det_e_c_0),
    .det_e_t_1  (det_e_t_1),
    .det_e_c_1  (det_e_c_1),
    .y_active   (y_active),
    .y_instant  (y_instant),
    .cfg_tloop  (cfg_tloop),
    .cfg_cloop  (cfg_cloop),
    .cfg_kp_t   (cfg_kp_t),
    .cfg_ki_t   (cfg_ki_t),
    .cfg_kp_c   (cfg_kp_c),
    .cfg_ki_c   (cfg_ki_c),
    .cfg_thr_t  (cfg_thr_t),
    .cfg_thr_c  (cfg_thr_c),
    .cfg_tstep  (cfg_tstep),
    .cfg_cfreq  (cfg_cfreq),
    .run        (run),
    .buf_err    (buf_err),
    .tstep      (tstep),
    .cstep      (cstep),
    .status     (status),
    .st_e_t     (st_e_t),
    .st_e_c     (st_e_c),
    .st_tinteg  (st_tinteg),
    .st_cinteg  (st_cinteg),
    .st_tlock   (st_tlock),
    .st_clock   (st_clock)
  );

  pcc_apb u_apb (
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .core_rst_apb_n (core_rst_apb_n),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .apb_rst_smp_n  (apb_rst_smp_n),
    .smp_phase      (smp_phase),
    .scan_en        (scan_en),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .cfg_enable     (cfg_enable),
    .cfg_freeze     (cfg_freeze),
    .cfg_tloop      (cfg_tloop),
    .cfg_cloop      (cfg_cloop),
    .cfg_delay      (cfg_delay),
    .cfg_tstep      (cfg_tstep),
    .cfg_tinit      (cfg_tinit),
    .cfg_cfreq      (cfg_cfreq),
    .cfg_cinit      (cfg_cinit),
    .cfg_kp_t       (cfg_kp_t),
    .cfg_ki_t       (cfg_ki_t),
    .cfg_kp_c       (cfg_kp_c),
    .cfg_ki_c       (cfg_ki_c),
    .cfg_mu         (cfg_mu),
    .cfg_thr_t      (cfg_thr_t),
    .cfg_thr_c      (cfg_thr_c),
    .cfg_map        (cfg_map),
    .cfg_tap        (cfg_tap),
    .cmd_slip_fwd   (cmd_slip_fwd),
    .cmd_slip_back  (cmd_slip_back),
    .dbg_req        (dbg_req),
    .dbg_addr       (dbg_addr),
    .dbg_done       (dbg_done),
    .dbg_data       (dbg_data),
    .run            (run),
    .st_written     (st_written),
    .st_rp          (st_rp),
    .st_underflow   (st_underflow),
    .st_overflow    (st_overflow),
    .st_tx_reset    (st_tx_reset),
    .st_full        (st_full),
    .st_tx_in_reset (st_tx_in_reset),
    .buf_err        (buf_err),
    .st_e_t         (st_e_t),
    .st_e_c         (st_e_c),
    .st_tinteg      (st_tinteg),
    .st_cinteg      (st_cinteg),
    .st_tlock       (st_tlock),
    .st_clock       (st_clock),
    .pres           (pres),
    .psmp           (psmp)
  );

endmodule
