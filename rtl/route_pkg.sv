// Shared sizes, codes and field widths of the route lookup engine.
package route_pkg;

  // LANES AND BANKS
  localparam int LANES = 2;
  localparam int BANKS = 4;

  // REQUEST FIELDS
  localparam int TENANT_BITS = 8;
  localparam int ADDR_BITS   = 32;
  localparam int ID_BITS     = 8;
  localparam int HOP_BITS    = 14;
  localparam int LINE_BITS   = 22;      // address bits 31:10 name one first-level line
  localparam int TAG_BITS    = 20;      // {tenant, addr[31:20]}

  // RESULT STATUS
  localparam logic [1:0] STATUS_HOP      = 2'd0;
  localparam logic [1:0] STATUS_DISABLED = 2'd1;
  localparam logic [1:0] STATUS_MEMORY   = 2'd2;
  localparam logic [1:0] STATUS_TABLE    = 2'd3;

  // INVALIDATE SCOPES
  localparam logic [1:0] SCOPE_LINE   = 2'd0;
  localparam logic [1:0] SCOPE_CHUNK  = 2'd1;
  localparam logic [1:0] SCOPE_TENANT = 2'd2;
  localparam logic [1:0] SCOPE_ALL    = 2'd3;

  // BANK SIZES
  localparam int SETS                = 256;
  localparam int WAYS                = 4;
  localparam int FILL_BUFFER_ENTRIES = 24;   // sizing parameter, 8 to 24
  localparam int BANK_QUEUE_DEPTH    = 6;    // per lane, credited by the top

  // CHUNK AND FILL SIZES
  localparam int CHUNK_SLOTS        = 32;
  localparam int MERGE_ENTRIES      = 32;
  localparam int MERGE_CHUNK_RESERVE = 4;    // line reads need more than this many free entries
  localparam int WAITERS            = 64;
  localparam int CHUNK_QUEUE_DEPTH  = 6;     // per lane, credited by the top
  localparam int MISS_QUEUE_DEPTH   = 4;     // per bank, credited by the bank
  localparam int TENANT_READS       = 4;     // tenant reads outstanding at the top

  // TOP QUEUES
  localparam int RESULT_FIFO_DEPTH  = 8;     // per source and lane, credited by the top

  // SCAN CHAINS
  localparam int BANK_SCAN_CHAINS  = 12;
  localparam int CHUNK_SCAN_CHAINS = 24;
  localparam int TOP_OWN_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS   = TOP_OWN_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS + CHUNK_SCAN_CHAINS;

endpackage
