// Fill buffer that holds lines until they are installed and serves lookups meanwhile.
module bank_fill_buffer
  import route_pkg::*;
#(
  parameter int ENTRIES = FILL_BUFFER_ENTRIES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FILL BUS
  input  logic                   fill_valid,
  input  logic                   fill_inv,
  input  logic [1:0]             fill_scope,
  input  logic [TENANT_BITS-1:0] fill_tenant,
  input  logic [LINE_BITS-1:0]   fill_line,
  input  logic [63:0]            fill_data,
  output logic                   miss_fill_credit,

  // LOOKUP COMPARE
  input  logic [TENANT_BITS-1:0] issue_tenant,        // lookup being issued to the macros
  input  logic [LINE_BITS-1:0]   issue_line,
  input  logic                   access_lookup,
  input  logic [1:0]             access_entry,
  output logic                   buffer_hit,
  output logic [15:0]            buffer_entry,
  output logic                   buffer_parity_error,

  // INSTALL
  input  logic [ENTRIES-1:0]     install_select,
  input  logic [ENTRIES-1:0]     key_select,          // entry whose key goes to install_tenant and install_line
  input  logic                   access_install,      // write slot of the install
  output logic [ENTRIES-1:0]     entry_valid,
  output logic                   install_valid,
  output logic [TENANT_BITS-1:0] install_tenant,
  output logic [LINE_BITS-1:0]   install_line,
  output logic [63:0]            line_data
);

  logic [ENTRIES-1:0]                  credit_pending;      // freed, credit not yet returned
  logic [ENTRIES-1:0]                  occupied;
  logic [ENTRIES-1:0]                  allocate;
  logic [ENTRIES-1:0]                  match;
  logic [ENTRIES-1:0]                  match_q;
  logic [ENTRIES-1:0]                  hit_select;
  logic [ENTRIES-1:0]                  dropped;
  logic [ENTRIES-1:0]                  freed;
  logic [ENTRIES-1:0]                  credit_select;
  logic [ENTRIES-1:0]                  data_select;
  logic [ENTRIES-1:0][TENANT_BITS-1:0] entry_tenant;
  logic [ENTRIES-1:0][LINE_BITS-1:0]   entry_line;
  logic [ENTRIES-1:0][63:0]            entry_data;
  logic [ENTRIES-1:0][3:0]             entry_parity;
  logic [3:0]                          fill_parity;
  logic [3:0]                          line_parity;
  logic                                drop_line;
  logic                                drop_tenant;
  logic                                drop_all;

  // ALLOCATION
  // An entry is reused only after its credit has gone back, so a fill always finds a free entry.
  assign occupied = entry_valid | credit_pending;
  assign allocate = ~occupied & (occupied + 1'b1);

  // INVALIDATE SCOPE
  assign drop_line = fill_inv && (fill_scope == SCOPE_LINE);
  assign drop_tenant = fill_inv && (fill_scope == SCOPE_TENANT);
  assign drop_all = fill_inv && (fill_scope == SCOPE_ALL);

  // ENTRY PARITY
  // Parity is taken as a line is written, so that no XOR tree follows the compare on the hit path.
  for (genvar word = 0; word < 4; word++) begin : g_parity
    assign fill_parity[word] = ^fill_data[16 * word +: 16];
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [TENANT_BITS-1:0] tenant;
    logic [LINE_BITS-1:0]   line;
    logic [63:0]            data;
    logic [3:0]             parity;
    logic                   tenant_equal;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid && allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tenant <= fill_tenant;
      line <= fill_line;
      data <= fill_data;
      parity <= fill_parity;
    end

    assign entry_tenant[entry] = tenant;
    assign entry_line[entry] = line;
    assign entry_data[entry] = data;
    assign entry_parity[entry] = parity;

    assign match[entry] = entry_valid[entry] && (tenant == issue_tenant) && (line == issue_line);

    assign tenant_equal = (tenant == fill_tenant);
    assign dropped[entry] = drop_all
                            || (drop_tenant && tenant_equal)
                            || (drop_line && tenant_equal && (line == fill_line));
  end

  // VALID AND CREDIT STATE
  assign freed = entry_valid & (dropped | (install_select & {ENTRIES{access_install}}));
  assign credit_select = credit_pending & (~credit_pending + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      credit_pending <= '0;
      miss_fill_credit <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~freed) | (allocate & {ENTRIES{fill_valid}});
      credit_pending <= (credit_pending & ~credit_select) | freed;
      miss_fill_credit <= (credit_pending != '0);
    end
  end

  // LOOKUP COMPARE
  // The compare runs in the issue cycle and is registered beside the macro address, so that the access
  // cycle holds only the select. A line that arrives in the issue cycle is not seen, and the lookup misses.
  always_ff @(posedge clk) begin
    match_q <= match;
  end

  assign hit_select = match_q & entry_valid;

  // LINE SELECT
  // The install read and a lookup never share a cycle in the access stage, so one selector serves both.
  assign data_select = access_install ? install_select : hit_select;

  always_comb begin
    line_data = '0;
    line_parity = '0;
    install_tenant = '0;
    install_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_data = line_data | (entry_data[entry] & {64{data_select[entry]}});
      line_parity = line_parity | (entry_parity[entry] & {4{data_select[entry]}});
      install_tenant = install_tenant | (entry_tenant[entry] & {TENANT_BITS{key_select[entry]}});
      install_line = install_line | (entry_line[entry] & {LINE_BITS{key_select[entry]}});
    end
  end

  assign install_valid = (entry_valid & install_select) != '0;

  // Two entries can hold the same line when it was read twice. Their data is equal, so the OR is harmless.
  assign buffer_hit = access_lookup && (hit_select != '0);
  assign buffer_entry = line_data[16 * access_entry +: 16];
  assign buffer_parity_error = line_parity[access_entry];

endmodule
