// Single-port 256x64 SRAM; read data is valid for one cycle after the read.
// Its clock is gated by its enable.
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  // The macro's clock runs only in a cycle that reads or writes it, and always in shift. Its output
  // then holds the last read where the macro would give unknown data; nothing reads it there.
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
