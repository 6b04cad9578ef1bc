// Reference model of the route lookup engine: host tables, tenant state, table versions and expected results.
`timescale 1ns/1ps

package route_model_pkg;

  import route_pkg::*;

  // RESULTS
  typedef struct packed {
    logic [1:0]          status;
    logic [HOP_BITS-1:0] hop;
  } result_t;

  typedef struct {
    bit                     active;
    bit                     discard;        // accepted before a core reset, may return nothing
    logic [TENANT_BITS-1:0] tenant;
    logic [ADDR_BITS-1:0]   address;
    longint unsigned        accept_cycle;
    int unsigned            version_low;    // oldest table version the lookup may see
    bit                     may_be_enabled;
    bit                     may_be_disabled;
  } lookup_t;

  typedef struct {
    int unsigned         version;
    logic [15:0]         value;
  } entry_write_t;

  typedef struct {
    int unsigned         version;
    logic [13:0]         base;
    logic [HOP_BITS-1:0] default_hop;
  } tenant_write_t;

  localparam longint unsigned CHUNK_REGION = 64'd1 << 25;

  // ERROR REPORTING
  int unsigned error_count = 0;
  int unsigned error_print_limit = 20;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // ENTRY ENCODING
  function automatic logic [15:0] hop_entry(logic [13:0] value);
    logic [15:0] entry;
    entry = {1'b0, value, 1'b0};
    entry[0] = ^entry[15:1];
    return entry;
  endfunction

  function automatic logic [15:0] flagged_entry(logic [13:0] value);
    logic [15:0] entry;
    entry = {1'b1, value, 1'b0};
    entry[0] = ^entry[15:1];
    return entry;
  endfunction

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned hash;
    hash = value;
    hash = hash ^ (hash >> 33);
    hash = hash * 64'hff51afd7ed558ccd;
    hash = hash ^ (hash >> 33);
    hash = hash * 64'hc4ceb9fe1a85ec53;
    hash = hash ^ (hash >> 33);
    return hash;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_HOP:      return "HOP";
      STATUS_DISABLED: return "DISABLED";
      STATUS_MEMORY:   return "MEMORY";
      default:         return "TABLE";
    endcase
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("%s/%0d", status_name(result.status), result.hop);
  endfunction

  // TABLE CONTENT PROFILE
  class table_profile;
    int unsigned pointer_percent      = 25;
    int unsigned zero_percent         = 5;
    int unsigned parity_percent       = 0;
    int unsigned pointer_first        = 0;
    int unsigned pointer_count        = 8;
    int unsigned chunk_flag_percent   = 0;
    int unsigned chunk_zero_percent   = 5;
    int unsigned chunk_parity_percent = 0;
    int unsigned line_error_permille  = 0;
    int unsigned chunk_error_permille = 0;
    bit          chunk_error_every_beat;        // a failed chunk answers every beat with an error
  endclass

  // HOST MEMORY
  // Content is generated from the address unless the host wrote the entry. Every write is kept with
  // its table version, so an entry can be read as it stood at any version.
  class host_memory;
    int unsigned                    seed;
    int unsigned                    version;
    table_profile                   profiles [$];
    int unsigned                    profile_of_base [int];
    entry_write_t                   writes [longint unsigned][$];

    function new(int unsigned seed);
      table_profile standard;
      standard = new();
      this.seed = seed;
      profiles.push_back(standard);
    endfunction

    function int unsigned add_profile(table_profile profile);
      profiles.push_back(profile);
      return profiles.size() - 1;
    endfunction

    function void use_profile(logic [13:0] base, int unsigned index);
      profile_of_base[int'(base)] = index;
    endfunction

    function table_profile profile_at(logic [39:0] address);
      int base;
      base = int'(address[39:26]);
      if (profile_of_base.exists(base)) begin
        return profiles[profile_of_base[base]];
      end
      return profiles[0];
    endfunction

    function logic [15:0] generated(logic [39:0] address);
      table_profile    profile;
      longint unsigned hash;
      int unsigned     pick;
      logic [13:0]     value;
      profile = profile_at(address);
      hash = mix({25'b0, address[39:1]} ^ ({32'b0, seed} << 40));
      pick = int'(hash % 100);
      value = 14'(1 + (hash >> 20) % 16383);
      if (address[25] == 1'b0) begin
        if (pick < profile.pointer_percent) begin
          return flagged_entry(14'(profile.pointer_first + (hash >> 40) % profile.pointer_count));
        end
        pick -= profile.pointer_percent;
        if (pick < profile.zero_percent) begin
          return hop_entry(14'd0);
        end
        pick -= profile.zero_percent;
        if (pick < profile.parity_percent) begin
          return hop_entry(value) ^ 16'h0001;
        end
        return hop_entry(value);
      end
      if (pick < profile.chunk_flag_percent) begin
        return flagged_entry(value);
      end
      pick -= profile.chunk_flag_percent;
      if (pick < profile.chunk_zero_percent) begin
        return hop_entry(14'd0);
      end
      pick -= profile.chunk_zero_percent;
      if (pick < profile.chunk_parity_percent) begin
        return hop_entry(value) ^ 16'h0100;
      end
      return hop_entry(value);
    endfunction

    function logic [15:0] entry(logic [39:0] address, int unsigned at_version);
      longint unsigned key;
      key = {24'b0, address[39:1], 1'b0};
      if (writes.exists(key)) begin
        for (int i = writes[key].size() - 1; i >= 0; i--) begin
          if (writes[key][i].version <= at_version) begin
            return writes[key][i].value;
          end
        end
      end
      return generated(address);
    endfunction

    function void write(logic [39:0] address, logic [15:0] value);
      longint unsigned key;
      entry_write_t    record;
      key = {24'b0, address[39:1], 1'b0};
      record.version = version;
      record.value = value;
      writes[key].push_back(record);
    endfunction

    // One 16-byte beat of the current tables, as the memory network returns it.
    function logic [127:0] beat(logic [39:0] address);
      logic [127:0] data;
      logic [39:0]  aligned;
      aligned = {address[39:4], 4'b0};
      for (int k = 0; k < 8; k++) begin
        data[16*k +: 16] = entry(aligned + 40'(2 * k), version);
      end
      return data;
    endfunction

    function bit line_error(logic [39:0] line_address);
      table_profile    profile;
      longint unsigned hash;
      profile = profile_at(line_address);
      if (profile.line_error_permille == 0) begin
        return 1'b0;
      end
      hash = mix({24'b0, line_address[39:3], 3'b0} ^ 64'h5bd1e995_0000_0000 ^ {32'b0, seed});
      return (hash % 1000) < profile.line_error_permille;
    endfunction

    // Beat number of the chunk read that carries an error response, or -1.
    function int chunk_error_beat(logic [39:0] chunk_address);
      table_profile    profile;
      longint unsigned hash;
      profile = profile_at(chunk_address);
      if (profile.chunk_error_permille == 0) begin
        return -1;
      end
      hash = mix({24'b0, chunk_address[39:9], 9'b0} ^ 64'h1b873593_0000_0000 ^ {32'b0, seed});
      if ((hash % 1000) < profile.chunk_error_permille) begin
        return int'((hash >> 24) % 32);
      end
      return -1;
    endfunction

    function bit chunk_error_every_beat(logic [39:0] chunk_address);
      return profile_at(chunk_address).chunk_error_every_beat;
    endfunction
  endclass

  // ENGINE MODEL
  // A table change opens a new version. Lookups accepted after the change reported done see only that
  // version or later ones. Each result must equal the result of one single version, never a mix.
  class route_model;
    host_memory       memory;
    int unsigned      version;
    int unsigned      done_version;
    bit               change_open;
    tenant_write_t    tenant_log [int][$];
    bit               enable_final [256];
    bit               enable_on [256];
    bit               enable_off [256];
    longint unsigned  enable_settle [256];

    // MEMORY ERROR FLAG
    // Edges are counts of clk rising edges. An error beat taken at edge B shows from B + 2. A cut drops
    // every beat taken before its value, from the edge at which it holds: an accepted command at A drops
    // beats before A from A + 1, and a core reset drops those before H + 2 from R + 3.
    localparam longint unsigned NEVER = 64'hffff_ffff_ffff_ffff;

    longint unsigned  error_beats [$];
    longint unsigned  cut_edges [$];
    longint unsigned  cut_values [$];

    function new(host_memory memory);
      this.memory = memory;
      enable_reset();
      cut_edges.push_back(0);
      cut_values.push_back(NEVER);
    endfunction

    function void error_beat(longint unsigned edge_number);
      error_beats.push_back(edge_number);
      while (error_beats.size() > 2 && error_beats[1] + 200 < edge_number) begin
        void'(error_beats.pop_front());
      end
    endfunction

    function void add_cut(longint unsigned from_edge, longint unsigned value);
      cut_edges.push_back(from_edge);
      cut_values.push_back(value);
      while (cut_edges.size() > 2 && cut_edges[1] + 200 < from_edge) begin
        void'(cut_edges.pop_front());
        void'(cut_values.pop_front());
      end
    endfunction

    function void command_accepted(longint unsigned accept_edge);
      add_cut(accept_edge + 1, accept_edge);
    endfunction

    function void core_reset_started(longint unsigned first_low);
      add_cut(first_low + 3, NEVER);
    endfunction

    function void core_reset_ended(longint unsigned first_high);
      cut_values[$] = first_high + 2;
    endfunction

    function bit mem_error_at(longint unsigned edge_number);
      longint unsigned cut;
      cut = 0;
      foreach (cut_edges[i]) begin
        if (cut_edges[i] <= edge_number) begin
          cut = cut_values[i];
        end
      end
      for (int i = error_beats.size() - 1; i >= 0; i--) begin
        if (error_beats[i] + 2 <= edge_number) begin
          return error_beats[i] >= cut;
        end
      end
      return 1'b0;
    endfunction

    // Values the flag may show to a STATUS read formed between two edges. A beat that shows one edge
    // early is allowed for, since the bench cannot see the cycle in which the response is formed.
    function void mem_error_range(longint unsigned first, longint unsigned last, output bit may_clear, output bit may_set);
      may_clear = 1'b0;
      may_set = 1'b0;
      for (longint unsigned t = (first > 0) ? first - 1 : 0; t <= last; t++) begin
        if (mem_error_at(t)) begin
          may_set = 1'b1;
        end else begin
          may_clear = 1'b1;
        end
      end
    endfunction

    // The last error beat that shows at the edge, or NEVER.
    function longint unsigned last_error_beat(longint unsigned edge_number = NEVER);
      for (int i = error_beats.size() - 1; i >= 0; i--) begin
        if (error_beats[i] + 2 <= edge_number || edge_number == NEVER) begin
          return error_beats[i];
        end
      end
      return NEVER;
    endfunction

    // TABLE CHANGES
    function void open_change();
      if (change_open) begin
        fail("bench: table change opened twice");
      end
      change_open = 1'b1;
      version++;
      memory.version = version;
    endfunction

    function void close_change();
      change_open = 1'b0;
      done_version = version;
    endfunction

    // Lookups accepted after the command's write response already see the open change.
    function void command_written();
      done_version = version;
    endfunction

    function void write_entry(logic [39:0] address, logic [15:0] value);
      if (!change_open) begin
        fail("bench: table entry written outside a change");
      end
      memory.write(address, value);
    endfunction

    function void write_tenant(int tenant, logic [13:0] base, logic [HOP_BITS-1:0] default_hop);
      tenant_write_t record;
      record.version = version;
      record.base = base;
      record.default_hop = default_hop;
      tenant_log[tenant].push_back(record);
    endfunction

    function bit tenant_at(int tenant, int unsigned at_version, output tenant_write_t record);
      if (tenant_log.exists(tenant)) begin
        for (int i = tenant_log[tenant].size() - 1; i >= 0; i--) begin
          if (tenant_log[tenant][i].version <= at_version) begin
            record = tenant_log[tenant][i];
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function logic [39:0] region(int tenant, int unsigned at_version);
      tenant_write_t record;
      void'(tenant_at(tenant, at_version, record));
      return {record.base, 26'b0};
    endfunction

    function logic [39:0] entry_address(int tenant, logic [31:0] address, int unsigned at_version);
      return region(tenant, at_version) + {15'b0, address[31:8], 1'b0};
    endfunction

    function logic [39:0] chunk_address(int tenant, logic [13:0] pointer, int unsigned at_version);
      return region(tenant, at_version) + 40'(CHUNK_REGION) + {17'b0, pointer, 9'b0};
    endfunction

    // EXPECTED RESULT
    function result_t expected(int tenant, logic [31:0] address, int unsigned at_version, output bit chunk_level);
      tenant_write_t record;
      result_t       result;
      logic [39:0]   base;
      logic [39:0]   chunk;
      logic [15:0]   entry;
      chunk_level = 1'b0;
      result.status = STATUS_HOP;
      result.hop = '0;
      if (!tenant_at(tenant, at_version, record)) begin
        result.status = STATUS_DISABLED;
        return result;
      end
      base = {record.base, 26'b0};
      if (memory.line_error(base + {15'b0, address[31:10], 3'b0})) begin
        result.status = STATUS_MEMORY;
        return result;
      end
      entry = memory.entry(base + {15'b0, address[31:8], 1'b0}, at_version);
      if (^entry) begin
        result.status = STATUS_TABLE;
        return result;
      end
      if (!entry[15]) begin
        result.hop = (entry[14:1] == '0) ? record.default_hop : entry[14:1];
        return result;
      end
      chunk_level = 1'b1;
      chunk = base + 40'(CHUNK_REGION) + {17'b0, entry[14:1], 9'b0};
      if (memory.chunk_error_beat(chunk) >= 0) begin
        result.status = STATUS_MEMORY;
        return result;
      end
      entry = memory.entry(chunk + {31'b0, address[7:0], 1'b0}, at_version);
      if ((^entry) || entry[15]) begin
        result.status = STATUS_TABLE;
        return result;
      end
      result.hop = (entry[14:1] == '0) ? record.default_hop : entry[14:1];
      return result;
    endfunction

    // TENANT ENABLES
    // A write may act on lookups accepted from the cycle it is driven until shortly after its response.
    function void enable_reset();
      for (int t = 0; t < 256; t++) begin
        enable_final[t] = 1'b0;
        enable_on[t] = 1'b0;
        enable_off[t] = 1'b1;
        enable_settle[t] = 0;
      end
    endfunction

    function void enable_write_start(int word, logic [31:0] bits);
      for (int i = 0; i < 32; i++) begin
        if (bits[i]) begin
          enable_on[32 * word + i] = 1'b1;
        end else begin
          enable_off[32 * word + i] = 1'b1;
        end
        enable_settle[32 * word + i] = 64'hffff_ffff_ffff_ffff;
      end
    endfunction

    function void enable_write_end(int word, logic [31:0] bits, longint unsigned cycle);
      for (int i = 0; i < 32; i++) begin
        enable_final[32 * word + i] = bits[i];
        enable_settle[32 * word + i] = cycle + 2;
      end
    endfunction

    function void enable_state(int tenant, longint unsigned cycle, output bit may_be_enabled, output bit may_be_disabled);
      if (cycle >= enable_settle[tenant]) begin
        enable_on[tenant] = enable_final[tenant];
        enable_off[tenant] = !enable_final[tenant];
      end
      may_be_enabled = enable_on[tenant];
      may_be_disabled = enable_off[tenant];
    endfunction

    // RESULT CHECK
    function bit accepts(lookup_t lookup, result_t seen, output bit chunk_level, output string allowed);
      result_t result;
      bit      level;
      allowed = "";
      chunk_level = 1'b0;
      if (lookup.may_be_disabled) begin
        if (seen.status == STATUS_DISABLED && seen.hop == '0) begin
          return 1'b1;
        end
        allowed = {allowed, " DISABLED/0"};
      end
      if (lookup.may_be_enabled) begin
        for (int unsigned v = lookup.version_low; v <= version; v++) begin
          result = expected(int'(lookup.tenant), lookup.address, v, level);
          if (result == seen) begin
            chunk_level = level;
            return 1'b1;
          end
          allowed = {allowed, $sformatf(" %s(v%0d)", result_text(result), v)};
        end
      end
      return 1'b0;
    endfunction
  endclass

  // MEMORY NETWORK SETTINGS
  class memory_settings;
    int unsigned latency_min       = 8;
    int unsigned latency_max       = 40;
    int unsigned long_percent      = 0;     // reads that take latency_long_min to latency_long_max
    int unsigned latency_long_min  = 200;
    int unsigned latency_long_max  = 600;
    int unsigned ar_stall_percent  = 5;     // chance per cycle that a stall stretch starts
    int unsigned ar_stall_max      = 8;
    int unsigned r_idle_percent    = 5;
    bit          interleave        = 1'b1;
    bit          ar_hold;                   // ARREADY held low
    bit          r_hold;                    // no read data returned
    bit          check_merge;               // a second read of an address still being read is an error
    logic [1:0]  error_response    = 2'b10; // SLVERR, or DECERR
    bit          r_ready_only;              // a beat is offered only for an edge where mem_rready is high
    longint unsigned beat_edge;             // while not zero, the one held beat offered, for this clk edge
  endclass

  // SHARED OBJECTS
  host_memory      memory;
  route_model      model;
  memory_settings  settings;

  // Addresses of reads the memory network has accepted and not finished, with their count.
  int unsigned     reads_in_flight [longint unsigned];

endpackage
