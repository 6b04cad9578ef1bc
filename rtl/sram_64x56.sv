// Single-port 64x56 SRAM built from two 64x28 macros side by side, on one clock
// gated by their enable.
module sram_64x56 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [55:0] write_data,
  output logic [55:0] read_data
);

  // The macros' clock runs only in a cycle that reads or writes them, and always in shift. Their outputs
  // then hold the last read where the macros would give unknown data; nothing reads it there.
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x28 u_macro_low (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[27:0]),
    .rd_out  (read_data[27:0])
  );

  fakeram7_64x28 u_macro_high (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[55:28]),
    .rd_out  (read_data[55:28])
  );

endmodule
