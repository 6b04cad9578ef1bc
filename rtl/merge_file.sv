// Miss-merge file: miss arbitration, key match, allocation, waiter lists and stale marking.
module merge_file
  import route_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // BANK MISSES
  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0][49:0]        bank_data,          // {lane, id, tenant, addr, epoch}
  output logic [BANKS-1:0]              bank_pop,

  // CHUNK MISSES
  input  logic [LANES-1:0]              chunk_valid,
  input  logic [LANES-1:0][45:0]        chunk_data,         // {has_slot, waiter, epoch, addr_low, pointer, tenant, id}
  output logic [LANES-1:0]              chunk_pop,

  // WAITER STORE
  input  logic [6:0]                    spare,
  output logic                          bank_reserve,
  input  logic [5:0]                    free_slot,
  output logic                          take_free,
  output logic                          store_write,
  output logic [5:0]                    store_slot,
  output logic [49:0]                   store_payload,
  output logic                          link_valid,
  output logic [5:0]                    link_slot,
  output logic [5:0]                    link_next,
  input  logic [5:0]                    read_next,

  // WALKER
  input  logic                          walk_request,
  output logic                          retry_valid,
  output logic [5:0]                    retry_first,
  input  logic                          retry_pop,
  input  logic [4:0]                    head_entry,
  output logic [5:0]                    head_first,
  output logic [5:0]                    head_last,
  output logic [TENANT_BITS-1:0]        head_tenant,
  output logic [LINE_BITS-1:0]          head_line,

  // FILL ENGINE
  output logic                          alloc_valid,
  output logic [4:0]                    alloc_entry,
  output logic                          alloc_chunk,
  output logic [TENANT_BITS-1:0]        alloc_tenant,
  output logic [LINE_BITS-1:0]          alloc_key,
  input  logic [2:0]                    address_count,
  input  logic                          issue_valid,
  input  logic [4:0]                    issue_entry,
  input  logic                          return_valid,
  input  logic [4:0]                    return_entry,
  input  logic                          free_valid,
  input  logic [4:0]                    free_entry,
  input  logic                          read_done,
  input  logic [MERGE_ENTRIES-1:0]      in_flight,
  output logic [MERGE_ENTRIES-1:0]      waiting,            // read issued, data not yet complete
  output logic [MERGE_ENTRIES-1:0]      stale,
  output logic [MERGE_ENTRIES-1:0]      chunk,
  output logic [MERGE_ENTRIES-1:0]      line_low,           // address bit 10 of a line read
  output logic [MERGE_ENTRIES-1:0][1:0] line_bank,

  // CHUNK CAM CHECK
  output logic [TENANT_BITS-1:0]        check_tenant,
  output logic [HOP_BITS-1:0]           check_pointer,
  output logic                          check_clear,
  output logic [1:0]                    check_scope,
  input  logic                          check_hit,

  // INVALIDATE
  input  logic                          inv_valid,
  input  logic [1:0]                    inv_scope,
  input  logic [TENANT_BITS-1:0]        inv_tenant,
  input  logic [LINE_BITS-1:0]          inv_arg,
  output logic                          inv_stale_busy,
  output logic                          inv_send,
  output logic [1:0]                    inv_send_scope,
  output logic [TENANT_BITS-1:0]        inv_send_tenant,
  output logic [LINE_BITS-1:0]          inv_send_arg
);

  localparam int SOURCES = BANKS + LANES;
  localparam int COUNT_BITS = $clog2(MERGE_ENTRIES + 1);

  // ENTRY STATE
  logic [MERGE_ENTRIES-1:0] live;
  logic [MERGE_ENTRIES-1:0] issued;
  logic [MERGE_ENTRIES-1:0] returned;
  logic [TENANT_BITS-1:0]   key_tenant [MERGE_ENTRIES];
  logic [LINE_BITS-1:0]     key_value [MERGE_ENTRIES];
  logic [5:0]               first [MERGE_ENTRIES];
  logic [5:0]               last [MERGE_ENTRIES];
  logic [MERGE_ENTRIES-1:0] usable;
  logic [COUNT_BITS-1:0]    usable_count;
  logic                     epoch;

  // ARBITRATION
  logic [SOURCES-1:0]       request;
  logic [SOURCES-1:0]       grant;
  logic [2:0]               turn;
  logic                     global_ok;
  logic                     entries_ok;
  logic                     line_ok;
  logic                     line_refused;
  logic                     line_turn;
  logic                     chunk_served;
  logic                     walk_denied;
  logic                     next_chunk;
  logic                     next_has_slot;
  logic [5:0]               next_slot;
  logic [49:0]              next_payload;

  // MATCH STAGE
  logic                     m1_valid;
  logic                     m1_chunk;
  logic                     m1_has_slot;
  logic [5:0]               m1_slot;
  logic [49:0]              m1_payload;
  logic [TENANT_BITS-1:0]   m1_tenant;
  logic [LINE_BITS-1:0]     m1_key;
  logic                     m1_old;
  logic [5:0]               waiter;
  logic [TENANT_BITS-1:0]   compare_tenant;
  logic [LINE_BITS-1:0]     compare_key;
  logic [MERGE_ENTRIES-1:0] tenant_equal;
  logic [MERGE_ENTRIES-1:0] low_equal;
  logic [MERGE_ENTRIES-1:0] high_equal;
  logic [MERGE_ENTRIES-1:0] joinable;
  logic [MERGE_ENTRIES-1:0] in_scope;
  logic [5:0]               join_last;
  logic                     m1_join;
  logic                     m1_replay;
  logic                     m1_alloc;
  logic                     m1_park;

  // LISTS
  logic                     park_valid;
  logic [5:0]               park_first;
  logic [5:0]               park_last;
  logic                     retry_nonempty;
  logic [5:0]               retry_last;
  logic                     splice_pending;
  logic                     splice_now;

  // INVALIDATE
  logic                     inv_pin_valid;
  logic [1:0]               inv_pin_scope;
  logic [TENANT_BITS-1:0]   inv_pin_tenant;
  logic [LINE_BITS-1:0]     inv_pin_arg;
  logic                     inv_pending;
  logic                     inv_process;

  function automatic logic [4:0] lowest(input logic [MERGE_ENTRIES-1:0] bits);
    lowest = '0;
    for (int index = MERGE_ENTRIES - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = 5'(index);
      end
    end
  endfunction

  function automatic logic [COUNT_BITS-1:0] population(input logic [MERGE_ENTRIES-1:0] bits);
    population = '0;
    for (int index = 0; index < MERGE_ENTRIES; index++) begin
      population = population + COUNT_BITS'(bits[index]);
    end
  endfunction

  // ARBITRATION
  // The merge file idles for a pending invalidate or splice, and for one cycle when the walker lost the
  // waiter store port, so that none of them waits behind a stream of misses.
  assign global_ok = !inv_pending
                  && !(splice_pending && park_valid)
                  && !(walk_denied && m1_valid)
                  && ((address_count + (m1_valid ? 3'd1 : 3'd0)) < 3'd4);

  // Two allocations may still be on their way, so a line read also keeps that margin above the reserve.
  assign entries_ok = usable_count > COUNT_BITS'(MERGE_CHUNK_RESERVE + 2);
  assign line_ok = entries_ok && (spare != '0);

  // LINE TURN
  // Chunk reads would otherwise take every entry that frees while a bank miss waits for entries. Once a
  // chunk read has allocated since the last bank grant, a bank miss that waits for entries takes the turn,
  // and chunk misses park instead of allocating until a bank miss is granted. A bank miss without a spare
  // waiter slot takes no turn, because only completing waiters free one. Top pointers always leave a slot
  // spare, so the turn keeps one.
  assign line_refused = (bank_valid != '0) && !entries_ok && (spare != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_turn <= 1'b0;
      chunk_served <= 1'b0;
    end else if (bank_reserve) begin
      line_turn <= 1'b0;
      chunk_served <= 1'b0;
    end else begin
      if (m1_alloc && m1_chunk) begin
        chunk_served <= 1'b1;
      end
      if (line_refused && chunk_served) begin
        line_turn <= 1'b1;
      end
    end
  end

  assign request = {chunk_valid, bank_valid & {BANKS{line_ok}}} & {SOURCES{global_ok}};

  always_comb begin
    grant = '0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      if (request[(32'(turn) + step) % SOURCES]) begin
        grant = '0;
        grant[(32'(turn) + step) % SOURCES] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      walk_denied <= 1'b0;
    end else begin
      walk_denied <= walk_request && m1_valid;
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          turn <= 3'((source + 1) % SOURCES);
        end
      end
    end
  end

  assign bank_pop = grant[BANKS-1:0];
  assign chunk_pop = grant[SOURCES-1:BANKS];
  assign bank_reserve = |grant[BANKS-1:0];

  always_comb begin
    next_chunk = 1'b0;
    next_has_slot = 1'b0;
    next_slot = '0;
    next_payload = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      next_payload = next_payload | ({50{grant[bank]}} & bank_data[bank]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      next_chunk = next_chunk | grant[BANKS + lane];
      next_has_slot = next_has_slot | (grant[BANKS + lane] & chunk_data[lane][45]);
      next_slot = next_slot | ({6{grant[BANKS + lane]}} & chunk_data[lane][44:39]);
      next_payload = next_payload | ({50{grant[BANKS + lane]}}
                   & {1'(lane), chunk_data[lane][7:0], chunk_data[lane][15:8],
                      10'b0, chunk_data[lane][29:16], chunk_data[lane][37:30], chunk_data[lane][38]});
    end
  end

  // MATCH STAGE REGISTER
  logic m1_clk;

  clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_chunk <= next_chunk;
    m1_has_slot <= next_has_slot;
    m1_slot <= next_slot;
    m1_payload <= next_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= |grant;
    end
  end

  // KEY MATCH
  // Chunk keys keep the pointer in the low 14 bits with zeros above, and share the comparators with the
  // invalidate, which runs in a cycle without a miss.
  assign m1_tenant = m1_payload[40:33];
  assign m1_key = m1_chunk ? {8'b0, m1_payload[22:9]} : m1_payload[32:11];
  assign m1_old = (m1_payload[0] != epoch);
  assign inv_process = inv_pending && !m1_valid;
  assign compare_tenant = inv_process ? inv_send_tenant : m1_tenant;
  assign compare_key = inv_process ? inv_send_arg : m1_key;

  for (genvar entry = 0; entry < MERGE_ENTRIES; entry++) begin : g_compare
    assign tenant_equal[entry] = (key_tenant[entry] == compare_tenant);
    assign low_equal[entry] = (key_value[entry][13:0] == compare_key[13:0]);
    assign high_equal[entry] = (key_value[entry][21:14] == compare_key[21:14]);
    assign joinable[entry] = live[entry] && !stale[entry] && !returned[entry]
                          && (chunk[entry] == m1_chunk)
                          && tenant_equal[entry] && low_equal[entry] && high_equal[entry];

    always_comb begin
      case (inv_send_scope)
        SCOPE_LINE:   in_scope[entry] = !chunk[entry] && tenant_equal[entry] && low_equal[entry] && high_equal[entry];
        SCOPE_CHUNK:  in_scope[entry] = chunk[entry] && tenant_equal[entry] && low_equal[entry];
        SCOPE_TENANT: in_scope[entry] = tenant_equal[entry];
        default:      in_scope[entry] = 1'b1;
      endcase
    end
  end

  assign check_tenant = compare_tenant;
  assign check_pointer = compare_key[13:0];
  assign check_clear = inv_process;
  assign check_scope = inv_send_scope;

  // DECISION
  // A chunk miss that finds its chunk in the CAM (or installing now) goes back to the chunk stage instead of
  // reading it a second time.
  assign usable = ~live & ~in_flight;
  assign m1_join = m1_valid && (joinable != '0);
  assign m1_replay = m1_valid && (joinable == '0) && m1_chunk && check_hit;
  assign m1_alloc = m1_valid && (joinable == '0) && !(m1_chunk && check_hit) && (!m1_chunk || ((usable != '0) && !line_turn));
  assign m1_park = m1_valid && (joinable == '0) && m1_chunk && !check_hit && ((usable == '0) || line_turn);

  assign waiter = m1_has_slot ? m1_slot : free_slot;
  assign take_free = m1_valid && !m1_has_slot;
  assign store_write = m1_valid;
  assign store_slot = waiter;
  assign store_payload = m1_payload;

  assign alloc_valid = m1_alloc;
  assign alloc_entry = lowest(usable);
  assign alloc_chunk = m1_chunk;
  assign alloc_tenant = m1_tenant;
  assign alloc_key = m1_key;

  always_comb begin
    join_last = '0;
    for (int entry = 0; entry < MERGE_ENTRIES; entry++) begin
      join_last = join_last | ({6{joinable[entry]}} & last[entry]);
    end
  end

  // LINKS
  // One next pointer is written a cycle: a join, a park or retry append, or a splice when no miss is there.
  assign splice_now = splice_pending && park_valid && !m1_valid;
  assign link_valid = m1_join || (m1_park && park_valid) || ((m1_replay || splice_now) && retry_nonempty);
  assign link_slot = m1_join ? join_last : (m1_park ? park_last : retry_last);
  assign link_next = m1_valid ? waiter : park_first;

  assign retry_valid = retry_nonempty && !(splice_pending && park_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      retry_nonempty <= 1'b0;
      splice_pending <= 1'b0;
    end else begin
      if (m1_park) begin
        park_valid <= 1'b1;
      end else if (splice_now) begin
        park_valid <= 1'b0;
      end
      if (m1_replay || splice_now) begin
        retry_nonempty <= 1'b1;
      end else if (retry_pop && (retry_first == retry_last)) begin
        retry_nonempty <= 1'b0;
      end
      splice_pending <= free_valid || read_done || (splice_pending && park_valid && m1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (m1_park) begin
      park_last <= waiter;
    end
    if (m1_park && !park_valid) begin
      park_first <= waiter;
    end
    if (m1_replay) begin
      retry_last <= waiter;
    end else if (splice_now) begin
      retry_last <= park_last;
    end
    if (m1_replay && !retry_nonempty) begin
      retry_first <= waiter;
    end else if (splice_now && !retry_nonempty) begin
      retry_first <= park_first;
    end else if (retry_pop) begin
      retry_first <= read_next;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < MERGE_ENTRIES; entry++) begin : g_entry
    logic                   alloc_here;
    logic                   key_clk;
    logic [TENANT_BITS-1:0] tenant;
    logic [LINE_BITS-1:0]   value;
    logic [5:0]             head;
    logic                   kind;

    assign alloc_here = m1_alloc && (alloc_entry == 5'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      tenant <= m1_tenant;
      value <= m1_key;
      head <= waiter;
      kind <= m1_chunk;
    end

    assign key_tenant[entry] = tenant;
    assign key_value[entry] = value;
    assign first[entry] = head;
    assign chunk[entry] = kind;

    always_ff @(posedge clk) begin
      if (alloc_here || (m1_join && joinable[entry])) begin
        last[entry] <= waiter;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[entry] <= 1'b0;
        stale[entry] <= 1'b0;
        issued[entry] <= 1'b0;
        returned[entry] <= 1'b0;
      end else if (alloc_here) begin
        live[entry] <= 1'b1;
        stale[entry] <= m1_old;
        issued[entry] <= 1'b0;
        returned[entry] <= 1'b0;
      end else if (free_valid && (free_entry == 5'(entry))) begin
        live[entry] <= 1'b0;
        stale[entry] <= 1'b0;
      end else begin
        if (inv_process && live[entry] && in_scope[entry]) begin
          stale[entry] <= 1'b1;
        end
        if (issue_valid && (issue_entry == 5'(entry))) begin
          issued[entry] <= 1'b1;
        end
        if (return_valid && (return_entry == 5'(entry))) begin
          returned[entry] <= 1'b1;
        end
      end
    end

    assign waiting[entry] = issued[entry] && !returned[entry];
    assign line_low[entry] = key_value[entry][0];
    assign line_bank[entry] = key_value[entry][1:0] ^ key_tenant[entry][1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usable_count <= '0;
    end else begin
      usable_count <= population(usable);
    end
  end

  // HEAD ENTRY
  assign head_first = first[head_entry];
  assign head_last = last[head_entry];
  assign head_tenant = key_tenant[head_entry];
  assign head_line = key_value[head_entry];

  // INVALIDATE
  // Stale marks, the CAM clear and the epoch change happen together in a cycle without a miss; the fill
  // bus invalidate follows on the next edge.
  logic inv_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pin_valid <= 1'b0;
    end else begin
      inv_pin_valid <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    inv_pin_scope <= inv_scope;
    inv_pin_tenant <= inv_tenant;
    inv_pin_arg <= inv_arg;
  end

  clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (inv_pin_valid),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_send_scope <= inv_pin_scope;
    inv_send_tenant <= inv_pin_tenant;
    inv_send_arg <= inv_pin_arg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      inv_send <= 1'b0;
      epoch <= 1'b0;
      inv_stale_busy <= 1'b0;
    end else begin
      inv_pending <= inv_pin_valid || (inv_pending && !inv_process);
      inv_send <= inv_process;
      if (inv_process) begin
        epoch <= !epoch;
      end
      inv_stale_busy <= |(live & stale);
    end
  end

endmodule
