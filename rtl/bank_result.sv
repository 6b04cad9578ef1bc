// Tag compare, way and entry select, parity check and the hit and miss port registers.
module bank_result
  import route_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // MACRO READ DATA
  input  logic [127:0]                     tag_row,
  input  logic [WAYS-1:0][63:0]            data_row,

  // ACCESS STAGE
  input  logic                             access_lookup,
  input  logic                             access_modify,
  input  logic                             access_install,
  input  logic                             access_clear_line,
  input  logic                             access_clear_tenant,
  input  logic                             access_lane,
  input  logic [ID_BITS-1:0]               access_id,
  input  logic [TENANT_BITS-1:0]           access_tenant,
  input  logic [ADDR_BITS-1:0]             access_addr,
  input  logic                             access_epoch,

  // FILL BUFFER
  input  logic                             install_valid,
  input  logic                             buffer_hit,
  input  logic [15:0]                      buffer_entry,
  input  logic                             buffer_parity_error,

  // TAG AND DATA WRITE
  output logic [127:0]                     tag_write_row,
  output logic [WAYS-1:0]                  data_write,

  // RESULTS AND POINTERS
  output logic                             hit_valid,
  output logic                             hit_lane,
  output logic [ID_BITS-1:0]               hit_id,
  output logic                             hit_pointer,
  output logic [1:0]                       hit_status,
  output logic [HOP_BITS-1:0]              hit_value,
  output logic [TENANT_BITS-1:0]           hit_tenant,
  output logic [7:0]                       hit_addr_low,
  output logic                             hit_epoch,

  // OUTCOMES FOR THE CREDIT COUNTERS
  output logic                             hit_done,
  output logic [LANES-1:0]                 miss_done,

  // MISSES
  output logic                             miss_valid,
  output logic                             miss_lane,
  output logic [ID_BITS-1:0]               miss_id,
  output logic [TENANT_BITS-1:0]           miss_tenant,
  output logic [ADDR_BITS-1:0]             miss_addr,
  output logic                             miss_epoch
);

  logic [TAG_BITS-1:0]            key;
  logic [WAYS-1:0]                way_valid;
  logic [WAYS-1:0][TAG_BITS-1:0]  way_tag;
  logic [WAYS-1:0]                tenant_equal;
  logic [WAYS-1:0]                way_match;
  logic [WAYS-1:0][15:0]          way_entry;
  logic [WAYS-1:0]                way_parity;
  logic                           tag_hit;
  logic [15:0]                    table_entry;
  logic                           table_parity_error;
  logic [15:0]                    entry;
  logic                           parity_error;
  logic                           hit;
  logic                           miss;
  logic                           all_valid;
  logic [WAYS-1:0]                first_invalid;
  logic [WAYS-1:0]                victim;
  logic [WAYS-1:0]                victim_pointer;     // one-hot, used when every way is valid
  logic                           install_write;
  logic [WAYS-1:0]                clear;
  logic [WAYS-1:0]                keep;
  logic                           hit_clk;
  logic                           miss_clk;

  // TAG COMPARE
  assign key = {access_tenant, access_addr[31:20]};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_valid[way] = tag_row[32 * way];
    assign way_tag[way] = tag_row[32 * way + 1 +: TAG_BITS];
    assign tenant_equal[way] = (way_tag[way][TAG_BITS-1 -: TENANT_BITS] == access_tenant);
    assign way_match[way] = way_valid[way]
                            && tenant_equal[way]
                            && (way_tag[way][TAG_BITS-TENANT_BITS-1:0] == access_addr[31:20]);

    // Entry select and parity run beside the compare.
    assign way_entry[way] = data_row[way][16 * access_addr[9:8] +: 16];
    assign way_parity[way] = ^way_entry[way];
  end

  assign tag_hit = (way_match != '0);

  // ENTRY SELECT
  always_comb begin
    table_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      table_entry = table_entry | (way_entry[way] & {16{way_match[way]}});
    end
  end

  assign table_parity_error = ((way_match & way_parity) != '0);

  // The fill buffer holds the newer copy when both hit.
  assign entry = buffer_hit ? buffer_entry : table_entry;
  assign parity_error = buffer_hit ? buffer_parity_error : table_parity_error;
  assign hit = buffer_hit || (access_lookup && tag_hit);
  assign miss = access_lookup && !buffer_hit && !tag_hit;

  // INSTALL AND CLEAR
  assign all_valid = (way_valid == '1);
  assign first_invalid = ~way_valid & (way_valid + 1'b1);
  assign victim = all_valid ? victim_pointer : first_invalid;

  // A line already in a way is a duplicate and is not written again.
  assign install_write = access_install && install_valid && !tag_hit;
  assign data_write = victim & {WAYS{install_write}};
  assign clear = (way_match & {WAYS{access_clear_line}})
                 | (way_valid & tenant_equal & {WAYS{access_clear_tenant}});
  assign keep = {WAYS{access_modify}} & ~clear & ~data_write;

  for (genvar way = 0; way < WAYS; way++) begin : g_row
    always_comb begin
      tag_write_row[32 * way +: 32] = '0;
      if (data_write[way]) begin
        tag_write_row[32 * way +: 32] = {11'b0, key, 1'b1};
      end else if (keep[way]) begin
        tag_write_row[32 * way +: 32] = {11'b0, way_tag[way], way_valid[way]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= WAYS'(1);
    end else if (install_write && all_valid) begin
      victim_pointer <= {victim_pointer[WAYS-2:0], victim_pointer[WAYS-1]};
    end
  end

  // HIT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_pointer <= 1'b0;
      hit_status <= STATUS_HOP;
    end else begin
      hit_valid <= hit;
      hit_pointer <= hit && entry[15] && !parity_error;
      hit_status <= (hit && parity_error) ? STATUS_TABLE : STATUS_HOP;
    end
  end

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (access_lookup),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_lane <= access_lane;
    hit_id <= access_id;
    hit_value <= parity_error ? '0 : entry[14:1];
    hit_tenant <= access_tenant;
    hit_addr_low <= access_addr[7:0];
    hit_epoch <= access_epoch;
  end

  // OUTCOMES
  // Copies of the port valids feed the credit counters, so that the port registers drive their pins alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_done <= 1'b0;
      miss_done <= '0;
    end else begin
      hit_done <= hit;
      miss_done[0] <= miss && !access_lane;
      miss_done[1] <= miss && access_lane;
    end
  end

  // MISS PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss;
    end
  end

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (access_lookup),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_lane <= access_lane;
    miss_id <= access_id;
    miss_tenant <= access_tenant;
    miss_addr <= access_addr;
    miss_epoch <= access_epoch;
  end

endmodule
