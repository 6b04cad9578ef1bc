// Chunk CAM on tenant and pointer, with slot ownership and victim choice.
module chunk_cam
  import route_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // LANE LOOKUPS
  input  logic [LANES-1:0][TENANT_BITS-1:0] lookup_tenant,
  input  logic [LANES-1:0][HOP_BITS-1:0]    lookup_pointer,
  output logic [LANES-1:0]                  lookup_hit,
  output logic [LANES-1:0][4:0]             lookup_slot,

  // RECHECK AND INVALIDATE
  input  logic [TENANT_BITS-1:0]            check_tenant,
  input  logic [HOP_BITS-1:0]               check_pointer,
  input  logic                              check_clear,    // invalidate: clear in-scope entries
  input  logic [1:0]                        check_scope,
  output logic                              check_hit,      // valid or installing entry with this key

  // INSTALL
  input  logic                              install_valid,
  input  logic [4:0]                        install_slot,

  // SLOT ALLOCATION AND RELEASE
  input  logic                              allocate,
  input  logic [TENANT_BITS-1:0]            allocate_tenant,
  input  logic [HOP_BITS-1:0]               allocate_pointer,
  output logic [4:0]                        allocate_slot,
  input  logic                              release_valid,
  input  logic [4:0]                        release_slot
);

  logic [CHUNK_SLOTS-1:0] valid;
  logic [CHUNK_SLOTS-1:0] busy;                        // owned by a live merge entry
  logic [TENANT_BITS-1:0] key_tenant [CHUNK_SLOTS];
  logic [HOP_BITS-1:0]    key_pointer [CHUNK_SLOTS];
  logic [4:0]             next_victim;

  logic [CHUNK_SLOTS-1:0] install_bits;
  logic [CHUNK_SLOTS-1:0] allocate_bits;
  logic [CHUNK_SLOTS-1:0] release_bits;
  logic [CHUNK_SLOTS-1:0] clear_bits;
  logic [CHUNK_SLOTS-1:0] check_tenant_equal;
  logic [CHUNK_SLOTS-1:0] check_key_equal;
  logic [CHUNK_SLOTS-1:0] open_slots;
  logic [CHUNK_SLOTS-1:0] empty_slots;
  logic [CHUNK_SLOTS-1:0] later_slots;

  function automatic logic [4:0] lowest(input logic [CHUNK_SLOTS-1:0] bits);
    lowest = '0;
    for (int index = CHUNK_SLOTS - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = 5'(index);
      end
    end
  endfunction

  // Keys are unique among valid entries, so the hit vector is one-hot and is encoded by OR.
  function automatic logic [4:0] encode(input logic [CHUNK_SLOTS-1:0] bits);
    encode = '0;
    for (int index = 0; index < CHUNK_SLOTS; index++) begin
      encode = encode | ({5{bits[index]}} & 5'(index));
    end
  endfunction

  // LANE COMPARE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CHUNK_SLOTS-1:0] hits;

    for (genvar slot = 0; slot < CHUNK_SLOTS; slot++) begin : g_slot
      assign hits[slot] = valid[slot]
                       && (key_tenant[slot] == lookup_tenant[lane])
                       && (key_pointer[slot] == lookup_pointer[lane]);
    end

    assign lookup_hit[lane] = |hits;
    assign lookup_slot[lane] = encode(hits);
  end

  // CHECK PORT
  for (genvar slot = 0; slot < CHUNK_SLOTS; slot++) begin : g_check
    assign check_tenant_equal[slot] = (key_tenant[slot] == check_tenant);
    assign check_key_equal[slot] = check_tenant_equal[slot] && (key_pointer[slot] == check_pointer);
  end

  assign check_hit = |((valid | install_bits) & check_key_equal);

  always_comb begin
    case (check_scope)
      SCOPE_ALL:    clear_bits = {CHUNK_SLOTS{check_clear}};
      SCOPE_TENANT: clear_bits = {CHUNK_SLOTS{check_clear}} & check_tenant_equal;
      SCOPE_CHUNK:  clear_bits = {CHUNK_SLOTS{check_clear}} & check_key_equal;
      default:      clear_bits = '0;
    endcase
  end

  // VICTIM
  // First slot that is neither owned nor valid, else the next free slot from the round-robin pointer.
  assign open_slots = ~busy;
  assign empty_slots = open_slots & ~valid;

  assign later_slots = open_slots & ~((CHUNK_SLOTS'(1) << next_victim) - 1'b1);

  always_comb begin
    if (empty_slots != '0) begin
      allocate_slot = lowest(empty_slots);
    end else if (later_slots != '0) begin
      allocate_slot = lowest(later_slots);
    end else begin
      allocate_slot = lowest(open_slots);
    end
  end

  // UPDATES
  for (genvar slot = 0; slot < CHUNK_SLOTS; slot++) begin : g_entry
    logic                   key_clk;
    logic [TENANT_BITS-1:0] tenant;
    logic [HOP_BITS-1:0]    pointer;

    assign install_bits[slot] = install_valid && (install_slot == 5'(slot));
    assign allocate_bits[slot] = allocate && (allocate_slot == 5'(slot));
    assign release_bits[slot] = release_valid && (release_slot == 5'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_bits[slot]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      tenant <= allocate_tenant;
      pointer <= allocate_pointer;
    end

    assign key_tenant[slot] = tenant;
    assign key_pointer[slot] = pointer;
  end

  // An invalidate that meets an install of the same slot wins, so a stale chunk never turns valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      busy <= '0;
      next_victim <= '0;
    end else begin
      valid <= (valid | install_bits) & ~clear_bits & ~allocate_bits;
      busy <= (busy | allocate_bits) & ~release_bits;
      if (allocate) begin
        next_victim <= allocate_slot + 1'b1;
      end
    end
  end

endmodule
