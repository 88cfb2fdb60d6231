module pcc_eq (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         scan_en,
  input  logic [9:0]   smp_i,
  input  logic [9:0]   smp_q,
  input  logic         smp_valid,
  input  logic [11:0]  y_i,
  input  logic [11:0]  y_q,
  input  logic         y_active,
  input  logic         cfg_freeze,
  input  logic [3:0]   cfg_mu,
  input  logic [127:0] cfg_tap,
  output logic [11:0]  res_i,
  output logic [11:0]  res_q,
  output logic         res_valid,
  output logic [9:0]   s_i,
  output logic [9:0]   s_q,
  output logic         s_valid,
  output logic [23:0]  pres,
  output logic [23:0]  psmp
);

  localparam int TAPS = pcc_pkg::EQ_TAPS;
  localparam int LMS_DELAY = pcc_pkg::LMS_DELAY;

  // The residual reaches the lms multipliers LMS_DELAY - 5 cycles after the port
  // register. The remaining five stages are fixed, so LMS_DELAY must be 6 or more.
  localparam int ERROR_STAGES = LMS_DELAY - 5;
  localparam int LINE = TAPS + LMS_DELAY - 3;
  localparam int SUM_W = (TAPS > 2) ? 31 : 30;
  localparam int ECHO_W = SUM_W - 14;

  logic        [9:0]        pin_i;
  logic        [9:0]        pin_q;
  logic                     pin_valid;
  logic signed [9:0]        sample_i    [2];
  logic signed [9:0]        sample_q    [2];
  logic                     sample_valid [2];

  logic signed [11:0]       line_i      [LINE];
  logic signed [11:0]       line_q      [LINE];
  logic signed [11:0]       tap_y_i     [TAPS];
  logic signed [11:0]       tap_y_q     [TAPS];
  logic signed [11:0]       lms_y_i     [TAPS];
  logic signed [11:0]       lms_y_q     [TAPS];

  logic                     weight_clk;
  logic                     weight_enable;
  logic signed [23:0]       weight_re   [TAPS];
  logic signed [23:0]       weight_im   [TAPS];
  logic signed [15:0]       w_re        [TAPS];
  logic signed [15:0]       w_im        [TAPS];
  logic signed [25:0]       weight_sum_re [TAPS];
  logic signed [25:0]       weight_sum_im [TAPS];

  logic signed [27:0]       wr_yi       [TAPS];
  logic signed [27:0]       wi_yq       [TAPS];
  logic signed [27:0]       wr_yq       [TAPS];
  logic signed [27:0]       wi_yi       [TAPS];
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;
  logic signed [ECHO_W-1:0] echo_sum_re;
  logic signed [ECHO_W-1:0] echo_sum_im;
  logic signed [11:0]       echo_i;
  logic signed [11:0]       echo_q;
  logic                     active      [2];

  logic signed [11:0]       error_i     [ERROR_STAGES];
  logic signed [11:0]       error_q     [ERROR_STAGES];
  logic                     error_valid [ERROR_STAGES];
  logic signed [23:0]       ri_yi       [TAPS];
  logic signed [23:0]       rq_yq       [TAPS];
  logic signed [23:0]       rq_yi       [TAPS];
  logic signed [23:0]       ri_yq       [TAPS];
  logic signed [24:0]       delta_re    [TAPS];
  logic signed [24:0]       delta_im    [TAPS];
  logic                     update      [LMS_DELAY];

  logic signed [23:0]       res_square_i;
  logic signed [23:0]       res_square_q;
  logic                     res_square_valid;
  logic        [23:0]       res_power;
  logic                     res_power_valid;
  logic signed [19:0]       smp_square_i;
  logic signed [19:0]       smp_square_q;
  logic                     smp_square_valid;
  logic        [23:0]       smp_power;
  logic                     smp_power_valid;

  function automatic logic [11:0] clip12(input logic signed [31:0] value);
    if (value > 32'sd2047) begin
      clip12 = 12'h7ff;
    end else if (value < -32'sd2048) begin
      clip12 = 12'h800;
    end else begin
      clip12 = value[11:0];
    end
  endfunction

  function automatic logic [23:0] clip24(input logic signed [31:0] value);
    if (value > 32'sd8388607) begin
      clip24 = 24'h7fffff;
    end else if (value < -32'sd8388608) begin
      clip24 = 24'h800000;
    end else begin
      clip24 = value[23:0];
    end
  endfunction

  // leaky average, exact floor of (power - average) / 256
  function automatic logic [23:0] leak(input logic [23:0] average, input logic [23:0] power);
    logic signed [24:0] difference;
    difference = 25'(power) - 25'(average);
    leak = average + 24'(difference >>> 8);
  endfunction

  // sample input registers
  always_ff @(posedge clk_smp) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  // s[n], one stage from the west edge
  always_ff @(posedge clk_smp) begin
    s_i <= pin_i;
    s_q <= pin_q;
    sample_i[0] <= s_i;
    sample_q[0] <= s_q;
    sample_i[1] <= sample_i[0];
    sample_q[1] <= sample_q[0];
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      s_valid <= 1'b0;
      sample_valid[0] <= 1'b0;
      sample_valid[1] <= 1'b0;
    end else begin
      s_valid <= pin_valid;
      sample_valid[0] <= s_valid;
      sample_valid[1] <= sample_valid[0];
    end
  end

  // delay line, cleared while the echo is stopped
  always_ff @(posedge clk_smp) begin
    if (y_active) begin
      line_i[0] <= y_i;
      line_q[0] <= y_q;
      for (int k = 1; k < LINE; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end else begin
      for (int k = 0; k < LINE; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end
  end

  always_comb begin
    tap_y_i[0] = y_i;
    tap_y_q[0] = y_q;
    for (int t = 1; t < TAPS; t++) begin
      tap_y_i[t] = line_i[t-1];
      tap_y_q[t] = line_q[t-1];
    end
    for (int t = 0; t < TAPS; t++) begin
      lms_y_i[t] = line_i[LMS_DELAY-3+t];
      lms_y_q[t] = line_q[LMS_DELAY-3+t];
      w_re[t] = weight_re[t][23:8];
      w_im[t] = weight_im[t][23:8];
    end
  end

  // echo products
  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      wr_yi[t] <= 28'(w_re[t]) * 28'(tap_y_i[t]);
      wi_yq[t] <= 28'(w_im[t]) * 28'(tap_y_q[t]);
      wr_yq[t] <= 28'(w_re[t]) * 28'(tap_y_q[t]);
      wi_yi[t] <= 28'(w_im[t]) * 28'(tap_y_i[t]);
    end
  end

  // echo sum with rounding
  always_comb begin
    sum_re = SUM_W'(8192);
    sum_im = SUM_W'(8192);
    for (int t = 0; t < TAPS; t++) begin
      sum_re = sum_re + SUM_W'(wr_yi[t]) - SUM_W'(wi_yq[t]);
      sum_im = sum_im + SUM_W'(wr_yq[t]) + SUM_W'(wi_yi[t]);
    end
  end

  always_ff @(posedge clk_smp) begin
    echo_sum_re <= ECHO_W'(sum_re >>> 14);
    echo_sum_im <= ECHO_W'(sum_im >>> 14);
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      active[0] <= 1'b0;
      active[1] <= 1'b0;
    end else begin
      active[0] <= y_active;
      active[1] <= active[0];
    end
  end

  // subtractor and residual port registers
  always_comb begin
    if (active[1]) begin
      echo_i = clip12(32'(echo_sum_re));
      echo_q = clip12(32'(echo_sum_im));
    end else begin
      echo_i = '0;
      echo_q = '0;
    end
  end

  always_ff @(posedge clk_smp) begin
    res_i <= clip12(32'(sample_i[1]) - 32'(echo_i));
    res_q <= clip12(32'(sample_q[1]) - 32'(echo_q));
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sample_valid[1];
    end
  end

  // residual copy for the lms and the power estimate
  // These stages set the lms delay to exactly LMS_DELAY samples. They also keep
  // the internal loads off the port registers.
  always_ff @(posedge clk_smp) begin
    error_i[0] <= res_i;
    error_q[0] <= res_q;
    for (int k = 1; k < ERROR_STAGES; k++) begin
      error_i[k] <= error_i[k-1];
      error_q[k] <= error_q[k-1];
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int k = 0; k < ERROR_STAGES; k++) begin
        error_valid[k] <= 1'b0;
      end
    end else begin
      error_valid[0] <= res_valid;
      for (int k = 1; k < ERROR_STAGES; k++) begin
        error_valid[k] <= error_valid[k-1];
      end
    end
  end

  // update flags
  // A stop of the echo clears every flag in flight, so no update of one run
  // reaches the taps of the next. Freeze is taken with the step size.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int k = 0; k < LMS_DELAY; k++) begin
        update[k] <= 1'b0;
      end
    end else begin
      update[0] <= y_active & s_valid;
      for (int k = 1; k < LMS_DELAY - 1; k++) begin
        update[k] <= y_active & update[k-1];
      end
      update[LMS_DELAY-1] <= y_active & update[LMS_DELAY-2] & ~cfg_freeze;
    end
  end

  // lms products
  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      ri_yi[t] <= 24'(error_i[ERROR_STAGES-1]) * 24'(lms_y_i[t]);
      rq_yq[t] <= 24'(error_q[ERROR_STAGES-1]) * 24'(lms_y_q[t]);
      rq_yi[t] <= 24'(error_q[ERROR_STAGES-1]) * 24'(lms_y_i[t]);
      ri_yq[t] <= 24'(error_i[ERROR_STAGES-1]) * 24'(lms_y_q[t]);
    end
  end

  // lms step
  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      delta_re[t] <= (25'(ri_yi[t]) + 25'(rq_yq[t])) >>> cfg_mu;
      delta_im[t] <= (25'(rq_yi[t]) - 25'(ri_yq[t])) >>> cfg_mu;
    end
  end

  // tap accumulators
  // The clock gate is the only hold. An enabled edge always adds the step
  // register, which is not cleared when its update flag is low.
  assign weight_enable = ~y_active | update[LMS_DELAY-1];

  pcc_clk_gate weight_gate (
    .clk         (clk_smp),
    .enable      (weight_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      weight_sum_re[t] = 26'(weight_re[t]) + 26'(delta_re[t]);
      weight_sum_im[t] = 26'(weight_im[t]) + 26'(delta_im[t]);
    end
  end

  always_ff @(posedge weight_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (y_active) begin
        weight_re[t] <= clip24(32'(weight_sum_re[t]));
        weight_im[t] <= clip24(32'(weight_sum_im[t]));
      end else begin
        weight_re[t] <= {cfg_tap[32*t +: 16], 8'd0};
        weight_im[t] <= {cfg_tap[32*t+16 +: 16], 8'd0};
      end
    end
  end

  // residual power
  always_ff @(posedge clk_smp) begin
    res_square_i <= 24'(error_i[ERROR_STAGES-1]) * 24'(error_i[ERROR_STAGES-1]);
    res_square_q <= 24'(error_q[ERROR_STAGES-1]) * 24'(error_q[ERROR_STAGES-1]);
    res_power <= res_square_i + res_square_q;
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      res_square_valid <= 1'b0;
      res_power_valid <= 1'b0;
      pres <= '0;
    end else begin
      res_square_valid <= error_valid[ERROR_STAGES-1];
      res_power_valid <= res_square_valid;
      if (res_power_valid) begin
        pres <= leak(pres, res_power);
      end
    end
  end

  // sample power
  always_ff @(posedge clk_smp) begin
    smp_square_i <= 20'(sample_i[0]) * 20'(sample_i[0]);
    smp_square_q <= 20'(sample_q[0]) * 20'(sample_q[0]);
    smp_power <= 24'(smp_square_i) + 24'(smp_square_q);
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_square_valid <= 1'b0;
      smp_power_valid <= 1'b0;
      psmp <= '0;
    end else begin
      smp_square_valid <= sample_valid[0];
      smp_power_valid <= smp_square_valid;
      if (smp_power_valid) begin
        psmp <= leak(psmp, smp_power);
      end
    end
  end

endmodule
