module pcc_hbuf_wr (
  input  logic        clk_tx,
  input  logic        rst_tx_core_n,
  input  logic        test_mode,
  input  logic [3:0]  tx_sym,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic [7:0]  wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [12:0] wp_gray
);

  logic        accept;
  logic [2:0]  sym_index;
  logic [31:0] word;
  logic        word_done;
  logic        written;
  logic [12:0] wp;
  logic [12:0] wp_next;

  assign accept = tx_valid & tx_ready;

  // handshake
  // The reset synchronizer releases two edges after rst_tx_n, so tx_ready
  // rises on the third edge and the first transfer is taken on the fourth.
  always_ff @(posedge clk_tx or negedge rst_tx_core_n) begin
    if (!rst_tx_core_n) begin
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= 1'b1;
    end
  end

  // packer
  always_ff @(posedge clk_tx or negedge rst_tx_core_n) begin
    if (!rst_tx_core_n) begin
      sym_index <= 3'd0;
      word_done <= 1'b0;
    end else begin
      word_done <= accept & (sym_index == 3'd7);
      if (accept) begin
        sym_index <= sym_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    for (int k = 0; k < 8; k++) begin
      if (accept && sym_index == k[2:0]) begin
        word[4*k +: 4] <= tx_sym;
      end
    end
  end

  // sram port 0
  // A word takes eight cycles to pack, so the previous word has committed
  // and wp already addresses the word being written.
  always_ff @(posedge clk_tx) begin
    if (word_done) begin
      wr_data <= word;
      wr_addr <= wp[8:0];
    end
  end

  always_ff @(posedge clk_tx or negedge rst_tx_core_n) begin
    if (!rst_tx_core_n) begin
      wr_en <= 8'd0;
      written <= 1'b0;
    end else begin
      wr_en <= word_done ? 8'd1 << wp[11:9] : 8'd0;
      written <= |wr_en;
    end
  end

  // write pointer
  // The macro takes the word at the edge after wr_en and writes it in that
  // cycle, so wp moves one edge later and never shows a partly written word.
  assign wp_next = wp + 13'd1;

  always_ff @(posedge clk_tx or negedge rst_tx_core_n) begin
    if (!rst_tx_core_n) begin
      wp <= 13'd0;
      wp_gray <= 13'd0;
    end else if (written) begin
      wp <= wp_next;
      wp_gray <= wp_next ^ (wp_next >> 1);
    end
  end

endmodule
