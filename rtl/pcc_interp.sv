module pcc_interp (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [1:0]   smp_phase,
  input  logic [143:0] win_sym,
  input  logic         run,
  input  logic [31:0]  cfg_tinit,
  input  logic [31:0]  tstep,
  output logic [1:0]   win_advance,
  output logic [11:0]  x_i,
  output logic [11:0]  x_q,
  output logic         x_active,
  output logic         x_instant
);

  logic        [32:0] theta_sum;
  logic        [31:0] theta;
  logic               carry;

  logic        [3:0]  phase_1;
  logic        [3:0]  phase_2;
  logic        [3:0]  phase_3;
  logic               skip_1;
  logic               skip_2;
  logic               active_1;
  logic               active_2;
  logic               active_3;
  logic               active_4;
  logic               active_5;
  logic               instant_1;
  logic               instant_2;
  logic               instant_3;
  logic               instant_4;
  logic               instant_5;

  logic        [127:0] symbols;
  logic        [79:0]  coef;
  logic signed [9:0]   tap       [8];
  logic signed [7:0]   symbol_i  [8];
  logic signed [7:0]   symbol_q  [8];
  logic signed [17:0]  product_i [8];
  logic signed [17:0]  product_q [8];
  logic signed [19:0]  partial_i [2];
  logic signed [19:0]  partial_q [2];
  logic signed [12:0]  rounded_i;
  logic signed [12:0]  rounded_q;

  function automatic logic [11:0] saturate(input logic [12:0] value);
    if (value[12] != value[11]) begin
      saturate = {value[12], {11{~value[12]}}};
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // timing nco
  assign theta_sum = {1'b0, theta} + {1'b0, tstep};

  always_ff @(posedge clk_smp) begin
    if (run) begin
      theta <= theta_sum[31:0];
    end else begin
      theta <= cfg_tinit;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      carry <= 1'b0;
    end else begin
      carry <= run & theta_sum[32];
    end
  end

  // window position and advance
  // The nco runs three cycles ahead of the window capture, and each window
  // serves four samples from an nco cycle of phase 2 on. Every carry that moves
  // the next window is then known at the edge that starts phase 3, the only
  // edge on which win_advance loads, so it never changes under a clk_sym edge.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      skip_1 <= 1'b0;
      win_advance <= 2'd0;
    end else if (smp_phase == 2'd2) begin
      skip_1 <= 1'b0;
      win_advance <= {1'b0, skip_1} + {1'b0, carry};
    end else begin
      skip_1 <= skip_1 | carry;
    end
  end

  // delay to the window capture
  always_ff @(posedge clk_smp) begin
    phase_1 <= theta[31:28];
    phase_2 <= phase_1;
    phase_3 <= phase_2;
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      skip_2 <= 1'b0;
      active_1 <= 1'b0;
      active_2 <= 1'b0;
      active_3 <= 1'b0;
      active_4 <= 1'b0;
      active_5 <= 1'b0;
      x_active <= 1'b0;
      instant_1 <= 1'b0;
      instant_2 <= 1'b0;
      instant_3 <= 1'b0;
      instant_4 <= 1'b0;
      instant_5 <= 1'b0;
      x_instant <= 1'b0;
    end else begin
      skip_2 <= skip_1;
      active_1 <= run;
      active_2 <= active_1;
      active_3 <= active_2 & run;
      active_4 <= active_3;
      active_5 <= active_4;
      x_active <= active_5;
      instant_1 <= carry;
      instant_2 <= instant_1;
      instant_3 <= instant_2 & run;
      instant_4 <= instant_3;
      instant_5 <= instant_4;
      x_instant <= instant_5;
    end
  end

  // symbol select
  always_ff @(posedge clk_smp) begin
    if (skip_2) begin
      symbols <= win_sym[143:16];
    end else begin
      symbols <= win_sym[127:0];
    end
  end

  // taps and products
  pcc_rrc_rom rom (
    .phase (phase_3),
    .coef  (coef)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tap[k] = coef[10*k +: 10];
      symbol_i[k] = symbols[16*k +: 8];
      symbol_q[k] = symbols[16*k+8 +: 8];
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 8; k++) begin
      product_i[k] <= 18'(tap[k]) * 18'(symbol_i[k]);
      product_q[k] <= 18'(tap[k]) * 18'(symbol_q[k]);
    end
  end

  // partial sums
  always_ff @(posedge clk_smp) begin
    for (int half = 0; half < 2; half++) begin
      partial_i[half] <= 20'(product_i[4*half]) + 20'(product_i[4*half+1]) + 20'(product_i[4*half+2]) + 20'(product_i[4*half+3]);
      partial_q[half] <= 20'(product_q[4*half]) + 20'(product_q[4*half+1]) + 20'(product_q[4*half+2]) + 20'(product_q[4*half+3]);
    end
  end

  // final sum, rounding, saturation
  assign rounded_i = 13'((21'(partial_i[0]) + 21'(partial_i[1]) + 21'sd128) >>> 8);
  assign rounded_q = 13'((21'(partial_q[0]) + 21'(partial_q[1]) + 21'sd128) >>> 8);

  always_ff @(posedge clk_smp) begin
    x_i <= saturate(rounded_i);
    x_q <= saturate(rounded_q);
  end

endmodule
