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

  logic                               rst_n_q;

  logic [LANES-1:0]                   lane_valid_q;
  logic [LANES-1:0][ID_BITS-1:0]      lane_id_q;
  logic [LANES-1:0][TENANT_BITS-1:0]  lane_tenant_q;
  logic [LANES-1:0][ADDR_BITS-1:0]    lane_addr_q;
  logic [LANES-1:0]                   lane_epoch_q;
  logic [LANES-1:0]                   lane_result_credit_q;

  logic                               fill_valid_q;
  logic                               fill_inv_q;
  logic [1:0]                         fill_scope_q;
  logic [TENANT_BITS-1:0]             fill_tenant_q;
  logic [LINE_BITS-1:0]               fill_line_q;
  logic [63:0]                        fill_data_q;
  logic                               fill_miss_credit_q;

  logic                               work_request;
  logic                               work_write;
  logic                               work_install;
  logic                               work_clear_line;
  logic                               work_clear_tenant;
  logic [TENANT_BITS-1:0]             work_tenant;
  logic [11:0]                        work_address_high;
  logic [7:0]                         work_set;
  logic                               work_grant;
  logic                               reset_credit;

  logic [TENANT_BITS-1:0]             issue_tenant;
  logic [LINE_BITS-1:0]               issue_line;
  logic                               access_lookup;
  logic                               access_modify;
  logic                               access_install;
  logic                               access_clear_line;
  logic                               access_clear_tenant;
  logic                               access_lane;
  logic [ID_BITS-1:0]                 access_id;
  logic [TENANT_BITS-1:0]             access_tenant;
  logic [ADDR_BITS-1:0]               access_addr;
  logic                               access_epoch;

  logic [FILL_BUFFER_ENTRIES-1:0]     entry_valid;
  logic [FILL_BUFFER_ENTRIES-1:0]     install_select;
  logic [FILL_BUFFER_ENTRIES-1:0]     first_valid;
  logic                               install_valid;
  logic [TENANT_BITS-1:0]             install_tenant;
  logic [LINE_BITS-1:0]               install_line;
  logic [63:0]                        line_data;
  logic                               buffer_hit;
  logic [15:0]                        buffer_entry;
  logic                               buffer_parity_error;

  logic                               tag_enable;
  logic                               tag_write;
  logic                               data_read;
  logic [7:0]                         macro_address;
  logic [127:0]                       tag_row;
  logic [127:0]                       tag_write_row;
  logic [WAYS-1:0][63:0]              data_row;
  logic [WAYS-1:0]                    data_write;
  logic                               hit_done;
  logic [LANES-1:0]                   miss_done;

  // INPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lane_valid_q <= '0;
      lane_result_credit_q <= '0;
      fill_valid_q <= 1'b0;
      fill_inv_q <= 1'b0;
      fill_miss_credit_q <= 1'b0;
    end else begin
      lane_valid_q <= {lane1_valid, lane0_valid};
      lane_result_credit_q <= {lane1_result_credit, lane0_result_credit};
      fill_valid_q <= fill_valid;
      fill_inv_q <= fill_inv;
      fill_miss_credit_q <= fill_miss_credit;
    end
  end

  always_ff @(posedge clk) begin
    lane_id_q <= {lane1_id, lane0_id};
    lane_tenant_q <= {lane1_tenant, lane0_tenant};
    lane_addr_q <= {lane1_addr, lane0_addr};
    lane_epoch_q <= {lane1_epoch, lane0_epoch};
    fill_scope_q <= fill_scope;
    fill_tenant_q <= fill_tenant;
    fill_line_q <= fill_line;
    fill_data_q <= fill_data;
  end

  // ISSUE
  bank_issue u_issue (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .lane_valid          (lane_valid_q),
    .lane_id             (lane_id_q),
    .lane_tenant         (lane_tenant_q),
    .lane_addr           (lane_addr_q),
    .lane_epoch          (lane_epoch_q),
    .lane_result_credit  (lane_result_credit_q),
    .miss_credit         (fill_miss_credit_q),
    .hit_done            (hit_done),
    .miss_done           (miss_done),
    .work_request        (work_request),
    .work_write          (work_write),
    .work_install        (work_install),
    .work_clear_line     (work_clear_line),
    .work_clear_tenant   (work_clear_tenant),
    .work_tenant         (work_tenant),
    .work_address_high   (work_address_high),
    .work_set            (work_set),
    .work_grant          (work_grant),
    .reset_credit        (reset_credit),
    .tag_enable          (tag_enable),
    .tag_write           (tag_write),
    .data_read           (data_read),
    .macro_address       (macro_address),
    .issue_tenant        (issue_tenant),
    .issue_line          (issue_line),
    .access_lookup       (access_lookup),
    .access_modify       (access_modify),
    .access_install      (access_install),
    .access_clear_line   (access_clear_line),
    .access_clear_tenant (access_clear_tenant),
    .access_lane         (access_lane),
    .access_id           (access_id),
    .access_tenant       (access_tenant),
    .access_addr         (access_addr),
    .access_epoch        (access_epoch),
    .hit_lane_credit     (hit_lane_credit)
  );

  // TAG WORK
  bank_engine #(
    .ENTRIES (FILL_BUFFER_ENTRIES)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .inv_valid         (fill_inv_q),
    .inv_scope         (fill_scope_q),
    .inv_tenant        (fill_tenant_q),
    .inv_line          (fill_line_q),
    .hit_inv_ack       (hit_inv_ack),
    .entry_valid       (entry_valid),
    .install_valid     (install_valid),
    .install_tenant    (install_tenant),
    .install_line      (install_line),
    .install_select    (install_select),
    .first_valid       (first_valid),
    .work_request      (work_request),
    .work_write        (work_write),
    .work_install      (work_install),
    .work_clear_line   (work_clear_line),
    .work_clear_tenant (work_clear_tenant),
    .work_tenant       (work_tenant),
    .work_address_high (work_address_high),
    .work_set          (work_set),
    .work_grant        (work_grant),
    .write_slot        (access_modify),
    .reset_credit      (reset_credit)
  );

  // FILL BUFFER
  bank_fill_buffer #(
    .ENTRIES (FILL_BUFFER_ENTRIES)
  ) u_fill_buffer (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .fill_valid          (fill_valid_q),
    .fill_inv            (fill_inv_q),
    .fill_scope          (fill_scope_q),
    .fill_tenant         (fill_tenant_q),
    .fill_line           (fill_line_q),
    .fill_data           (fill_data_q),
    .miss_fill_credit    (miss_fill_credit),
    .issue_tenant        (issue_tenant),
    .issue_line          (issue_line),
    .access_lookup       (access_lookup),
    .access_entry        (access_addr[9:8]),
    .buffer_hit          (buffer_hit),
    .buffer_entry        (buffer_entry),
    .buffer_parity_error (buffer_parity_error),
    .install_select      (install_select),
    .key_select          (first_valid),
    .access_install      (access_install),
    .entry_valid         (entry_valid),
    .install_valid       (install_valid),
    .install_tenant      (install_tenant),
    .install_line        (install_line),
    .line_data           (line_data)
  );

  // MACROS
  sram_256x128 u_tag (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (macro_address),
    .write_data (tag_write_row),
    .read_data  (tag_row)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    sram_256x64 u_data (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (data_read || data_write[way]),
      .write      (data_write[way]),
      .address    (macro_address),
      .write_data (line_data),
      .read_data  (data_row[way])
    );
  end

  // RESULT
  bank_result u_result (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .tag_row             (tag_row),
    .data_row            (data_row),
    .access_lookup       (access_lookup),
    .access_modify       (access_modify),
    .access_install      (access_install),
    .access_clear_line   (access_clear_line),
    .access_clear_tenant (access_clear_tenant),
    .access_lane         (access_lane),
    .access_id           (access_id),
    .access_tenant       (access_tenant),
    .access_addr         (access_addr),
    .access_epoch        (access_epoch),
    .install_valid       (install_valid),
    .buffer_hit          (buffer_hit),
    .buffer_entry        (buffer_entry),
    .buffer_parity_error (buffer_parity_error),
    .tag_write_row       (tag_write_row),
    .data_write          (data_write),
    .hit_valid           (hit_valid),
    .hit_lane            (hit_lane),
    .hit_id              (hit_id),
    .hit_pointer         (hit_pointer),
    .hit_status          (hit_status),
    .hit_value           (hit_value),
    .hit_tenant          (hit_tenant),
    .hit_addr_low        (hit_addr_low),
    .hit_epoch           (hit_epoch),
    .hit_done            (hit_done),
    .miss_done           (miss_done),
    .miss_valid          (miss_valid),
    .miss_lane           (miss_lane),
    .miss_id             (miss_id),
    .miss_tenant         (miss_tenant),
    .miss_addr           (miss_addr),
    .miss_epoch          (miss_epoch)
  );

  // SCAN
  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
