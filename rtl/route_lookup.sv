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


  localparam int DISABLED_FIFO_DEPTH = 4;   // covers its three-cycle reservation loop
  localparam int DISABLED_COUNT_BITS = $clog2(DISABLED_FIFO_DEPTH + 1);
  localparam int ENABLE_WORDS = (1 << TENANT_BITS) / 32;

  // RESETS AND CLOCKS
  logic                                rst_pin_q;
  logic                                rst_top_q;
  logic [BANKS-1:0]                    rst_bank_q;
  logic                                rst_chunk_q;
  logic                                csr_rst_pin_q;
  logic                                csr_phase;
  logic                                csr_gated_clk;
  logic                                port_rst_n;

  // REQUEST LANES
  logic [LANES-1:0]                    tenant_enabled;
  logic [LANES-1:0][BANKS-1:0]         lane_bank_valid;
  logic [LANES-1:0]                    lane_disabled_valid;
  logic [LANES-1:0]                    lane_accepted;
  logic [LANES-1:0][ID_BITS-1:0]       lane_id;
  logic [LANES-1:0][TENANT_BITS-1:0]   lane_tenant;
  logic [LANES-1:0][ENABLE_WORDS-1:0]  lane_tenant_word;
  logic [LANES-1:0][31:0]              lane_tenant_bit;
  logic [LANES-1:0][ADDR_BITS-1:0]     lane_addr;
  logic [LANES-1:0]                    lane_epoch;
  logic [LANES-1:0][BANKS-1:0]         lane_bank_credit;
  logic [LANES-1:0][BANKS-1:0]         lane_bank_credit_q;
  logic [LANES-1:0][DISABLED_COUNT_BITS-1:0] disabled_count;
  logic                                epoch;
  logic                                lane_open;

  // BANK OUTPUTS
  logic [BANKS-1:0]                    hit_valid;
  logic [BANKS-1:0]                    hit_lane;
  logic [BANKS-1:0][ID_BITS-1:0]       hit_id;
  logic [BANKS-1:0]                    hit_pointer;
  logic [BANKS-1:0][1:0]               hit_status;
  logic [BANKS-1:0][HOP_BITS-1:0]      hit_value;
  logic [BANKS-1:0][TENANT_BITS-1:0]   hit_tenant;
  logic [BANKS-1:0][7:0]               hit_addr_low;
  logic [BANKS-1:0]                    hit_epoch;
  logic [BANKS-1:0][LANES-1:0]         hit_lane_credit;
  logic [BANKS-1:0]                    hit_inv_ack;
  logic [BANKS-1:0]                    miss_valid;
  logic [BANKS-1:0]                    miss_lane;
  logic [BANKS-1:0][ID_BITS-1:0]       miss_id;
  logic [BANKS-1:0][TENANT_BITS-1:0]   miss_tenant;
  logic [BANKS-1:0][ADDR_BITS-1:0]     miss_addr;
  logic [BANKS-1:0]                    miss_epoch;
  logic [BANKS-1:0]                    miss_fill_credit;
  logic [LANES-1:0][BANKS-1:0]         lane_result_credit;

  // CHUNK_FILL PORTS
  logic [LANES-1:0]                    chunk_valid;
  logic [LANES-1:0][ID_BITS-1:0]       chunk_id;
  logic [LANES-1:0][TENANT_BITS-1:0]   chunk_tenant;
  logic [LANES-1:0][HOP_BITS-1:0]      chunk_pointer;
  logic [LANES-1:0][7:0]               chunk_addr_low;
  logic [LANES-1:0]                    chunk_epoch;
  logic [LANES-1:0]                    chunk_credit;
  logic [LANES-1:0]                    result_valid;
  logic [LANES-1:0][ID_BITS-1:0]       result_id;
  logic [LANES-1:0][HOP_BITS-1:0]      result_hop;
  logic [LANES-1:0][1:0]               result_status;
  logic [LANES-1:0]                    result_epoch;
  logic [LANES-1:0]                    result_credit;
  logic [BANKS-1:0]                    fill_valid;
  logic                                fill_inv;
  logic [1:0]                          fill_scope;
  logic [TENANT_BITS-1:0]              fill_tenant;
  logic [LINE_BITS-1:0]                fill_line;
  logic [63:0]                         fill_data;
  logic [BANKS-1:0]                    fill_miss_credit;
  logic                                tenant_valid;
  logic [TENANT_BITS-1:0]              tenant_index;
  logic                                tenant_rsp_valid;
  logic [13:0]                         tenant_rsp_base;
  logic [HOP_BITS-1:0]                 tenant_rsp_default;
  logic                                inv_valid;
  logic [1:0]                          inv_scope;
  logic [TENANT_BITS-1:0]              inv_tenant;
  logic [LINE_BITS-1:0]                inv_arg;
  logic                                inv_ack;
  logic                                inv_stale_busy;

  // RESULT LANES
  logic [LANES-1:0]                    res_valid;
  logic [LANES-1:0][ID_BITS-1:0]       res_id;
  logic [LANES-1:0][HOP_BITS-1:0]      res_hop;
  logic [LANES-1:0][1:0]               res_status;
  logic [LANES-1:0]                    res_epoch;

  // REGISTER ACCESS
  logic                                request_toggle;
  logic                                request_write;
  logic [9:0]                          request_address;
  logic [31:0]                         request_data;
  logic                                response_toggle;
  logic                                response_error;
  logic [31:0]                         response_data;
  logic                                banks_ready;
  logic                                inv_busy;
  logic                                inv_done;
  logic                                inv_closed;
  logic                                inv_start;
  logic [1:0]                          inv_start_scope;
  logic [TENANT_BITS-1:0]              inv_start_tenant;
  logic [LINE_BITS-1:0]                inv_start_arg;
  logic                                enable_write;
  logic [2:0]                          enable_word;
  logic [31:0]                         enable_data;
  logic [31:0]                         enable_read_data;
  logic                                table_request;
  logic                                table_write;
  logic [TENANT_BITS-1:0]              table_index;
  logic [13:0]                         table_base;
  logic [HOP_BITS-1:0]                 table_default;
  logic                                table_grant;
  logic [13:0]                         table_read_base;
  logic [HOP_BITS-1:0]                 table_read_default;
  logic                                mem_error;
  logic                                mem_error_set;
  logic                                mem_error_clear;

  // SCAN
  localparam int BANK_SCAN_BASE = TOP_OWN_SCAN_CHAINS;
  localparam int CHUNK_SCAN_BASE = TOP_OWN_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // RESET TREE
  top_reset_tree u_reset_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .csr_rst_n     (csr_rst_n),
    .rst_pin_q     (rst_pin_q),
    .rst_top_q     (rst_top_q),
    .rst_bank_q    (rst_bank_q),
    .rst_chunk_q   (rst_chunk_q),
    .csr_rst_pin_q (csr_rst_pin_q)
  );

  // REGISTER PORT CLOCK
  top_csr_clock u_csr_clock (
    .clk           (clk),
    .rst_pin_q     (rst_pin_q),
    .csr_rst_pin_q (csr_rst_pin_q),
    .csr_phase     (csr_phase),
    .port_rst_n    (port_rst_n)
  );

  // The constraints name this gate as the source of csr_clk.
  clock_gate u_csr_clock_gate (
    .clk         (clk),
    .enable      (csr_phase),
    .test_enable (scan_en),
    .gated_clk   (csr_gated_clk)
  );

  assign csr_clk = csr_gated_clk;

  // NORTH PORTS
  for (genvar b = 0; b < BANKS; b++) begin : g_lane_credit
    assign lane_bank_credit[0][b] = hit_lane_credit[b][0];
    assign lane_bank_credit[1][b] = hit_lane_credit[b][1];
  end

  top_north_port #(
    .DISABLED_FIFO_DEPTH (DISABLED_FIFO_DEPTH)
  ) u_north_port0 (
    .clk              (clk),
    .rst_pin_n        (rst_pin_q),
    .rst_n            (rst_top_q),
    .scan_en          (scan_en),
    .req_valid        (req0_valid),
    .req_ready        (req0_ready),
    .req_tenant       (req0_tenant),
    .req_addr         (req0_addr),
    .req_id           (req0_id),
    .tenant_enabled   (tenant_enabled[0]),
    .epoch            (epoch),
    .lane_open        (lane_open),
    .bank_credit      (lane_bank_credit[0]),
    .disabled_count   (disabled_count[0]),
    .bank_valid       (lane_bank_valid[0]),
    .disabled_valid   (lane_disabled_valid[0]),
    .accepted         (lane_accepted[0]),
    .lane_id          (lane_id[0]),
    .lane_tenant      (lane_tenant[0]),
    .lane_tenant_word (lane_tenant_word[0]),
    .lane_tenant_bit  (lane_tenant_bit[0]),
    .lane_addr        (lane_addr[0]),
    .lane_epoch       (lane_epoch[0]),
    .bank_credit_q    (lane_bank_credit_q[0])
  );

  top_north_port #(
    .DISABLED_FIFO_DEPTH (DISABLED_FIFO_DEPTH)
  ) u_north_port1 (
    .clk              (clk),
    .rst_pin_n        (rst_pin_q),
    .rst_n            (rst_top_q),
    .scan_en          (scan_en),
    .req_valid        (req1_valid),
    .req_ready        (req1_ready),
    .req_tenant       (req1_tenant),
    .req_addr         (req1_addr),
    .req_id           (req1_id),
    .tenant_enabled   (tenant_enabled[1]),
    .epoch            (epoch),
    .lane_open        (lane_open),
    .bank_credit      (lane_bank_credit[1]),
    .disabled_count   (disabled_count[1]),
    .bank_valid       (lane_bank_valid[1]),
    .disabled_valid   (lane_disabled_valid[1]),
    .accepted         (lane_accepted[1]),
    .lane_id          (lane_id[1]),
    .lane_tenant      (lane_tenant[1]),
    .lane_tenant_word (lane_tenant_word[1]),
    .lane_tenant_bit  (lane_tenant_bit[1]),
    .lane_addr        (lane_addr[1]),
    .lane_epoch       (lane_epoch[1]),
    .bank_credit_q    (lane_bank_credit_q[1])
  );

  // TENANT ENABLES
  top_tenant_enables u_tenant_enables (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .scan_en        (scan_en),
    .write          (enable_write),
    .word           (enable_word),
    .write_data     (enable_data),
    .read_data      (enable_read_data),
    .lookup_word    (lane_tenant_word),
    .lookup_bit     (lane_tenant_bit),
    .lookup_enabled (tenant_enabled)
  );

  // RESULT RETURN
  top_result_return #(
    .LANE                (1'b0),
    .DISABLED_FIFO_DEPTH (DISABLED_FIFO_DEPTH)
  ) u_result_return0 (
    .clk            (clk),
    .rst_pin_n      (rst_pin_q),
    .rst_n          (rst_top_q),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_lane       (hit_lane),
    .hit_id         (hit_id),
    .hit_pointer    (hit_pointer),
    .hit_status     (hit_status),
    .hit_value      (hit_value),
    .hit_tenant     (hit_tenant),
    .hit_addr_low   (hit_addr_low),
    .hit_epoch      (hit_epoch),
    .bank_credit    (lane_result_credit[0]),
    .result_valid   (result_valid[0]),
    .result_id      (result_id[0]),
    .result_hop     (result_hop[0]),
    .result_status  (result_status[0]),
    .result_epoch   (result_epoch[0]),
    .result_credit  (result_credit[0]),
    .disabled_valid (lane_disabled_valid[0]),
    .disabled_id    (lane_id[0]),
    .disabled_epoch (lane_epoch[0]),
    .disabled_count (disabled_count[0]),
    .chunk_valid    (chunk_valid[0]),
    .chunk_id       (chunk_id[0]),
    .chunk_tenant   (chunk_tenant[0]),
    .chunk_pointer  (chunk_pointer[0]),
    .chunk_addr_low (chunk_addr_low[0]),
    .chunk_epoch    (chunk_epoch[0]),
    .chunk_credit   (chunk_credit[0]),
    .res_valid      (res_valid[0]),
    .res_id         (res_id[0]),
    .res_hop        (res_hop[0]),
    .res_status     (res_status[0]),
    .res_epoch      (res_epoch[0])
  );

  top_result_return #(
    .LANE                (1'b1),
    .DISABLED_FIFO_DEPTH (DISABLED_FIFO_DEPTH)
  ) u_result_return1 (
    .clk            (clk),
    .rst_pin_n      (rst_pin_q),
    .rst_n          (rst_top_q),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_lane       (hit_lane),
    .hit_id         (hit_id),
    .hit_pointer    (hit_pointer),
    .hit_status     (hit_status),
    .hit_value      (hit_value),
    .hit_tenant     (hit_tenant),
    .hit_addr_low   (hit_addr_low),
    .hit_epoch      (hit_epoch),
    .bank_credit    (lane_result_credit[1]),
    .result_valid   (result_valid[1]),
    .result_id      (result_id[1]),
    .result_hop     (result_hop[1]),
    .result_status  (result_status[1]),
    .result_epoch   (result_epoch[1]),
    .result_credit  (result_credit[1]),
    .disabled_valid (lane_disabled_valid[1]),
    .disabled_id    (lane_id[1]),
    .disabled_epoch (lane_epoch[1]),
    .disabled_count (disabled_count[1]),
    .chunk_valid    (chunk_valid[1]),
    .chunk_id       (chunk_id[1]),
    .chunk_tenant   (chunk_tenant[1]),
    .chunk_pointer  (chunk_pointer[1]),
    .chunk_addr_low (chunk_addr_low[1]),
    .chunk_epoch    (chunk_epoch[1]),
    .chunk_credit   (chunk_credit[1]),
    .res_valid      (res_valid[1]),
    .res_id         (res_id[1]),
    .res_hop        (res_hop[1]),
    .res_status     (res_status[1]),
    .res_epoch      (res_epoch[1])
  );

  assign res0_valid = res_valid[0];
  assign res0_id = res_id[0];
  assign res0_hop = res_hop[0];
  assign res0_status = res_status[0];
  assign res1_valid = res_valid[1];
  assign res1_id = res_id[1];
  assign res1_hop = res_hop[1];
  assign res1_status = res_status[1];

  // INVALIDATE CONTROL
  top_invalidate_control u_invalidate_control (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .scan_en        (scan_en),
    .start          (inv_start),
    .start_scope    (inv_start_scope),
    .start_tenant   (inv_start_tenant),
    .start_arg      (inv_start_arg),
    .busy           (inv_busy),
    .done           (inv_done),
    .closed         (inv_closed),
    .bank_credit    (lane_bank_credit_q[0] | lane_bank_credit_q[1]),
    .banks_ready    (banks_ready),
    .lane_open      (lane_open),
    .epoch          (epoch),
    .accept         (lane_accepted),
    .accept_epoch   (lane_epoch),
    .leave          (res_valid),
    .leave_epoch    (res_epoch),
    .inv_valid      (inv_valid),
    .inv_scope      (inv_scope),
    .inv_tenant     (inv_tenant),
    .inv_arg        (inv_arg),
    .inv_ack        (inv_ack),
    .inv_stale_busy (inv_stale_busy),
    .hit_inv_ack    (hit_inv_ack)
  );

  // TENANT TABLE
  top_tenant_table u_tenant_table (
    .clk                (clk),
    .rst_n              (rst_top_q),
    .scan_en            (scan_en),
    .tenant_valid       (tenant_valid),
    .tenant_index       (tenant_index),
    .tenant_rsp_valid   (tenant_rsp_valid),
    .tenant_rsp_base    (tenant_rsp_base),
    .tenant_rsp_default (tenant_rsp_default),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_base         (table_base),
    .table_default      (table_default),
    .table_grant        (table_grant),
    .table_read_base    (table_read_base),
    .table_read_default (table_read_default)
  );

  // REGISTER PORT
  top_register_port u_register_port (
    .clk             (csr_gated_clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .rst_pin_q       (rst_pin_q),
    .csr_rst_pin_q   (csr_rst_pin_q),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr[11:2]),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr[11:2]),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  top_register_file u_register_file (
    .clk              (clk),
    .port_rst_n       (port_rst_n),
    .rst_n            (rst_top_q),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_toggle  (response_toggle),
    .response_error   (response_error),
    .response_data    (response_data),
    .banks_ready      (banks_ready),
    .inv_busy         (inv_busy),
    .inv_done         (inv_done),
    .inv_closed       (inv_closed),
    .mem_error        (mem_error),
    .mem_error_clear  (mem_error_clear),
    .inv_start        (inv_start),
    .inv_start_scope  (inv_start_scope),
    .inv_start_tenant (inv_start_tenant),
    .inv_arg          (inv_start_arg),
    .enable_write     (enable_write),
    .enable_word      (enable_word),
    .enable_data      (enable_data),
    .enable_read_data (enable_read_data),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_base       (table_base),
    .table_default    (table_default),
    .table_grant      (table_grant),
    .table_read_base  (table_read_base),
    .table_read_default (table_read_default)
  );

  // BANKS
  lookup_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (rst_bank_q[0]),
    .lane0_valid         (lane_bank_valid[0][0]),
    .lane0_id            (lane_id[0]),
    .lane0_tenant        (lane_tenant[0]),
    .lane0_addr          (lane_addr[0]),
    .lane0_epoch         (lane_epoch[0]),
    .lane0_result_credit (lane_result_credit[0][0]),
    .lane1_valid         (lane_bank_valid[1][0]),
    .lane1_id            (lane_id[1]),
    .lane1_tenant        (lane_tenant[1]),
    .lane1_addr          (lane_addr[1]),
    .lane1_epoch         (lane_epoch[1]),
    .lane1_result_credit (lane_result_credit[1][0]),
    .hit_valid           (hit_valid[0]),
    .hit_lane            (hit_lane[0]),
    .hit_id              (hit_id[0]),
    .hit_pointer         (hit_pointer[0]),
    .hit_status          (hit_status[0]),
    .hit_value           (hit_value[0]),
    .hit_tenant          (hit_tenant[0]),
    .hit_addr_low        (hit_addr_low[0]),
    .hit_epoch           (hit_epoch[0]),
    .hit_lane_credit     (hit_lane_credit[0]),
    .hit_inv_ack         (hit_inv_ack[0]),
    .miss_valid          (miss_valid[0]),
    .miss_lane           (miss_lane[0]),
    .miss_id             (miss_id[0]),
    .miss_tenant         (miss_tenant[0]),
    .miss_addr           (miss_addr[0]),
    .miss_epoch          (miss_epoch[0]),
    .miss_fill_credit    (miss_fill_credit[0]),
    .fill_valid          (fill_valid[0]),
    .fill_inv            (fill_inv),
    .fill_scope          (fill_scope),
    .fill_tenant         (fill_tenant),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_miss_credit    (fill_miss_credit[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[BANK_SCAN_BASE + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[BANK_SCAN_BASE + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  lookup_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (rst_bank_q[1]),
    .lane0_valid         (lane_bank_valid[0][1]),
    .lane0_id            (lane_id[0]),
    .lane0_tenant        (lane_tenant[0]),
    .lane0_addr          (lane_addr[0]),
    .lane0_epoch         (lane_epoch[0]),
    .lane0_result_credit (lane_result_credit[0][1]),
    .lane1_valid         (lane_bank_valid[1][1]),
    .lane1_id            (lane_id[1]),
    .lane1_tenant        (lane_tenant[1]),
    .lane1_addr          (lane_addr[1]),
    .lane1_epoch         (lane_epoch[1]),
    .lane1_result_credit (lane_result_credit[1][1]),
    .hit_valid           (hit_valid[1]),
    .hit_lane            (hit_lane[1]),
    .hit_id              (hit_id[1]),
    .hit_pointer         (hit_pointer[1]),
    .hit_status          (hit_status[1]),
    .hit_value           (hit_value[1]),
    .hit_tenant          (hit_tenant[1]),
    .hit_addr_low        (hit_addr_low[1]),
    .hit_epoch           (hit_epoch[1]),
    .hit_lane_credit     (hit_lane_credit[1]),
    .hit_inv_ack         (hit_inv_ack[1]),
    .miss_valid          (miss_valid[1]),
    .miss_lane           (miss_lane[1]),
    .miss_id             (miss_id[1]),
    .miss_tenant         (miss_tenant[1]),
    .miss_addr           (miss_addr[1]),
    .miss_epoch          (miss_epoch[1]),
    .miss_fill_credit    (miss_fill_credit[1]),
    .fill_valid          (fill_valid[1]),
    .fill_inv            (fill_inv),
    .fill_scope          (fill_scope),
    .fill_tenant         (fill_tenant),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_miss_credit    (fill_miss_credit[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[BANK_SCAN_BASE + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[BANK_SCAN_BASE + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  lookup_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (rst_bank_q[2]),
    .lane0_valid         (lane_bank_valid[0][2]),
    .lane0_id            (lane_id[0]),
    .lane0_tenant        (lane_tenant[0]),
    .lane0_addr          (lane_addr[0]),
    .lane0_epoch         (lane_epoch[0]),
    .lane0_result_credit (lane_result_credit[0][2]),
    .lane1_valid         (lane_bank_valid[1][2]),
    .lane1_id            (lane_id[1]),
    .lane1_tenant        (lane_tenant[1]),
    .lane1_addr          (lane_addr[1]),
    .lane1_epoch         (lane_epoch[1]),
    .lane1_result_credit (lane_result_credit[1][2]),
    .hit_valid           (hit_valid[2]),
    .hit_lane            (hit_lane[2]),
    .hit_id              (hit_id[2]),
    .hit_pointer         (hit_pointer[2]),
    .hit_status          (hit_status[2]),
    .hit_value           (hit_value[2]),
    .hit_tenant          (hit_tenant[2]),
    .hit_addr_low        (hit_addr_low[2]),
    .hit_epoch           (hit_epoch[2]),
    .hit_lane_credit     (hit_lane_credit[2]),
    .hit_inv_ack         (hit_inv_ack[2]),
    .miss_valid          (miss_valid[2]),
    .miss_lane           (miss_lane[2]),
    .miss_id             (miss_id[2]),
    .miss_tenant         (miss_tenant[2]),
    .miss_addr           (miss_addr[2]),
    .miss_epoch          (miss_epoch[2]),
    .miss_fill_credit    (miss_fill_credit[2]),
    .fill_valid          (fill_valid[2]),
    .fill_inv            (fill_inv),
    .fill_scope          (fill_scope),
    .fill_tenant         (fill_tenant),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_miss_credit    (fill_miss_credit[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[BANK_SCAN_BASE + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[BANK_SCAN_BASE + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  lookup_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (rst_bank_q[3]),
    .lane0_valid         (lane_bank_valid[0][3]),
    .lane0_id            (lane_id[0]),
    .lane0_tenant        (lane_tenant[0]),
    .lane0_addr          (lane_addr[0]),
    .lane0_epoch         (lane_epoch[0]),
    .lane0_result_credit (lane_result_credit[0][3]),
    .lane1_valid         (lane_bank_valid[1][3]),
    .lane1_id            (lane_id[1]),
    .lane1_tenant        (lane_tenant[1]),
    .lane1_addr          (lane_addr[1]),
    .lane1_epoch         (lane_epoch[1]),
    .lane1_result_credit (lane_result_credit[1][3]),
    .hit_valid           (hit_valid[3]),
    .hit_lane            (hit_lane[3]),
    .hit_id              (hit_id[3]),
    .hit_pointer         (hit_pointer[3]),
    .hit_status          (hit_status[3]),
    .hit_value           (hit_value[3]),
    .hit_tenant          (hit_tenant[3]),
    .hit_addr_low        (hit_addr_low[3]),
    .hit_epoch           (hit_epoch[3]),
    .hit_lane_credit     (hit_lane_credit[3]),
    .hit_inv_ack         (hit_inv_ack[3]),
    .miss_valid          (miss_valid[3]),
    .miss_lane           (miss_lane[3]),
    .miss_id             (miss_id[3]),
    .miss_tenant         (miss_tenant[3]),
    .miss_addr           (miss_addr[3]),
    .miss_epoch          (miss_epoch[3]),
    .miss_fill_credit    (miss_fill_credit[3]),
    .fill_valid          (fill_valid[3]),
    .fill_inv            (fill_inv),
    .fill_scope          (fill_scope),
    .fill_tenant         (fill_tenant),
    .fill_line           (fill_line),
    .fill_data           (fill_data),
    .fill_miss_credit    (fill_miss_credit[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[BANK_SCAN_BASE + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[BANK_SCAN_BASE + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // MEMORY ERROR FLAG
  // STATUS.MEM_ERROR, added in release 1.2 in metal and via layers alone. The set term is registered
  // once, as the clear is, so that both meet at the flag in the same cycle and a set wins.
  always_ff @(posedge clk) begin
    mem_error_set <= rst_top_q && mem_rvalid && mem_rready && (mem_rresp != 2'b00);
    mem_error <= mem_error_set || (mem_error && !mem_error_clear);
  end

  // CHUNK AND FILL
  // FIXED READ ATTRIBUTES
  // These AXI4 fields are constant by specification. The top drives them from its own ties, because the
  // partition's timing view carries no arc to a constant pin, so the top's ports would have no timed driver.
  logic [7:0] chunk_arlen;
  logic [1:0] chunk_arburst;
  logic [3:0] chunk_arcache;
  logic [2:0] chunk_arprot;

  assign mem_arlen = {3'b000, chunk_arlen[4:0]};
  assign mem_arburst = 2'b01;
  assign mem_arcache = 4'b0011;
  assign mem_arprot = 3'b000;

  chunk_fill u_chunk_fill (
    .clk                (clk),
    .rst_n              (rst_chunk_q),
    .mem_rst_n          (mem_rst_n),
    .chunk0_valid       (chunk_valid[0]),
    .chunk0_id          (chunk_id[0]),
    .chunk0_tenant      (chunk_tenant[0]),
    .chunk0_pointer     (chunk_pointer[0]),
    .chunk0_addr_low    (chunk_addr_low[0]),
    .chunk0_epoch       (chunk_epoch[0]),
    .chunk0_credit      (chunk_credit[0]),
    .chunk1_valid       (chunk_valid[1]),
    .chunk1_id          (chunk_id[1]),
    .chunk1_tenant      (chunk_tenant[1]),
    .chunk1_pointer     (chunk_pointer[1]),
    .chunk1_addr_low    (chunk_addr_low[1]),
    .chunk1_epoch       (chunk_epoch[1]),
    .chunk1_credit      (chunk_credit[1]),
    .result0_valid      (result_valid[0]),
    .result0_id         (result_id[0]),
    .result0_hop        (result_hop[0]),
    .result0_status     (result_status[0]),
    .result0_epoch      (result_epoch[0]),
    .result0_credit     (result_credit[0]),
    .result1_valid      (result_valid[1]),
    .result1_id         (result_id[1]),
    .result1_hop        (result_hop[1]),
    .result1_status     (result_status[1]),
    .result1_epoch      (result_epoch[1]),
    .result1_credit     (result_credit[1]),
    .miss0_valid        (miss_valid[0]),
    .miss0_lane         (miss_lane[0]),
    .miss0_id           (miss_id[0]),
    .miss0_tenant       (miss_tenant[0]),
    .miss0_addr         (miss_addr[0]),
    .miss0_epoch        (miss_epoch[0]),
    .miss0_fill_credit  (miss_fill_credit[0]),
    .miss1_valid        (miss_valid[1]),
    .miss1_lane         (miss_lane[1]),
    .miss1_id           (miss_id[1]),
    .miss1_tenant       (miss_tenant[1]),
    .miss1_addr         (miss_addr[1]),
    .miss1_epoch        (miss_epoch[1]),
    .miss1_fill_credit  (miss_fill_credit[1]),
    .miss2_valid        (miss_valid[2]),
    .miss2_lane         (miss_lane[2]),
    .miss2_id           (miss_id[2]),
    .miss2_tenant       (miss_tenant[2]),
    .miss2_addr         (miss_addr[2]),
    .miss2_epoch        (miss_epoch[2]),
    .miss2_fill_credit  (miss_fill_credit[2]),
    .miss3_valid        (miss_valid[3]),
    .miss3_lane         (miss_lane[3]),
    .miss3_id           (miss_id[3]),
    .miss3_tenant       (miss_tenant[3]),
    .miss3_addr         (miss_addr[3]),
    .miss3_epoch        (miss_epoch[3]),
    .miss3_fill_credit  (miss_fill_credit[3]),
    .fill_valid         (fill_valid),
    .fill_inv           (fill_inv),
    .fill_scope         (fill_scope),
    .fill_tenant        (fill_tenant),
    .fill_line          (fill_line),
    .fill_data          (fill_data),
    .fill_miss_credit   (fill_miss_credit),
    .tenant_valid       (tenant_valid),
    .tenant_index       (tenant_index),
    .tenant_rsp_valid   (tenant_rsp_valid),
    .tenant_rsp_base    (tenant_rsp_base),
    .tenant_rsp_default (tenant_rsp_default),
    .inv_valid          (inv_valid),
    .inv_scope          (inv_scope),
    .inv_tenant         (inv_tenant),
    .inv_arg            (inv_arg),
    .inv_ack            (inv_ack),
    .inv_stale_busy     (inv_stale_busy),
    .mem_arvalid        (mem_arvalid),
    .mem_arready        (mem_arready),
    .mem_araddr         (mem_araddr),
    .mem_arid           (mem_arid),
    .mem_arlen          (chunk_arlen),
    .mem_arsize         (mem_arsize),
    .mem_arburst        (chunk_arburst),
    .mem_arcache        (chunk_arcache),
    .mem_arprot         (chunk_arprot),
    .mem_rvalid         (mem_rvalid),
    .mem_rready         (mem_rready),
    .mem_rdata          (mem_rdata),
    .mem_rid            (mem_rid),
    .mem_rresp          (mem_rresp),
    .mem_rlast          (mem_rlast),
    .scan_en            (scan_en),
    .scan_in            (scan_in[CHUNK_SCAN_BASE +: CHUNK_SCAN_CHAINS]),
    .scan_out           (scan_out[CHUNK_SCAN_BASE +: CHUNK_SCAN_CHAINS])
  );

  // OWN SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their outputs are tied low here.
  assign scan_out[TOP_OWN_SCAN_CHAINS-1:0] = '0;

endmodule
