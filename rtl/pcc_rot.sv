module pcc_rot (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [11:0] x_i,
  input  logic [11:0] x_q,
  input  logic        x_active,
  input  logic        x_instant,
  input  logic [31:0] cfg_cinit,
  input  logic [31:0] cstep,
  output logic [11:0] y_i,
  output logic [11:0] y_q,
  output logic        y_active,
  output logic        y_instant
);

  logic        [16:0] low_sum;
  logic        [15:0] psi_low;
  logic               carry;
  logic        [15:0] step_high;
  logic        [15:0] psi_high;
  logic        [15:0] high_sum;
  logic               active_0;
  logic               instant_0;
  logic signed [11:0] x_i_0;
  logic signed [11:0] x_q_0;

  logic        [1:0]  quadrant;
  logic        [7:0]  offset;
  logic        [8:0]  mirror;
  logic        [8:0]  sine_index;
  logic        [8:0]  cosine_index;
  logic        [11:0] sine_value;
  logic        [11:0] cosine_value;

  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic               sine_negative_1;
  logic               cosine_negative_1;
  logic signed [11:0] x_i_1;
  logic signed [11:0] x_q_1;
  logic               active_1;
  logic               instant_1;

  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_is;
  logic signed [22:0] product_qc;
  logic               sine_negative_2;
  logic               cosine_negative_2;
  logic               active_2;
  logic               instant_2;

  logic        [23:0] term_ic;
  logic        [23:0] term_qs;
  logic        [23:0] term_is;
  logic        [23:0] term_qc;
  logic        [23:0] round_i;
  logic        [23:0] round_q;
  logic        [12:0] sum_i;
  logic        [12:0] sum_q;

  function automatic logic [11:0] saturate(input logic [12:0] value);
    if (value[12] != value[11]) begin
      saturate = {value[12], {11{~value[12]}}};
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // carrier nco
  // the phase accumulates in two 16-bit halves with the carry registered
  // between them, because a ripple-mapped 32-bit add and its mux overrun a
  // clk_smp cycle at ss. the upper half, which addresses the table, holds
  // psi[n] one cycle after the lower half
  assign low_sum = {1'b0, psi_low} + {1'b0, cstep[15:0]};

  // the carry enters through a guard bit, so the sum stays a two-input add
  assign high_sum = 16'(({psi_high, 1'b1} + {step_high, carry}) >> 1);

  always_ff @(posedge clk_smp) begin
    if (x_active) begin
      psi_low <= low_sum[15:0];
      carry <= low_sum[16];
    end else begin
      psi_low <= cfg_cinit[15:0];
      carry <= 1'b0;
    end
    step_high <= cstep[31:16];
    if (active_0) begin
      psi_high <= high_sum;
    end else begin
      psi_high <= cfg_cinit[31:16];
    end
    x_i_0 <= x_i;
    x_q_0 <= x_q;
  end

  // quarter-wave table
  assign quadrant = psi_high[15:14];
  assign offset = psi_high[13:6];
  assign mirror = 9'd256 - {1'b0, offset};
  assign sine_index = quadrant[0] ? mirror : {1'b0, offset};
  assign cosine_index = quadrant[0] ? {1'b0, offset} : mirror;

  pcc_sin_rom sine_rom (
    .index (sine_index),
    .value (sine_value)
  );

  pcc_sin_rom cosine_rom (
    .index (cosine_index),
    .value (cosine_value)
  );

  always_ff @(posedge clk_smp) begin
    sine <= sine_value;
    cosine <= cosine_value;
    sine_negative_1 <= quadrant[1];
    cosine_negative_1 <= quadrant[1] ^ quadrant[0];
    x_i_1 <= x_i_0;
    x_q_1 <= x_q_0;
  end

  // products of the magnitudes
  always_ff @(posedge clk_smp) begin
    product_ic <= x_i_1 * cosine;
    product_qs <= x_q_1 * sine;
    product_is <= x_i_1 * sine;
    product_qc <= x_q_1 * cosine;
    sine_negative_2 <= sine_negative_1;
    cosine_negative_2 <= cosine_negative_1;
  end

  // signs, rounding, saturation
  // a negated term is inverted here and its +1 rides in the rounding
  // constant, so the sign costs no adder ahead of the sum
  assign term_ic = 24'(product_ic) ^ {24{cosine_negative_2}};
  assign term_qs = 24'(product_qs) ^ {24{~sine_negative_2}};
  assign term_is = 24'(product_is) ^ {24{sine_negative_2}};
  assign term_qc = 24'(product_qc) ^ {24{cosine_negative_2}};
  assign round_i = 24'd1024 + {23'd0, cosine_negative_2} + {23'd0, ~sine_negative_2};
  assign round_q = 24'd1024 + {23'd0, sine_negative_2} + {23'd0, cosine_negative_2};
  assign sum_i = 13'((term_ic + term_qs + round_i) >> 11);
  assign sum_q = 13'((term_is + term_qc + round_q) >> 11);

  always_ff @(posedge clk_smp) begin
    y_i <= saturate(sum_i);
    y_q <= saturate(sum_q);
  end

  // flags
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      active_0 <= 1'b0;
      active_1 <= 1'b0;
      active_2 <= 1'b0;
      y_active <= 1'b0;
      instant_0 <= 1'b0;
      instant_1 <= 1'b0;
      instant_2 <= 1'b0;
      y_instant <= 1'b0;
    end else begin
      active_0 <= x_active;
      active_1 <= active_0;
      active_2 <= active_1;
      y_active <= active_2;
      instant_0 <= x_instant;
      instant_1 <= instant_0;
      instant_2 <= instant_1;
      y_instant <= instant_2;
    end
  end

endmodule
