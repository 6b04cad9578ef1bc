// Round-robin choice of one requester a cycle.
module top_round_robin #(
  parameter int SOURCES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] request,
  output logic [SOURCES-1:0] grant
);

  logic [SOURCES-1:0] mask;      // requesters after the last grant
  logic [SOURCES-1:0] masked;

  // CHOICE
  assign masked = request & mask;
  assign grant = (masked != '0) ? (masked & (~masked + SOURCES'(1))) : (request & (~request + SOURCES'(1)));

  // LAST GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (request != '0) begin
      mask <= ~((grant << 1) - SOURCES'(1));
    end
  end

endmodule
