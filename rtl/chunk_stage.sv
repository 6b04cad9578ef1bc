// Chunk pipeline: admission, CAM match, chunk store read and the result ports.
module chunk_stage
  import route_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // POINTERS FROM THE LANE INPUTS
  input  logic [LANES-1:0]                  top_valid,
  input  logic [LANES-1:0][38:0]            top_data,       // {epoch, addr_low, pointer, tenant, id}
  output logic [LANES-1:0]                  top_take,

  // WALK REGISTER
  input  logic                              walk_valid,
  input  logic                              walk_replay,    // 1: replay into the pipeline, 0: result
  input  logic                              walk_lane,
  input  logic [ID_BITS-1:0]                walk_id,
  input  logic                              walk_epoch,
  input  logic [1:0]                        walk_status,
  input  logic [HOP_BITS-1:0]               walk_value,     // next hop of a result, pointer of a replay
  input  logic [TENANT_BITS-1:0]            walk_tenant,
  input  logic [7:0]                        walk_addr_low,
  input  logic                              walk_forced,
  input  logic [4:0]                        walk_chunk_slot,
  input  logic [5:0]                        walk_waiter,
  output logic                              walk_take,

  // CAM LOOKUPS
  output logic [LANES-1:0][TENANT_BITS-1:0] lookup_tenant,
  output logic [LANES-1:0][HOP_BITS-1:0]    lookup_pointer,
  input  logic [LANES-1:0]                  lookup_hit,
  input  logic [LANES-1:0][4:0]             lookup_slot,

  // WAITER SLOTS
  input  logic [6:0]                        spare,          // free waiter slots not yet reserved
  output logic [LANES-1:0]                  reserve,
  output logic [LANES-1:0]                  unreserve,
  output logic [LANES-1:0]                  free_valid,
  output logic [LANES-1:0][5:0]             free_slot,

  // CHUNK MISSES
  output logic [LANES-1:0]                  miss_valid,
  output logic [LANES-1:0][45:0]            miss_data,      // {has_slot, waiter, epoch, addr_low, pointer, tenant, id}
  input  logic [LANES-1:0]                  miss_pop,

  // CHUNK WRITES
  input  logic                              beat_valid,     // a beat that may be written two edges later
  input  logic [1:0]                        beat_pair,
  input  logic                              write_valid,
  input  logic [1:0]                        write_pair,
  input  logic [7:0]                        write_row,
  input  logic [127:0]                      write_data,

  // RESULT PINS
  output logic [LANES-1:0]                  result_valid,
  output logic [LANES-1:0][ID_BITS-1:0]     result_id,
  output logic [LANES-1:0][HOP_BITS-1:0]    result_hop,
  output logic [LANES-1:0][1:0]             result_status,
  output logic [LANES-1:0]                  result_epoch,
  input  logic [LANES-1:0]                  result_credit
);

  localparam int MISS_DEPTH = 2;
  localparam int CREDIT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);

  logic                   lane_priority;
  logic [38:0]            walk_request;
  logic [LANES-1:0]       replay_here;
  logic [LANES-1:0]       result_here;
  logic [LANES-1:0]       top_here;
  logic [LANES-1:0][38:0] candidate;
  logic [LANES-1:0]       candidate_forced;
  logic [LANES-1:0]       candidate_ready;
  logic [LANES-1:0]       admit;
  logic [LANES-1:0]       dispatch;
  logic                   clash;
  logic                   lane0_loses;

  logic [LANES-1:0]       credit_pin;
  logic [LANES-1:0][CREDIT_BITS-1:0] credits;

  logic [LANES-1:0]       match_valid;
  logic [LANES-1:0][38:0] match_request;
  logic [LANES-1:0]       match_top;
  logic [LANES-1:0]       match_forced;
  logic [LANES-1:0]       match_hit;
  logic [LANES-1:0][4:0]  match_slot;
  logic [LANES-1:0][5:0]  match_waiter;
  logic [LANES-1:0][1:0]  miss_count;

  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0][2:0]  read_macro;
  logic [LANES-1:0][1:0]  read_entry;
  logic [LANES-1:0][ID_BITS-1:0] read_id;
  logic [LANES-1:0]       read_epoch;
  logic [LANES-1:0]       read_has_slot;
  logic [LANES-1:0][5:0]  read_waiter;

  logic [63:0]            macro_data [8];

  // ADMISSION
  // A walk item owns its lane: a replay goes ahead of the top, and a result waiting for the port holds the
  // lane empty until the pipeline ahead of it has drained.
  assign walk_request = {walk_epoch, walk_addr_low, walk_value, walk_tenant, walk_id};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_admit
    logic       credit_ok;
    logic       miss_ok;
    logic       write_ok;
    logic       spare_ok;
    logic [1:0] miss_used;

    assign replay_here[lane] = walk_valid && walk_replay && (walk_lane == 1'(lane));
    assign result_here[lane] = walk_valid && !walk_replay && (walk_lane == 1'(lane));
    assign top_here[lane] = top_valid[lane] && !(walk_valid && (walk_lane == 1'(lane)));
    assign candidate[lane] = replay_here[lane] ? walk_request : top_data[lane];
    assign candidate_forced[lane] = replay_here[lane] && walk_forced;

    assign lookup_tenant[lane] = candidate[lane][15:8];
    assign lookup_pointer[lane] = candidate[lane][29:16];

    // Everything that could stop an item after this point is checked here, so the pipeline never stalls.
    assign credit_ok = (credits[lane] != '0);
    assign miss_used = miss_count[lane] + ((match_valid[lane] && !match_forced[lane]) ? 2'd1 : 2'd0);
    assign miss_ok = candidate_forced[lane] || (miss_used < 2'(MISS_DEPTH));
    assign write_ok = !(beat_valid && (beat_pair == candidate[lane][34:33]));
    assign spare_ok = replay_here[lane] || (spare >= ((lane_priority == 1'(lane)) ? 7'd2 : 7'd3));
    assign candidate_ready[lane] = (replay_here[lane] || top_here[lane]) && credit_ok && miss_ok && write_ok && spare_ok;

    assign dispatch[lane] = result_here[lane] && !read_valid[lane] && credit_ok;
  end

  // Two lanes on one macro: a replay wins, else the lane without priority waits.
  assign clash = candidate_ready[0] && candidate_ready[1] && (candidate[0][34:32] == candidate[1][34:32]);
  assign lane0_loses = replay_here[1] || (!replay_here[0] && lane_priority);
  assign admit[0] = candidate_ready[0] && !(clash && lane0_loses);
  assign admit[1] = candidate_ready[1] && !(clash && !lane0_loses);

  assign top_take = admit & top_here;
  assign reserve = top_take;
  assign walk_take = walk_valid && (walk_replay ? admit[walk_lane] : dispatch[walk_lane]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_priority <= 1'b0;
    end else begin
      lane_priority <= !lane_priority;
    end
  end

  // RESULT CREDITS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic returned;

    assign returned = match_valid[lane] && !match_hit[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_pin[lane] <= 1'b0;
        credits[lane] <= CREDIT_BITS'(RESULT_FIFO_DEPTH);
      end else begin
        credit_pin[lane] <= result_credit[lane];
        credits[lane] <= credits[lane]
                       + CREDIT_BITS'(credit_pin[lane])
                       + CREDIT_BITS'(returned)
                       - CREDIT_BITS'(admit[lane])
                       - CREDIT_BITS'(dispatch[lane]);
      end
    end
  end

  // CAM MATCH REGISTER
  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    logic        match_clk;
    logic [38:0] request;
    logic        top;
    logic        forced;
    logic        cam_hit;
    logic [4:0]  cam_slot;
    logic [4:0]  forced_slot;
    logic [5:0]  waiter;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (admit[lane]),
      .test_enable (scan_en),
      .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
      request <= candidate[lane];
      top <= !replay_here[lane];
      forced <= candidate_forced[lane];
      cam_hit <= lookup_hit[lane];
      cam_slot <= lookup_slot[lane];
      forced_slot <= walk_chunk_slot;
      waiter <= walk_waiter;
    end

    assign match_request[lane] = request;
    assign match_top[lane] = top;
    assign match_forced[lane] = forced;
    // The forced slot of a replay is chosen after the register, off the path through the CAM.
    assign match_hit[lane] = forced || cam_hit;
    assign match_slot[lane] = forced ? forced_slot : cam_slot;
    assign match_waiter[lane] = waiter;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        match_valid[lane] <= 1'b0;
      end else begin
        match_valid[lane] <= admit[lane];
      end
    end

    assign unreserve[lane] = match_valid[lane] && match_hit[lane] && match_top[lane];
  end

  // CHUNK MISS QUEUES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_miss
    queue #(
      .WIDTH (46),
      .DEPTH (MISS_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (match_valid[lane] && !match_hit[lane]),
      .push_data  ({!match_top[lane], match_waiter[lane], match_request[lane]}),
      .pop        (miss_pop[lane]),
      .head_valid (miss_valid[lane]),
      .head_data  (miss_data[lane]),
      .count      (miss_count[lane])
    );
  end

  // CHUNK STORE
  // Slot c, entry e sits in macro e[4:2], row {c, e[7:5]}; a beat writes two macros of one row pair.
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic       write_here;
    logic       read0_here;
    logic       read1_here;
    logic [7:0] address;

    assign write_here = write_valid && (write_pair == 2'(macro >> 1));
    assign read0_here = match_valid[0] && match_hit[0] && (match_request[0][34:32] == 3'(macro));
    assign read1_here = match_valid[1] && match_hit[1] && (match_request[1][34:32] == 3'(macro));

    always_comb begin
      if (write_here) begin
        address = write_row;
      end else if (read0_here) begin
        address = {match_slot[0], match_request[0][37:35]};
      end else begin
        address = {match_slot[1], match_request[1][37:35]};
      end
    end

    sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (write_here || read0_here || read1_here),
      .write      (write_here),
      .address    (address),
      .write_data (write_data[64 * (macro % 2) +: 64]),
      .read_data  (macro_data[macro])
    );
  end

  // READ STAGE REGISTER
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic               read_clk;
    logic [2:0]         macro;
    logic [1:0]         entry;
    logic [ID_BITS-1:0] id;
    logic               epoch;
    logic               has_slot;
    logic [5:0]         waiter;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (match_valid[lane] && match_hit[lane]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      macro <= match_request[lane][34:32];
      entry <= match_request[lane][31:30];
      id <= match_request[lane][7:0];
      epoch <= match_request[lane][38];
      has_slot <= !match_top[lane];
      waiter <= match_waiter[lane];
    end

    assign read_macro[lane] = macro;
    assign read_entry[lane] = entry;
    assign read_id[lane] = id;
    assign read_epoch[lane] = epoch;
    assign read_has_slot[lane] = has_slot;
    assign read_waiter[lane] = waiter;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[lane] <= 1'b0;
      end else begin
        read_valid[lane] <= match_valid[lane] && match_hit[lane];
      end
    end
  end

  // RESULT REGISTERS
  // A chunk hit owns the port; a walk result takes it in a cycle without one.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    logic [63:0]          row;
    logic [15:0]          entry;
    logic                 table_error;
    logic [1:0]           status;
    logic [HOP_BITS-1:0]  hop;
    logic                 result_clk;
    logic [ID_BITS-1:0]   id_q;
    logic [HOP_BITS-1:0]  hop_q;
    logic [1:0]           status_q;
    logic                 epoch_q;

    assign row = macro_data[read_macro[lane]];
    assign entry = row[16 * read_entry[lane] +: 16];
    assign table_error = entry[15] || (^entry);
    assign status = table_error ? STATUS_TABLE : STATUS_HOP;
    assign hop = table_error ? '0 : entry[14:1];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid[lane] || dispatch[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (read_valid[lane]) begin
        id_q <= read_id[lane];
        hop_q <= hop;
        status_q <= status;
        epoch_q <= read_epoch[lane];
      end else begin
        id_q <= walk_id;
        hop_q <= walk_value;
        status_q <= walk_status;
        epoch_q <= walk_epoch;
      end
    end

    assign result_id[lane] = id_q;
    assign result_hop[lane] = hop_q;
    assign result_status[lane] = status_q;
    assign result_epoch[lane] = epoch_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid[lane] <= 1'b0;
      end else begin
        result_valid[lane] <= read_valid[lane] || dispatch[lane];
      end
    end

    // The waiter slot is freed as its result leaves.
    assign free_valid[lane] = read_valid[lane] ? read_has_slot[lane] : dispatch[lane];
    assign free_slot[lane] = read_valid[lane] ? read_waiter[lane] : walk_waiter;
  end

endmodule
