// First-level cache bank with its conflict queues, fill buffer and tag walker.
module lookup_bank
  import route_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // LANE REQUESTS FROM THE TOP
  input  logic                        lane0_valid,
  input  logic [ID_BITS-1:0]          lane0_id,
  input  logic [TENANT_BITS-1:0]      lane0_tenant,
  input  logic [ADDR_BITS-1:0]        lane0_addr,
  input  logic                        lane0_epoch,
  input  logic                        lane0_result_credit,  // top freed one lane-0 result entry of this bank
  input  logic                        lane1_valid,
  input  logic [ID_BITS-1:0]          lane1_id,
  input  logic [TENANT_BITS-1:0]      lane1_tenant,
  input  logic [ADDR_BITS-1:0]        lane1_addr,
  input  logic                        lane1_epoch,
  input  logic                        lane1_result_credit,

  // RESULTS AND POINTERS TO THE TOP
  output logic                        hit_valid,
  output logic                        hit_lane,
  output logic [ID_BITS-1:0]          hit_id,
  output logic                        hit_pointer,          // 1: hit_value is a chunk pointer
  output logic [1:0]                  hit_status,
  output logic [HOP_BITS-1:0]         hit_value,
  output logic [TENANT_BITS-1:0]      hit_tenant,
  output logic [7:0]                  hit_addr_low,
  output logic                        hit_epoch,
  output logic [LANES-1:0]            hit_lane_credit,      // one request-queue entry freed, per lane
  output logic                        hit_inv_ack,          // an invalidate has been applied

  // MISSES TO CHUNK_FILL
  output logic                        miss_valid,
  output logic                        miss_lane,
  output logic [ID_BITS-1:0]          miss_id,
  output logic [TENANT_BITS-1:0]      miss_tenant,
  output logic [ADDR_BITS-1:0]        miss_addr,
  output logic                        miss_epoch,
  output logic                        miss_fill_credit,     // one fill-buffer entry freed

  // FILLS AND INVALIDATES FROM CHUNK_FILL
  input  logic                        fill_valid,           // a line for this bank
  input  logic                        fill_inv,             // an invalidate, sent to every bank
  input  logic [1:0]                  fill_scope,
  input  logic [TENANT_BITS-1:0]      fill_tenant,
  input  logic [LINE_BITS-1:0]        fill_line,
  input  logic [63:0]                 fill_data,
  input  logic                        fill_miss_credit,     // chunk_fill freed one entry of this bank's miss queue

  // SCAN
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

endmodule
