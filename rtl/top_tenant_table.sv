// Tenant table macro shared by the tenant reads of chunk_fill and the register port.
module top_tenant_table
  import route_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // TENANT READS
  input  logic                   tenant_valid,
  input  logic [TENANT_BITS-1:0] tenant_index,
  output logic                   tenant_rsp_valid,
  output logic [13:0]            tenant_rsp_base,
  output logic [HOP_BITS-1:0]    tenant_rsp_default,

  // REGISTER ACCESS
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [TENANT_BITS-1:0] table_index,
  input  logic [13:0]            table_base,
  input  logic [HOP_BITS-1:0]    table_default,
  output logic                   table_grant,
  output logic [13:0]            table_read_base,      // valid in the cycle after a read is granted
  output logic [HOP_BITS-1:0]    table_read_default
);

  logic                   request_valid;
  logic [TENANT_BITS-1:0] request_index;
  logic                   index_clk;
  logic                   read_head_valid;
  logic [TENANT_BITS-1:0] read_head;
  logic                   read_grant;
  logic                   register_first;      // the register port waited last cycle
  logic                   read_pending;
  logic                   response_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            macro_read_data;     // bits 31:30 and 15:14 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= tenant_valid;
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (tenant_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    request_index <= tenant_index;
  end

  // READ QUEUE
  queue #(
    .WIDTH (TENANT_BITS),
    .DEPTH (TENANT_READS)
  ) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (request_valid),
    .push_data  (request_index),
    .pop        (read_grant),
    .head_valid (read_head_valid),
    .head_data  (read_head),
    .count      ()
  );

  // ARBITER
  // One access a cycle. The register port goes first after it has waited once, so that
  // back-to-back tenant reads cannot hold it off.
  assign table_grant = rst_n && table_request && (!read_head_valid || register_first);
  assign read_grant = read_head_valid && !table_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_first <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      register_first <= table_request && !table_grant;
      read_pending <= read_grant;
    end
  end

  // MACRO
  sram_256x32 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_grant || read_grant),
    .write      (table_grant && table_write),
    .address    (table_grant ? table_index : read_head),
    .write_data ({2'b00, table_base, 2'b00, table_default}),
    .read_data  (macro_read_data)
  );

  assign table_read_base = macro_read_data[29:16];
  assign table_read_default = macro_read_data[13:0];

  // RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tenant_rsp_valid <= 1'b0;
    end else begin
      tenant_rsp_valid <= read_pending;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    tenant_rsp_base <= table_read_base;
    tenant_rsp_default <= table_read_default;
  end

endmodule
