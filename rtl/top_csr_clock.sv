// Phase of the register port clock gate, and the register port reset.
module top_csr_clock (
  input  logic clk,
  input  logic rst_pin_q,
  input  logic csr_rst_pin_q,

  output logic csr_phase,        // enable of the csr_clk gate
  output logic port_rst_n
);

  logic [1:0] stretch_count;   // csr_clk edges seen in reset
  logic       port_update;     // no csr_clk edge on the next clk edge

  // PHASE
  // The phase is cleared while both resets are low, so the gate stays closed and csr_clk stops.
  // It never holds the gate open in func mode.
  always_ff @(posedge clk) begin
    if (!rst_pin_q && !csr_rst_pin_q) begin
      csr_phase <= 1'b0;
    end else begin
      csr_phase <= !csr_phase;
    end
  end

  // PORT RESET
  // csr_clk rises on the clk edge that ends a cycle with csr_phase high. The port reset is held
  // until the register port has sampled it on four such edges after csr_rst_n rose.
  // The port reset also gates the AXI4-Lite control outputs, which are timed against csr_clk. It
  // therefore changes only on a csr_clk edge or while csr_clk is held, so that it always has two
  // clk periods to reach those outputs.
  assign port_update = csr_phase || (!rst_pin_q && !csr_rst_pin_q);

  always_ff @(posedge clk) begin
    if (!csr_rst_pin_q) begin
      stretch_count <= '0;
      if (port_update) begin
        port_rst_n <= 1'b0;
      end
    end else if (csr_phase && !port_rst_n) begin
      stretch_count <= stretch_count + 1'b1;
      if (stretch_count == 2'd3) begin
        port_rst_n <= 1'b1;
      end
    end
  end

endmodule
