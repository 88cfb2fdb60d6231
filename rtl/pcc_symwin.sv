module pcc_symwin (
  input  logic         clk_sym,
  input  logic         rst_sym_n,
  input  logic         cfg_enable,
  input  logic [255:0] cfg_map,
  input  logic [1:0]   win_advance,
  input  logic         cmd_slip_fwd,
  input  logic         cmd_slip_back,
  input  logic [11:0]  fifo_sym,
  input  logic [1:0]   fifo_count,
  input  logic         fifo_active,
  input  logic         buf_err,
  output logic [143:0] win_sym,
  output logic         run,
  output logic [2:0]   win_pop,
  output logic         win_underflow
);

  logic [8:0][15:0]  window;
  logic [15:0]       history;
  logic              history_valid;
  logic [3:0]        fill;

  logic [2:0][15:0]  fifo_mapped;
  logic [12:0][15:0] stream;
  logic              enabled;
  logic [3:0]        step;
  logic              underflow;
  logic [3:0]        fill_room;
  logic [1:0]        fill_take;
  logic              filling;
  logic              fill_done;
  logic              running;
  logic [2:0]        shift;
  logic [2:0]        offset;

  assign win_sym = window;

  // map at entry
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      fifo_mapped[j] = cfg_map[{fifo_sym[4*j +: 4], 4'd0} +: 16];
    end
  end

  // symbol stream around the window
  // Slot 0 is the symbol just before the window, kept for a slip back, and
  // slots 10 to 12 are the fifo head.
  always_comb begin
    stream[0] = history;
    for (int i = 0; i < 9; i++) begin
      stream[i + 1] = window[i];
    end
    for (int j = 0; j < 3; j++) begin
      stream[j + 10] = fifo_mapped[j];
    end
  end

  // requested shift, -1 to 4
  assign step = {2'd0, win_advance} + {3'd0, cmd_slip_fwd} - {3'd0, cmd_slip_back};

  // A shift needs as many symbols from the fifo head, and a shift of -1
  // needs the symbol before the window.
  always_comb begin
    if (step == 4'hf) begin
      underflow = ~history_valid;
    end else begin
      underflow = step > {2'd0, fifo_count};
    end
  end

  // fill and run
  // The fill takes ten symbols, the window and the symbol before it.
  assign enabled = cfg_enable & fifo_active;
  assign fill_room = 4'd10 - fill;
  assign fill_take = (fill_room < {2'd0, fifo_count}) ? fill_room[1:0] : fifo_count;
  assign filling = enabled & ~run & ~buf_err & (fill != 4'd10);
  assign fill_done = filling & (fill + {2'd0, fill_take} == 4'd10);
  assign running = enabled & run & ~buf_err & ~underflow;

  always_comb begin
    if (running) begin
      shift = step[2:0];
    end else if (filling) begin
      shift = {1'b0, fill_take};
    end else begin
      shift = 3'd0;
    end
  end

  assign offset = shift + 3'd1;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      window <= '0;
      history <= 16'd0;
    end else if (running || filling) begin
      for (int i = 0; i < 9; i++) begin
        window[i] <= stream[i + 32'(offset)];
      end
      if (offset != 3'd0) begin
        history <= stream[32'(offset) - 1];
      end
    end
  end

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      history_valid <= 1'b0;
      fill <= 4'd0;
      run <= 1'b0;
      win_pop <= 3'd0;
      win_underflow <= 1'b0;
    end else begin
      history_valid <= fill_done | (running & (shift[2] ? 1'b0 : (shift != 3'd0) | history_valid));
      win_pop <= shift;
      win_underflow <= enabled & run & ~buf_err & underflow;
      if (!enabled) begin
        fill <= 4'd0;
      end else if (filling) begin
        fill <= fill + {2'd0, fill_take};
      end
      if (!enabled) begin
        run <= 1'b0;
      end else if (run) begin
        run <= ~buf_err & ~underflow;
      end else if (fill_done) begin
        run <= 1'b1;
      end
    end
  end

endmodule
