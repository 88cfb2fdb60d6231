module pcc_clk_rst (
  input  logic       clk_smp,
  input  logic       rst_n,
  input  logic       clk_tx,
  input  logic       rst_tx_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       clk_half,
  output logic       clk_sym,
  output logic       clk_sym_out,
  output logic       rst_smp_n,
  output logic       rst_half_n,
  output logic       rst_sym_n,
  output logic       rst_tx_core_n,
  output logic       rst_apb_n,
  output logic       tx_rst_half_n,
  output logic       core_rst_apb_n,
  output logic       apb_rst_smp_n,
  output logic [1:0] smp_phase,
  output logic       half_second
);

  logic       rst_div_n;
  logic [1:0] div_count_reg;
  logic       half_divided;
  logic       sym_divided;
  logic       half_next;

  // divider reset, on the divider's own clock tap
  pcc_reset_sync u_div_reset_sync (
    .clk      (clk_smp),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_div_n)
  );

  // divider
  // These two flops stay off the scan chains because test_mode bypasses them.
  // The reset is synchronous and holds the count at 3, so both divided clocks
  // stop low without a short pulse and restart together at phase 0.
  always_ff @(posedge clk_smp) begin
    if (!rst_div_n) begin
      div_count_reg <= 2'd3;
    end else begin
      div_count_reg <= div_count_reg + 2'd1;
    end
  end

  assign half_divided = ~div_count_reg[0];
  assign sym_divided = ~div_count_reg[1];

  // test muxes and forwarded clock
  pcc_clk_mux u_half_mux (
    .clk0  (half_divided),
    .clk1  (clk_smp),
    .select(test_mode),
    .clk   (clk_half)
  );

  pcc_clk_mux u_sym_mux (
    .clk0  (sym_divided),
    .clk1  (clk_smp),
    .select(test_mode),
    .clk   (clk_sym)
  );

  pcc_clk_buf u_sym_out_buf (
    .clk_in (clk_sym),
    .clk_out(clk_sym_out)
  );

  // phase registers
  // smp_phase shadows the divider count. half_next changes only on edges
  // that start phase 1 or 3, where clk_half does not rise.
  always_ff @(posedge clk_smp) begin
    if (!rst_div_n) begin
      smp_phase <= 2'd3;
      half_next <= 1'b0;
    end else begin
      smp_phase <= smp_phase + 2'd1;
      if (smp_phase == 2'd0) begin
        half_next <= 1'b1;
      end else if (smp_phase == 2'd2) begin
        half_next <= 1'b0;
      end
    end
  end

  // half_second resets to 1. rst_half_n always releases at the edge that
  // starts phase 2, so the first edge that loads is a phase 0 edge and must
  // not be taken for the start of a second cycle.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_second <= 1'b1;
    end else begin
      half_second <= half_next;
    end
  end

  // core domains
  pcc_reset_sync u_smp_reset_sync (
    .clk      (clk_smp),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_smp_n)
  );

  pcc_reset_sync u_half_reset_sync (
    .clk      (clk_half),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_half_n)
  );

  pcc_reset_sync u_sym_reset_sync (
    .clk      (clk_sym),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sym_n)
  );

  // uplink and apb domains
  pcc_reset_sync u_tx_reset_sync (
    .clk      (clk_tx),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tx_core_n)
  );

  pcc_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(rst_apb_n)
  );

  // partner flags
  pcc_reset_sync u_tx_half_reset_sync (
    .clk      (clk_half),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(tx_rst_half_n)
  );

  pcc_reset_sync u_core_apb_reset_sync (
    .clk      (pclk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_apb_n)
  );

  pcc_reset_sync u_apb_smp_reset_sync (
    .clk      (clk_smp),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_smp_n)
  );

endmodule
