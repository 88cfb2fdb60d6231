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

  logic [1:0][31:0]         tap_re_next [TAPS];
  logic [1:0][31:0]         tap_im_next [TAPS];
  logic [1:0][SUM_W-1:0]    tap_re      [TAPS];
  logic [1:0][SUM_W-1:0]    tap_im      [TAPS];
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
  logic [1:0][31:0]         gradient_re_next [TAPS];
  logic [1:0][31:0]         gradient_im_next [TAPS];
  logic [1:0][24:0]         gradient_re [TAPS];
  logic [1:0][24:0]         gradient_im [TAPS];
  logic signed [24:0]       step_re     [TAPS];
  logic signed [24:0]       step_im     [TAPS];
  logic signed [24:0]       delta_re    [TAPS];
  logic signed [24:0]       delta_im    [TAPS];
  logic                     update      [LMS_DELAY];

  logic [1:0][31:0]         res_square_next;
  logic [1:0][23:0]         res_square;
  logic                     res_square_valid;
  logic        [23:0]       res_power;
  logic                     res_power_valid;
  logic [1:0][31:0]         smp_square_next;
  logic [1:0][23:0]         smp_square;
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

  // one level of 3:2 compression, row 0 sum and row 1 carry
  function automatic logic [1:0][31:0] compress(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // radix-4 Booth rows of one product
  // Row 6 holds the +1 of every negative digit. With subtract set, every
  // digit changes sign, so the rows add up to minus the product. Rows are
  // sign-extended to 32 bits, so any lower slice of their sum stays exact
  // modulo its own width.
  function automatic logic [6:0][31:0] booth_rows(
    input logic signed [15:0] multiplicand,
    input logic signed [11:0] multiplier,
    input logic               subtract
  );
    logic [31:0] single;
    logic [31:0] double;
    logic [12:0] window;
    logic        negative;
    single = 32'(multiplicand);
    double = single << 1;
    window = {multiplier, 1'b0};
    booth_rows[6] = '0;
    for (int i = 0; i < 6; i++) begin
      case (window[2*i +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: booth_rows[i] = single;
        3'b011, 3'b100: booth_rows[i] = double;
        default: booth_rows[i] = '0;
      endcase
      negative = window[2*i+2] ^ subtract;
      if (negative) begin
        booth_rows[i] = ~booth_rows[i];
      end
      booth_rows[i] = booth_rows[i] << (2 * i);
      booth_rows[6][2*i] = negative;
    end
  endfunction

  // a * b + c * d, or a * b - c * d, in carry-save form
  // The pair adds up to the result modulo 2^32, so the stage that takes it
  // needs one carry-propagate add and no sign correction.
  function automatic logic [1:0][31:0] product_pair(
    input logic signed [15:0] a,
    input logic signed [11:0] b,
    input logic signed [15:0] c,
    input logic signed [11:0] d,
    input logic               subtract
  );
    logic [6:0][31:0] first;
    logic [6:0][31:0] second;
    logic [1:0][31:0] level1 [4];
    logic [1:0][31:0] level2 [3];
    logic [1:0][31:0] level3 [2];
    logic [1:0][31:0] level4;
    logic [1:0][31:0] level5;
    first = booth_rows(a, b, 1'b0);
    second = booth_rows(c, d, subtract);

    // 3:2 tree, fourteen rows to two
    level1[0] = compress(first[0], first[1], first[2]);
    level1[1] = compress(first[3], first[4], first[5]);
    level1[2] = compress(second[0], second[1], second[2]);
    level1[3] = compress(second[3], second[4], second[5]);
    level2[0] = compress(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = compress(level1[1][1], level1[2][0], level1[2][1]);
    level2[2] = compress(level1[3][0], level1[3][1], first[6]);
    level3[0] = compress(level2[0][0], level2[0][1], level2[1][0]);
    level3[1] = compress(level2[1][1], level2[2][0], level2[2][1]);
    level4 = compress(level3[0][0], level3[0][1], level3[1][0]);
    level5 = compress(level4[0], level4[1], level3[1][1]);
    product_pair = compress(level5[0], level5[1], second[6]);
  endfunction

  // leaky average, average + floor((power - average) / 256)
  // It is formed as floor((power + 255 average) / 256), one add and not two in
  // series, which is the same value and never negative.
  function automatic logic [23:0] leak(input logic [23:0] average, input logic [23:0] power);
    leak = 24'((32'(power) + {average, 8'd0} - 32'(average)) >> 8);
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

  // tap products, held in carry-save form
  // A whole 16 x 12 product with its carry-propagate add misses the clk_smp
  // period at ss. Each tap's pair of products is therefore reduced only to a
  // sum and a carry row, and the echo sum does the one carry-propagate add.
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_re_next[t] = product_pair(w_re[t], tap_y_i[t], w_im[t], tap_y_q[t], 1'b1);
      tap_im_next[t] = product_pair(w_re[t], tap_y_q[t], w_im[t], tap_y_i[t], 1'b0);
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int k = 0; k < 2; k++) begin
        tap_re[t][k] <= tap_re_next[t][k][SUM_W-1:0];
        tap_im[t][k] <= tap_im_next[t][k][SUM_W-1:0];
      end
    end
  end

  // echo sum with rounding
  always_comb begin
    sum_re = SUM_W'(8192);
    sum_im = SUM_W'(8192);
    for (int t = 0; t < TAPS; t++) begin
      sum_re = sum_re + tap_re[t][0] + tap_re[t][1];
      sum_im = sum_im + tap_im[t][0] + tap_im[t][1];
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

  // lms products, in carry-save form
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      gradient_re_next[t] = product_pair(16'(error_i[ERROR_STAGES-1]), lms_y_i[t], 16'(error_q[ERROR_STAGES-1]), lms_y_q[t], 1'b0);
      gradient_im_next[t] = product_pair(16'(error_q[ERROR_STAGES-1]), lms_y_i[t], 16'(error_i[ERROR_STAGES-1]), lms_y_q[t], 1'b1);
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int k = 0; k < 2; k++) begin
        gradient_re[t][k] <= gradient_re_next[t][k][24:0];
        gradient_im[t][k] <= gradient_im_next[t][k][24:0];
      end
    end
  end

  // lms step
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      step_re[t] = gradient_re[t][0] + gradient_re[t][1];
      step_im[t] = gradient_im[t][0] + gradient_im[t][1];
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      delta_re[t] <= step_re[t] >>> cfg_mu;
      delta_im[t] <= step_im[t] >>> cfg_mu;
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
  assign res_square_next = product_pair(16'(error_i[ERROR_STAGES-1]), error_i[ERROR_STAGES-1], 16'(error_q[ERROR_STAGES-1]), error_q[ERROR_STAGES-1], 1'b0);

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 2; k++) begin
      res_square[k] <= res_square_next[k][23:0];
    end
    res_power <= res_square[0] + res_square[1];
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
  assign smp_square_next = product_pair(16'(sample_i[0]), 12'(sample_i[0]), 16'(sample_q[0]), 12'(sample_q[0]), 1'b0);

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 2; k++) begin
      smp_square[k] <= smp_square_next[k][23:0];
    end
    smp_power <= smp_square[0] + smp_square[1];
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
