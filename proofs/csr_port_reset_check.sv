// Property wrapper: the register port reset never changes one clk cycle before a csr_clk edge.
module csr_port_reset_check (
  input logic clk,
  input logic rst_pin_q,
  input logic csr_rst_pin_q
);

  logic csr_phase;
  logic port_rst_n;
  logic past_valid = 1'b0;
  logic port_rst_past;

  top_csr_clock u_csr_clock (
    .clk           (clk),
    .rst_pin_q     (rst_pin_q),
    .csr_rst_pin_q (csr_rst_pin_q),
    .csr_phase     (csr_phase),
    .port_rst_n    (port_rst_n)
  );

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    port_rst_past <= port_rst_n;
  end

  // CHANGE ONLY WITH TWO CYCLES TO THE NEXT CSR_CLK EDGE
  // csr_clk rises on the clk edge that ends a cycle with csr_phase high.
  always_comb begin
    if (past_valid && (port_rst_n != port_rst_past)) begin
      assert (!csr_phase);
    end
  end

endmodule
