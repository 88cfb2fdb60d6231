module pcc_hbuf_rd (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         tx_rst_half_n,
  input  logic         half_second,
  input  logic         test_mode,
  input  logic [12:0]  wp_gray,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_delay,
  input  logic         dbg_req,
  input  logic [11:0]  dbg_addr,
  input  logic [255:0] rd_data,
  input  logic [2:0]   win_pop,
  input  logic         win_underflow,
  input  logic         win_run,
  output logic [7:0]   rd_en,
  output logic [8:0]   rd_addr,
  output logic         dbg_done,
  output logic [31:0]  dbg_data,
  output logic [15:0]  st_written,
  output logic [15:0]  st_rp,
  output logic         st_underflow,
  output logic         st_overflow,
  output logic         st_tx_reset,
  output logic         st_full,
  output logic         st_tx_in_reset,
  output logic         buf_err,
  output logic [11:0]  fifo_sym,
  output logic [1:0]   fifo_count,
  output logic         fifo_active
);

  localparam logic [15:0] MARGIN = 16'd40;
  localparam logic [15:0] OVER_LIMIT = 16'd32728;

  logic          load_second;
  logic          start;

  logic [12:0]   wp_gray_sync;
  logic [12:0]   wp_decoded;
  logic          full_next;
  logic [12:0]   wp_word;
  logic [15:0]   wp_sym;
  logic          tx_in_reset;

  logic [15:0]   rp_start;
  logic [15:0]   fill_start;
  logic [15:0]   head;
  logic [15:0]   head_next;
  logic [12:0]   back_word;
  logic [12:0]   keep_word;
  logic [12:0]   fetch_word;
  logic [12:0]   land_word;
  logic [12:0]   held_words;
  logic [12:0]   wp_ahead;
  logic          dbg_go;
  logic          fetch_go;

  logic          request_fetch;
  logic          request_dbg;
  logic          read_fetch;
  logic          read_dbg;
  logic [7:0]    read_bank;
  logic [31:0]   read_word;

  logic [127:0]  storage;
  logic [6:0]    level;
  logic [1:0]    head_count;
  logic [11:0]   head_symbols;

  logic [15:0]   distance;
  logic          distance_valid;
  logic          under_hit;
  logic          over_hit;

  // second-cycle edges
  // half_second is low through a first clk_half cycle, so its inverse enables
  // exactly the edges that start a second one. Every register that clk_sym
  // logic reads loads there, and clk_sym registers are sampled only there.
  assign load_second = ~half_second;

  // write pointer
  // These registers take the partner reset, so they clear as soon as rst_tx_n
  // is asserted and never capture the multi-bit return of wp_gray to zero.
  pcc_sync #(.WIDTH(13)) u_wp_sync (
    .clk  (clk_half),
    .rst_n(tx_rst_half_n),
    .d    (wp_gray),
    .q    (wp_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      wp_decoded[i] = ^(wp_gray_sync >> i);
    end
  end

  // full flag and written count
  // FULL sets when the synchronized pointer first reaches 4,096 words. The
  // count and FULL then come from one crossing, so the count steps from the
  // last WP straight to 32,768.
  assign full_next = st_full | wp_decoded[12];

  always_ff @(posedge clk_half or negedge tx_rst_half_n) begin
    if (!tx_rst_half_n) begin
      wp_word <= 13'd0;
      st_full <= 1'b0;
      st_written <= 16'd0;
    end else begin
      wp_word <= wp_decoded;
      st_full <= full_next;
      st_written <= full_next ? 16'h8000 : {1'b0, wp_decoded[11:0], 3'd0};
    end
  end

  always_ff @(posedge clk_half or negedge tx_rst_half_n) begin
    if (!tx_rst_half_n) begin
      tx_in_reset <= 1'b1;
    end else begin
      tx_in_reset <= 1'b0;
    end
  end

  assign st_tx_in_reset = tx_in_reset;
  assign wp_sym = {wp_word, 3'd0};

  // enable
  assign start = load_second & cfg_enable & ~fifo_active;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      fifo_active <= 1'b0;
    end else if (load_second) begin
      fifo_active <= cfg_enable;
    end
  end

  // read pointer and fifo head
  // head is the next symbol for the window, so a running window starts at
  // head - 9. The fill starts one symbol before RP0 to give the window the
  // symbol ahead of it for a slip back. keep_word trails head by one symbol
  // because a slip back also returns the last window symbol to the fifo.
  assign rp_start = wp_sym - cfg_delay;
  assign fill_start = rp_start - 16'd1;
  assign head_next = head + {{13{win_pop[2]}}, win_pop};
  assign back_word = head_next[15:3] - {12'd0, head_next[2:0] == 3'd0};

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      head <= 16'd0;
      keep_word <= 13'd0;
      st_rp <= 16'd0;
    end else if (start) begin
      head <= fill_start;
      keep_word <= fill_start[15:3];
      st_rp <= rp_start;
    end else if (load_second && fifo_active) begin
      head <= head_next;
      if (back_word == keep_word + 13'd1) begin
        keep_word <= keep_word + 13'd1;
      end
      if (win_run) begin
        st_rp <= head_next - 16'd9;
      end
    end
  end

  // read requests
  // A debug read goes first so that it is always answered. Fetches stay
  // within four words of keep_word and take only words wholly below WP.
  assign held_words = fetch_word - keep_word;
  assign wp_ahead = wp_word - fetch_word;
  assign dbg_go = dbg_req & ~dbg_done & ~request_dbg & ~read_dbg;
  assign fetch_go = fifo_active & ~buf_err & ~tx_in_reset & ~dbg_go
                  & (held_words < 13'd4) & (wp_ahead != 13'd0) & ~wp_ahead[12];

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      rd_en <= 8'd0;
      rd_addr <= 9'd0;
      fetch_word <= 13'd0;
      request_fetch <= 1'b0;
      request_dbg <= 1'b0;
    end else begin
      request_fetch <= fetch_go;
      request_dbg <= dbg_go;
      if (dbg_go) begin
        rd_en <= 8'd1 << dbg_addr[11:9];
        rd_addr <= dbg_addr[8:0];
      end else if (fetch_go) begin
        rd_en <= 8'd1 << fetch_word[11:9];
        rd_addr <= fetch_word[8:0];
      end else begin
        rd_en <= 8'd0;
      end
      if (start) begin
        fetch_word <= fill_start[15:3];
      end else if (fetch_go) begin
        fetch_word <= fetch_word + 13'd1;
      end
    end
  end

  // read data capture
  // The macro registers the request at the next edge and its data are
  // captured at the edge after that. A disable drops fetches in flight.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      read_fetch <= 1'b0;
      read_dbg <= 1'b0;
      read_bank <= 8'd0;
    end else begin
      read_fetch <= request_fetch & fifo_active;
      read_dbg <= request_dbg;
      read_bank <= rd_en;
    end
  end

  always_comb begin
    read_word = 32'd0;
    for (int b = 0; b < 8; b++) begin
      read_word = read_word | (rd_data[32*b +: 32] & {32{read_bank[b]}});
    end
  end

  // symbol fifo, four words
  // The landing word is decoded into constant slices. A part-select write at
  // a variable offset becomes a shift by a negative amount in the synthesized
  // netlist, which Verilator evaluates wrongly.
  always_ff @(posedge clk_half) begin
    for (int w = 0; w < 4; w++) begin
      if (read_fetch && land_word[1:0] == 2'(w)) begin
        storage[32*w +: 32] <= read_word;
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      land_word <= 13'd0;
    end else if (start) begin
      land_word <= fill_start[15:3];
    end else if (read_fetch) begin
      land_word <= land_word + 13'd1;
    end
  end

  // fifo head as seen by the window
  // level is the number of landed symbols at and after head_next. It is
  // negative until the first word lands when the fill does not start on a
  // word boundary.
  assign level = {land_word[3:0], 3'd0} - head_next[6:0];

  always_comb begin
    if (level[6]) begin
      head_count = 2'd0;
    end else if (level > 7'd3) begin
      head_count = 2'd3;
    end else begin
      head_count = level[1:0];
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      head_symbols[4*j +: 4] = storage[{head_next[4:0] + 5'(j), 2'd0} +: 4];
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      fifo_sym <= 12'd0;
      fifo_count <= 2'd0;
    end else if (load_second) begin
      fifo_sym <= head_symbols;
      fifo_count <= (cfg_enable && fifo_active) ? head_count : 2'd0;
    end
  end

  // debug read
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      dbg_done <= 1'b0;
      dbg_data <= 32'd0;
    end else if (read_dbg) begin
      dbg_done <= 1'b1;
      dbg_data <= read_word;
    end else if (!dbg_req) begin
      dbg_done <= 1'b0;
    end
  end

  // buffer checks
  // The distance checks are masked while the uplink is in reset, because WP
  // has then returned to zero and only TX_RESET applies.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      distance <= 16'd0;
      distance_valid <= 1'b0;
    end else begin
      distance <= wp_sym - st_rp;
      distance_valid <= fifo_active & ~start;
    end
  end

  assign under_hit = win_underflow
                   | (distance_valid & ~tx_in_reset & ((distance < MARGIN) | (distance > st_written)));
  assign over_hit = distance_valid & ~tx_in_reset & (distance > OVER_LIMIT);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      st_underflow <= 1'b0;
      st_overflow <= 1'b0;
      st_tx_reset <= 1'b0;
      buf_err <= 1'b0;
    end else if (start) begin
      st_underflow <= 1'b0;
      st_overflow <= 1'b0;
      st_tx_reset <= 1'b0;
      buf_err <= 1'b0;
    end else if (load_second && fifo_active && !buf_err) begin
      if (under_hit) begin
        st_underflow <= 1'b1;
      end
      if (over_hit) begin
        st_overflow <= 1'b1;
      end
      if (tx_in_reset) begin
        st_tx_reset <= 1'b1;
      end
      buf_err <= under_hit | over_hit | tx_in_reset;
    end
  end

endmodule
