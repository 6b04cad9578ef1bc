// IPv4 route lookup engine: lane steering, result return, tenant table and register port around four banks and chunk_fill.
module route_lookup
  import route_pkg::*;
(
  // CLOCK AND RESETS
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mem_rst_n,

  // REQUEST LANES
  input  logic                       req0_valid,
  output logic                       req0_ready,
  input  logic [TENANT_BITS-1:0]     req0_tenant,
  input  logic [ADDR_BITS-1:0]       req0_addr,
  input  logic [ID_BITS-1:0]         req0_id,
  input  logic                       req1_valid,
  output logic                       req1_ready,
  input  logic [TENANT_BITS-1:0]     req1_tenant,
  input  logic [ADDR_BITS-1:0]       req1_addr,
  input  logic [ID_BITS-1:0]         req1_id,

  // RESULT LANES
  output logic                       res0_valid,
  output logic [ID_BITS-1:0]         res0_id,
  output logic [HOP_BITS-1:0]        res0_hop,
  output logic [1:0]                 res0_status,
  output logic                       res1_valid,
  output logic [ID_BITS-1:0]         res1_id,
  output logic [HOP_BITS-1:0]        res1_hop,
  output logic [1:0]                 res1_status,

  // AXI4 READ MASTER
  output logic                       mem_arvalid,
  input  logic                       mem_arready,
  output logic [39:0]                mem_araddr,
  output logic [4:0]                 mem_arid,
  output logic [7:0]                 mem_arlen,
  output logic [2:0]                 mem_arsize,
  output logic [1:0]                 mem_arburst,
  output logic [3:0]                 mem_arcache,
  output logic [2:0]                 mem_arprot,
  input  logic                       mem_rvalid,
  output logic                       mem_rready,
  input  logic [127:0]               mem_rdata,
  input  logic [4:0]                 mem_rid,
  input  logic [1:0]                 mem_rresp,
  input  logic                       mem_rlast,

  // REGISTER PORT (AXI4-LITE)
  output logic                       csr_clk,
  input  logic                       csr_rst_n,
  input  logic                       csr_awvalid,
  output logic                       csr_awready,
  input  logic [11:0]                csr_awaddr,
  input  logic [2:0]                 csr_awprot,
  input  logic                       csr_wvalid,
  output logic                       csr_wready,
  input  logic [31:0]                csr_wdata,
  input  logic [3:0]                 csr_wstrb,
  output logic                       csr_bvalid,
  input  logic                       csr_bready,
  output logic [1:0]                 csr_bresp,
  input  logic                       csr_arvalid,
  output logic                       csr_arready,
  input  logic [11:0]                csr_araddr,
  input  logic [2:0]                 csr_arprot,
  output logic                       csr_rvalid,
  input  logic                       csr_rready,
  output logic [31:0]                csr_rdata,
  output logic [1:0]                 csr_rresp,

  // SCAN
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

endmodule
