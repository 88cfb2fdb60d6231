module pcc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late = '0;
  string            request;
  string            name;
  int               bit_index = -1;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // late bits
  // +late=NAME delays every bit of each instance whose path contains NAME,
  // and +late=NAME:BIT that bit alone. A late bit resolves one clk edge after
  // the other bits, as a first stage that went metastable and settled back.
  initial begin
    if ($value$plusargs("late=%s", request) && request.len() > 0) begin
      name = request;
      for (int i = 0; i < request.len(); i++) begin
        if (request[i] == ":") begin
          name = request.substr(0, i - 1);
          bit_index = request.substr(i + 1, request.len() - 1).atoi();
        end
      end
      if (contains($sformatf("%m"), name)) begin
        if (bit_index < 0) begin
          late = '1;
        end else if (bit_index < WIDTH) begin
          late[bit_index] = 1'b1;
        end
        if (late == '0) begin
          $display("late: %m has no bit %0d", bit_index);
        end else begin
          $display("late: %m bits %h", late);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      held <= '0;
      q <= '0;
    end else begin
      meta <= d;
      held <= meta;
      q <= (meta & ~late) | (held & late);
      if (((meta ^ held) & late) != '0) begin
        $display("late: %m bits %h resolve one edge late at %0.3f ns", (meta ^ held) & late, $realtime);
      end
    end
  end

endmodule
