module pcc_det (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [1:0]  smp_phase,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        half_second,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,
  input  logic        y_active,
  input  logic        y_instant,
  input  logic [9:0]  s_i,
  input  logic [9:0]  s_q,
  input  logic        s_valid,
  output logic [1:0]  det_valid,
  output logic [1:0]  det_slot_0,
  output logic [1:0]  det_slot_1,
  output logic [15:0] det_e_t_0,
  output logic [15:0] det_e_c_0,
  output logic [15:0] det_e_t_1,
  output logic [15:0] det_e_c_1
);

  logic               instant;
  logic               instant_1;
  logic               instant_2;
  logic               middle;
  logic               middle_good;

  logic        [11:0] stage_y_i;
  logic        [11:0] stage_y_q;
  logic        [9:0]  stage_s_i;
  logic        [9:0]  stage_s_q;
  logic               stage_s_valid;
  logic               stage_instant;
  logic               stage_middle;
  logic               stage_middle_good;

  logic               hold_present;
  logic        [1:0]  hold_slot;
  logic        [11:0] hold_y_i;
  logic        [11:0] hold_y_q;
  logic        [9:0]  hold_s_i;
  logic        [9:0]  hold_s_q;
  logic               hold_c_valid;
  logic               hold_t_valid;
  logic        [9:0]  hold_mid_i;
  logic        [9:0]  hold_mid_q;

  logic               half_present;
  logic        [1:0]  half_slot;
  logic signed [11:0] half_y_i;
  logic signed [11:0] half_y_q;
  logic signed [11:0] half_prev_i;
  logic signed [11:0] half_prev_q;
  logic signed [9:0]  half_s_i;
  logic signed [9:0]  half_s_q;
  logic signed [9:0]  half_mid_i;
  logic signed [9:0]  half_mid_q;
  logic               half_c_valid;
  logic               half_t_valid;

  logic signed [21:0] cross_qi;
  logic signed [21:0] cross_iq;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;
  logic        [15:0] e_c;
  logic        [15:0] e_t;

  logic               lane_0_present;
  logic        [1:0]  lane_0_slot;
  logic        [15:0] lane_0_e_t;
  logic        [15:0] lane_0_e_c;
  logic               lane_1_present;
  logic        [1:0]  lane_1_slot;
  logic        [15:0] lane_1_e_t;
  logic        [15:0] lane_1_e_c;

  // instant and middle sample
  // the middle sample n'+2 counts for the next instant only if it comes
  // before that instant, so an instant clears middle_good
  assign instant = y_active & y_instant;
  assign middle = y_active & instant_2;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      instant_1 <= 1'b0;
      instant_2 <= 1'b0;
      middle_good <= 1'b0;
    end else begin
      instant_1 <= instant;
      instant_2 <= instant_1 & y_active;
      if (instant || !y_active) begin
        middle_good <= 1'b0;
      end else if (middle) begin
        middle_good <= s_valid;
      end
    end
  end

  // staging of phases 1 and 3
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      stage_instant <= 1'b0;
      stage_middle <= 1'b0;
    end else if (smp_phase[0]) begin
      stage_instant <= instant;
      stage_middle <= middle;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_phase[0]) begin
      stage_y_i <= y_i;
      stage_y_q <= y_q;
      stage_s_i <= s_i;
      stage_s_q <= s_q;
      stage_s_valid <= s_valid;
      stage_middle_good <= middle_good;
    end
  end

  // holding registers, loaded on edges that start phase 1 or 3
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      hold_present <= 1'b0;
    end else if (!smp_phase[0]) begin
      hold_present <= instant | stage_instant;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!smp_phase[0]) begin
      if (instant) begin
        hold_slot <= smp_phase;
        hold_y_i <= y_i;
        hold_y_q <= y_q;
        hold_s_i <= s_i;
        hold_s_q <= s_q;
        hold_c_valid <= s_valid;
        hold_t_valid <= middle_good;
      end else if (stage_instant) begin
        hold_slot <= smp_phase - 2'd1;
        hold_y_i <= stage_y_i;
        hold_y_q <= stage_y_q;
        hold_s_i <= stage_s_i;
        hold_s_q <= stage_s_q;
        hold_c_valid <= stage_s_valid;
        hold_t_valid <= stage_middle_good;
      end
      if (middle) begin
        hold_mid_i <= s_i;
        hold_mid_q <= s_q;
      end else if (stage_middle) begin
        hold_mid_i <= stage_s_i;
        hold_mid_q <= stage_s_q;
      end
    end
  end

  // operand capture on clk_half
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_present <= 1'b0;
    end else begin
      half_present <= hold_present;
    end
  end

  always_ff @(posedge clk_half) begin
    if (hold_present) begin
      half_slot <= hold_slot;
      half_y_i <= hold_y_i;
      half_y_q <= hold_y_q;
      half_prev_i <= half_y_i;
      half_prev_q <= half_y_q;
      half_s_i <= hold_s_i;
      half_s_q <= hold_s_q;
      half_mid_i <= hold_mid_i;
      half_mid_q <= hold_mid_q;
      half_c_valid <= hold_c_valid;
      half_t_valid <= hold_t_valid;
    end
  end

  // phase detector
  // the phase sum stays within 2^21 and the timing sum within 2^22 in
  // magnitude, so both errors lie within +-32760 after their shifts and
  // the 16-bit saturation of the formulas, which never acts, is left out
  assign cross_qi = 22'(half_s_q) * 22'(half_y_i);
  assign cross_iq = 22'(half_s_i) * 22'(half_y_q);
  assign e_c = half_c_valid ? 16'((23'(cross_qi) - 23'(cross_iq)) >>> 6) : 16'd0;

  // timing detector
  assign diff_i = 13'(half_y_i) - 13'(half_prev_i);
  assign diff_q = 13'(half_y_q) - 13'(half_prev_q);
  assign product_i = 23'(half_mid_i) * 23'(diff_i);
  assign product_q = 23'(half_mid_q) * 23'(diff_q);
  assign e_t = half_t_valid ? 16'((24'(product_i) + 24'(product_q)) >>> 7) : 16'd0;

  // lanes
  // instants in slots 1 and 2 finish at the end of a first clk_half cycle,
  // those in slots 3 and 0 at the end of a second one. lane 0 is held a
  // clk_sym cycle before the output takes it, so each output pair holds the
  // instants whose steps load in one clk_sym cycle, in order of n
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      lane_0_present <= 1'b0;
      lane_1_present <= 1'b0;
    end else if (half_second) begin
      lane_1_present <= half_present;
    end else begin
      lane_0_present <= half_present;
    end
  end

  always_ff @(posedge clk_half) begin
    if (half_second) begin
      lane_1_slot <= half_slot;
      lane_1_e_t <= e_t;
      lane_1_e_c <= e_c;
    end else begin
      lane_0_slot <= half_slot;
      lane_0_e_t <= e_t;
      lane_0_e_c <= e_c;
    end
  end

  // output, loaded on edges that start a second clk_half cycle
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      det_valid <= 2'b00;
    end else if (!half_second) begin
      det_valid <= {lane_1_present, lane_0_present};
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_second) begin
      det_slot_0 <= lane_0_slot;
      det_e_t_0 <= lane_0_e_t;
      det_e_c_0 <= lane_0_e_c;
      det_slot_1 <= lane_1_slot;
      det_e_t_1 <= lane_1_e_t;
      det_e_c_1 <= lane_1_e_c;
    end
  end

endmodule
