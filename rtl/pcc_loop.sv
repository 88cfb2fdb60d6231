module pcc_loop (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [1:0]  smp_phase,
  input  logic [1:0]  det_valid,
  input  logic [1:0]  det_slot_0,
  input  logic [1:0]  det_slot_1,
  input  logic [15:0] det_e_t_0,
  input  logic [15:0] det_e_c_0,
  input  logic [15:0] det_e_t_1,
  input  logic [15:0] det_e_c_1,
  input  logic        y_active,
  input  logic        y_instant,
  input  logic        cfg_tloop,
  input  logic        cfg_cloop,
  input  logic [3:0]  cfg_kp_t,
  input  logic [3:0]  cfg_ki_t,
  input  logic [3:0]  cfg_kp_c,
  input  logic [3:0]  cfg_ki_c,
  input  logic [15:0] cfg_thr_t,
  input  logic [15:0] cfg_thr_c,
  input  logic [31:0] cfg_tstep,
  input  logic [31:0] cfg_cfreq,
  input  logic        run,
  input  logic        buf_err,
  output logic [31:0] tstep,
  output logic [31:0] cstep,
  output logic [31:0] status,
  output logic [15:0] st_e_t,
  output logic [15:0] st_e_c,
  output logic [31:0] st_tinteg,
  output logic [31:0] st_cinteg,
  output logic        st_tlock,
  output logic        st_clock
);

  localparam int LOCK_FULL = 63;
  localparam int DUE = 15;

  logic        [1:0]  error_valid;
  logic        [1:0]  error_slot_0;
  logic        [1:0]  error_slot_1;
  logic        [15:0] error_t_0;
  logic        [15:0] error_c_0;
  logic        [15:0] error_t_1;
  logic        [15:0] error_c_1;

  logic        [3:0]  kp_t;
  logic        [15:0] threshold_t;
  logic        [15:0] threshold_c;
  logic        [3:0]  ki_t;
  logic        [3:0]  kp_c;
  logic        [3:0]  ki_c;
  logic        [31:0] nominal_t;
  logic        [31:0] nominal_c;

  logic               timing_on;
  logic               carrier_on;
  logic        [31:0] timing_integ_0;
  logic        [31:0] timing_integ_1;
  logic        [31:0] timing_out_0;
  logic        [31:0] timing_out_1;
  logic        [31:0] carrier_integ_0;
  logic        [31:0] carrier_integ_1;
  logic        [31:0] carrier_out_0;
  logic        [31:0] carrier_out_1;
  logic        [5:0]  timing_count_0;
  logic        [5:0]  timing_count_1;
  logic        [5:0]  carrier_count_0;
  logic        [5:0]  carrier_count_1;
  logic        [5:0]  timing_count;
  logic        [5:0]  carrier_count;
  logic        [15:0] last_e_t;
  logic        [15:0] last_e_c;
  logic               timing_locked;
  logic               carrier_locked;
  logic               running;
  logic               buffer_error;

  logic        [1:0]  result_valid;
  logic        [1:0]  result_slot_0;
  logic        [1:0]  result_slot_1;
  logic        [31:0] result_t_0;
  logic        [31:0] result_t_1;
  logic        [31:0] result_c_0;
  logic        [31:0] result_c_1;

  logic        [DUE:1] due;
  logic        [1:0]  next_phase;
  logic               take_0;
  logic               take_1;

  function automatic logic [31:0] shift(input logic [15:0] error, input logic [3:0] amount);
    shift = 32'(signed'(error)) <<< amount;
  endfunction

  function automatic logic [5:0] count(input logic [5:0] previous, input logic [15:0] error,
                                       input logic [15:0] threshold);
    logic [15:0] magnitude;
    magnitude = error[15] ? 16'(-error) : error;
    if (magnitude >= threshold) begin
      count = 6'd0;
    end else if (previous == 6'(LOCK_FULL)) begin
      count = previous;
    end else begin
      count = previous + 6'd1;
    end
  endfunction

  // error capture
  // each detector pair waits here one clk_sym cycle, so its results are
  // registered in the clk_sym cycle in which their step loads fall
  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      error_valid <= 2'b00;
    end else begin
      error_valid <= det_valid;
    end
  end

  always_ff @(posedge clk_sym) begin
    error_slot_0 <= det_slot_0;
    error_slot_1 <= det_slot_1;
    error_t_0 <= det_e_t_0;
    error_c_0 <= det_e_c_0;
    error_t_1 <= det_e_t_1;
    error_c_1 <= det_e_c_1;
  end

  // gains and nominal steps
  // the configuration launches on clk_smp edges, which leave one clk_smp
  // period to a clk_sym flop. it is copied first, so the shift and add
  // chain below gets a full clk_sym period
  always_ff @(posedge clk_sym) begin
    kp_t <= cfg_kp_t;
    ki_t <= cfg_ki_t;
    kp_c <= cfg_kp_c;
    ki_c <= cfg_ki_c;
    nominal_t <= cfg_tstep;
    nominal_c <= cfg_cfreq;
    threshold_t <= cfg_thr_t;
    threshold_c <= cfg_thr_c;
  end

  // pi filters, lane 0 then lane 1
  assign timing_on = run & cfg_tloop;
  assign carrier_on = run & cfg_cloop;

  assign timing_integ_0 = error_valid[0] ? st_tinteg + shift(error_t_0, ki_t) : st_tinteg;
  assign timing_out_0 = timing_integ_0 + shift(error_t_0, kp_t);
  assign timing_integ_1 = error_valid[1] ? timing_integ_0 + shift(error_t_1, ki_t) : timing_integ_0;
  assign timing_out_1 = timing_integ_1 + shift(error_t_1, kp_t);

  assign carrier_integ_0 = error_valid[0] ? st_cinteg + shift(error_c_0, ki_c) : st_cinteg;
  assign carrier_out_0 = carrier_integ_0 + shift(error_c_0, kp_c);
  assign carrier_integ_1 = error_valid[1] ? carrier_integ_0 + shift(error_c_1, ki_c) : carrier_integ_0;
  assign carrier_out_1 = carrier_integ_1 + shift(error_c_1, kp_c);

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      st_tinteg <= '0;
      st_cinteg <= '0;
      result_t_0 <= '0;
      result_t_1 <= '0;
      result_c_0 <= '0;
      result_c_1 <= '0;
      result_valid <= 2'b00;
    end else begin
      result_valid <= error_valid;
      if (timing_on) begin
        st_tinteg <= timing_integ_1;
        result_t_0 <= nominal_t + timing_out_0;
        result_t_1 <= nominal_t + timing_out_1;
      end else begin
        st_tinteg <= '0;
        result_t_0 <= nominal_t;
        result_t_1 <= nominal_t;
      end
      if (carrier_on) begin
        st_cinteg <= carrier_integ_1;
        result_c_0 <= nominal_c + carrier_out_0;
        result_c_1 <= nominal_c + carrier_out_1;
      end else begin
        st_cinteg <= '0;
        result_c_0 <= nominal_c;
        result_c_1 <= nominal_c;
      end
    end
  end

  always_ff @(posedge clk_sym) begin
    result_slot_0 <= error_slot_0;
    result_slot_1 <= error_slot_1;
  end

  // lock counters
  assign timing_count_0 = error_valid[0] ? count(timing_count, error_t_0, threshold_t) : timing_count;
  assign timing_count_1 = error_valid[1] ? count(timing_count_0, error_t_1, threshold_t) : timing_count_0;
  assign carrier_count_0 = error_valid[0] ? count(carrier_count, error_c_0, threshold_c) : carrier_count;
  assign carrier_count_1 = error_valid[1] ? count(carrier_count_0, error_c_1, threshold_c) : carrier_count_0;
  assign timing_locked = timing_on && timing_count_1 == 6'(LOCK_FULL);
  assign carrier_locked = carrier_on && carrier_count_1 == 6'(LOCK_FULL);

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      timing_count <= '0;
      carrier_count <= '0;
      st_tlock <= 1'b0;
      st_clock <= 1'b0;
    end else begin
      timing_count <= timing_on ? timing_count_1 : 6'd0;
      carrier_count <= carrier_on ? carrier_count_1 : 6'd0;
      st_tlock <= timing_locked;
      st_clock <= carrier_locked;
    end
  end

  // last errors and status port
  assign last_e_t = error_valid[1] ? error_t_1 : error_valid[0] ? error_t_0 : st_e_t;
  assign last_e_c = error_valid[1] ? error_c_1 : error_valid[0] ? error_c_0 : st_e_c;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      st_e_t <= '0;
      st_e_c <= '0;
      running <= 1'b0;
      buffer_error <= 1'b0;
    end else begin
      st_e_t <= last_e_t;
      st_e_c <= last_e_c;
      running <= run;
      buffer_error <= buf_err;
    end
  end

  assign status = {buffer_error, running, st_clock, st_tlock, st_e_c[15:2], st_e_t[15:2]};

  // instant delay line
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      due <= '0;
    end else begin
      due <= {due[DUE-1:1], y_active & y_instant};
    end
  end

  // step registers
  // a result loads on the edge 16 cycles after its instant left the
  // rotator, which starts a clk_smp cycle of the instant's own slot.
  // the steps return to nominal only once the last active sample has left
  // the rotator, since the samples in flight at a stop still take cstep
  assign next_phase = smp_phase + 2'd1;
  assign take_0 = due[DUE] && result_valid[0] && result_slot_0 == next_phase;
  assign take_1 = due[DUE] && result_valid[1] && result_slot_1 == next_phase;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      tstep <= '0;
      cstep <= '0;
    end else if (!run && !y_active) begin
      tstep <= cfg_tstep;
      cstep <= cfg_cfreq;
    end else if (take_1) begin
      tstep <= result_t_1;
      cstep <= result_c_1;
    end else if (take_0) begin
      tstep <= result_t_0;
      cstep <= result_c_0;
    end
  end

endmodule
