// Chunk stage, miss-merge file with its waiter store, and the fill engine with the AXI4 read master.
module chunk_fill
  import route_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mem_rst_n,

  // POINTERS FROM THE TOP
  input  logic                         chunk0_valid,
  input  logic [ID_BITS-1:0]           chunk0_id,
  input  logic [TENANT_BITS-1:0]       chunk0_tenant,
  input  logic [HOP_BITS-1:0]          chunk0_pointer,
  input  logic [7:0]                   chunk0_addr_low,
  input  logic                         chunk0_epoch,
  output logic                         chunk0_credit,        // one lane-0 input entry freed
  input  logic                         chunk1_valid,
  input  logic [ID_BITS-1:0]           chunk1_id,
  input  logic [TENANT_BITS-1:0]       chunk1_tenant,
  input  logic [HOP_BITS-1:0]          chunk1_pointer,
  input  logic [7:0]                   chunk1_addr_low,
  input  logic                         chunk1_epoch,
  output logic                         chunk1_credit,

  // RESULTS TO THE TOP
  output logic                         result0_valid,
  output logic [ID_BITS-1:0]           result0_id,
  output logic [HOP_BITS-1:0]          result0_hop,
  output logic [1:0]                   result0_status,
  output logic                         result0_epoch,
  input  logic                         result0_credit,       // top freed one lane-0 result entry
  output logic                         result1_valid,
  output logic [ID_BITS-1:0]           result1_id,
  output logic [HOP_BITS-1:0]          result1_hop,
  output logic [1:0]                   result1_status,
  output logic                         result1_epoch,
  input  logic                         result1_credit,

  // MISSES FROM THE BANKS
  input  logic                         miss0_valid,
  input  logic                         miss0_lane,
  input  logic [ID_BITS-1:0]           miss0_id,
  input  logic [TENANT_BITS-1:0]       miss0_tenant,
  input  logic [ADDR_BITS-1:0]         miss0_addr,
  input  logic                         miss0_epoch,
  input  logic                         miss0_fill_credit,
  input  logic                         miss1_valid,
  input  logic                         miss1_lane,
  input  logic [ID_BITS-1:0]           miss1_id,
  input  logic [TENANT_BITS-1:0]       miss1_tenant,
  input  logic [ADDR_BITS-1:0]         miss1_addr,
  input  logic                         miss1_epoch,
  input  logic                         miss1_fill_credit,
  input  logic                         miss2_valid,
  input  logic                         miss2_lane,
  input  logic [ID_BITS-1:0]           miss2_id,
  input  logic [TENANT_BITS-1:0]       miss2_tenant,
  input  logic [ADDR_BITS-1:0]         miss2_addr,
  input  logic                         miss2_epoch,
  input  logic                         miss2_fill_credit,
  input  logic                         miss3_valid,
  input  logic                         miss3_lane,
  input  logic [ID_BITS-1:0]           miss3_id,
  input  logic [TENANT_BITS-1:0]       miss3_tenant,
  input  logic [ADDR_BITS-1:0]         miss3_addr,
  input  logic                         miss3_epoch,
  input  logic                         miss3_fill_credit,

  // FILL BUS TO THE BANKS
  output logic [BANKS-1:0]             fill_valid,           // a line for bank n
  output logic                         fill_inv,
  output logic [1:0]                   fill_scope,
  output logic [TENANT_BITS-1:0]       fill_tenant,
  output logic [LINE_BITS-1:0]         fill_line,
  output logic [63:0]                  fill_data,
  output logic [BANKS-1:0]             fill_miss_credit,

  // TENANT TABLE READS
  output logic                         tenant_valid,
  output logic [TENANT_BITS-1:0]       tenant_index,
  input  logic                         tenant_rsp_valid,
  input  logic [13:0]                  tenant_rsp_base,      // region base, address bits 39:26
  input  logic [HOP_BITS-1:0]          tenant_rsp_default,

  // INVALIDATE COMMANDS
  input  logic                         inv_valid,
  input  logic [1:0]                   inv_scope,
  input  logic [TENANT_BITS-1:0]       inv_tenant,
  input  logic [LINE_BITS-1:0]         inv_arg,              // line address bits 31:10, or the pointer in 13:0
  output logic                         inv_ack,              // stale marks set, fill bus invalidate sent, CAM cleared
  output logic                         inv_stale_busy,       // a stale read is still outstanding

  // AXI4 READ MASTER
  output logic                         mem_arvalid,
  input  logic                         mem_arready,
  output logic [39:0]                  mem_araddr,
  output logic [4:0]                   mem_arid,
  output logic [7:0]                   mem_arlen,
  output logic [2:0]                   mem_arsize,
  output logic [1:0]                   mem_arburst,
  output logic [3:0]                   mem_arcache,
  output logic [2:0]                   mem_arprot,
  input  logic                         mem_rvalid,
  output logic                         mem_rready,
  input  logic [127:0]                 mem_rdata,
  input  logic [4:0]                   mem_rid,
  input  logic [1:0]                   mem_rresp,
  input  logic                         mem_rlast,

  // SCAN
  input  logic                         scan_en,
  input  logic [CHUNK_SCAN_CHAINS-1:0] scan_in,
  output logic [CHUNK_SCAN_CHAINS-1:0] scan_out
);

endmodule
