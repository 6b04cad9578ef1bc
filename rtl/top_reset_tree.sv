// Reset registers for the top, the partitions and the register port.
module top_reset_tree
  import route_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             csr_rst_n,

  output logic             rst_pin_q,       // north port registers
  output logic             rst_top_q,       // own logic of the top
  output logic [BANKS-1:0] rst_bank_q,
  output logic             rst_chunk_q,
  output logic             csr_rst_pin_q
);

  // CORE RESET
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_top_q <= rst_pin_q;
  end

  // PARTITION RESETS
  // One register for each partition, so that each can be placed beside its partition.
  always_ff @(posedge clk) begin
    rst_bank_q <= {BANKS{rst_top_q}};
    rst_chunk_q <= rst_top_q;
  end

  // REGISTER PORT RESET
  // The memory reset passes the top unregistered: chunk_fill's read master takes it at its AR valid
  // register from the edge that samples it at the pin.
  always_ff @(posedge clk) begin
    csr_rst_pin_q <= csr_rst_n;
  end

endmodule
