// Fill engine: tenant reads, read addresses, returned data, chunk installs and the fill bus.
module fill_engine
  import route_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ALLOCATIONS
  input  logic                     alloc_valid,
  input  logic [4:0]               alloc_entry,
  input  logic                     alloc_chunk,
  input  logic [TENANT_BITS-1:0]   alloc_tenant,
  input  logic [LINE_BITS-1:0]     alloc_key,
  output logic [2:0]               address_count,

  // ENTRY EVENTS
  output logic                     issue_valid,
  output logic [4:0]               issue_entry,
  output logic                     return_valid,
  output logic [4:0]               return_entry,
  output logic                     free_valid,
  output logic [4:0]               free_entry,
  output logic                     read_done,
  input  logic [MERGE_ENTRIES-1:0] waiting,
  input  logic [MERGE_ENTRIES-1:0] stale,
  input  logic [MERGE_ENTRIES-1:0] chunk,
  input  logic [MERGE_ENTRIES-1:0] line_low,
  input  logic [MERGE_ENTRIES-1:0][1:0] line_bank,
  output logic [4:0]               head_entry,
  input  logic [TENANT_BITS-1:0]   head_tenant,
  input  logic [LINE_BITS-1:0]     head_line,

  // INVALIDATE
  input  logic                     inv_send,
  input  logic [1:0]               inv_scope,
  input  logic [TENANT_BITS-1:0]   inv_tenant,
  input  logic [LINE_BITS-1:0]     inv_arg,
  output logic                     inv_ack,

  // TENANT PINS
  output logic                     tenant_valid,
  output logic [TENANT_BITS-1:0]   tenant_index,
  input  logic                     tenant_rsp_valid,
  input  logic [13:0]              tenant_rsp_base,
  input  logic [HOP_BITS-1:0]      tenant_rsp_default,

  // READ MASTER
  output logic                     ar_load,
  output logic [39:0]              ar_addr,
  output logic [4:0]               ar_id,
  output logic                     ar_chunk,
  input  logic                     ar_ready,
  input  logic                     beat_valid,
  input  logic [127:0]             beat_data,
  input  logic [4:0]               beat_id,
  input  logic                     beat_error,
  input  logic                     beat_last,
  input  logic                     rready,
  output logic                     ready_ok,

  // CHUNK CAM
  output logic                     cam_allocate,
  output logic [TENANT_BITS-1:0]   cam_tenant,
  output logic [HOP_BITS-1:0]      cam_pointer,
  input  logic [4:0]               cam_slot,
  output logic                     install_valid,
  output logic [4:0]               install_slot,
  output logic                     release_valid,
  output logic [4:0]               release_slot,

  // CHUNK STORE
  output logic                     beat_write,
  output logic [1:0]               beat_pair,
  output logic                     write_valid,
  output logic [1:0]               write_pair,
  output logic [7:0]               write_row,
  output logic [127:0]             write_data,

  // RETURN QUEUE HEAD
  output logic                     head_valid,
  output logic                     head_chunk,
  output logic [4:0]               head_slot,
  output logic                     head_error,
  output logic [63:0]              head_data,
  output logic                     head_pop,
  input  logic                     walk_done,

  // FILL BUS PINS
  input  logic [BANKS-1:0]         bank_credit,
  output logic [BANKS-1:0]         fill_valid,
  output logic                     fill_inv,
  output logic [1:0]               fill_scope,
  output logic [TENANT_BITS-1:0]   fill_tenant,
  output logic [LINE_BITS-1:0]     fill_line,
  output logic [63:0]              fill_data
);

  localparam int ROWS = TENANT_READS;
  localparam int RETURN_DEPTH = 4;
  localparam int FILL_CREDIT_BITS = $clog2(FILL_BUFFER_ENTRIES + 1);

  // ADDRESS QUEUE
  logic [4:0]             row_entry [ROWS];
  logic                   row_chunk [ROWS];
  logic [TENANT_BITS-1:0] row_tenant [ROWS];
  logic [LINE_BITS-1:0]   row_key [ROWS];
  logic [13:0]            row_base [ROWS];
  logic [1:0]             push_pointer;
  logic [1:0]             send_pointer;
  logic [1:0]             answer_pointer;
  logic [1:0]             load_pointer;
  logic [2:0]             unsent;
  logic [2:0]             unanswered;
  logic [2:0]             answered;
  logic                   send;
  logic                   rsp_valid;
  logic [13:0]            rsp_base;
  logic [HOP_BITS-1:0]    rsp_default;

  // ENTRY DATA
  logic [HOP_BITS:0]      default_entry [MERGE_ENTRIES];   // {default hop, parity}
  logic [4:0]             slot [MERGE_ENTRIES];
  logic [4:0]             beat [MERGE_ENTRIES];
  logic [MERGE_ENTRIES-1:0] error;

  // BEATS
  logic                   owned;
  logic                   error_any;
  logic [4:0]             beat_count;
  logic [HOP_BITS:0]      beat_default;
  logic [127:0]           substituted;
  logic [63:0]            line_data;
  logic                   stage_valid;
  logic                   stage_last;
  logic [4:0]             stage_entry;

  // RETURN QUEUE
  logic [77:0]            return_head;
  logic [2:0]             return_count;
  logic                   head_walked;
  logic                   head_filled;
  logic                   fill_needed;
  logic [1:0]             fill_bank;
  logic                   send_fill;
  logic                   drop_fill;
  logic [FILL_CREDIT_BITS-1:0] fill_credits [BANKS];

  // ADDRESS QUEUE
  // Tenant reads go out in allocation order and their answers come back in the same order, so one ring of
  // TENANT_READS rows holds every read between allocation and the address register.
  assign address_count = unsent + unanswered + answered;
  assign send = (unsent != '0);
  assign ar_load = (answered != '0) && ar_ready;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                   push_clk;
    logic                   answer_clk;
    logic [4:0]             entry;
    logic                   kind;
    logic [TENANT_BITS-1:0] tenant;
    logic [LINE_BITS-1:0]   key;
    logic [13:0]            base;

    clock_gate u_push_gate (
      .clk         (clk),
      .enable      (alloc_valid && (push_pointer == 2'(row))),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk) begin
      entry <= alloc_entry;
      kind <= alloc_chunk;
      tenant <= alloc_tenant;
      key <= alloc_key;
    end

    assign row_entry[row] = entry;
    assign row_chunk[row] = kind;
    assign row_tenant[row] = tenant;
    assign row_key[row] = key;

    clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (rsp_valid && (answer_pointer == 2'(row))),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      base <= rsp_base;
    end

    assign row_base[row] = base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      send_pointer <= '0;
      answer_pointer <= '0;
      load_pointer <= '0;
      unsent <= '0;
      unanswered <= '0;
      answered <= '0;
      tenant_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      push_pointer <= push_pointer + (alloc_valid ? 2'd1 : 2'd0);
      send_pointer <= send_pointer + (send ? 2'd1 : 2'd0);
      answer_pointer <= answer_pointer + (rsp_valid ? 2'd1 : 2'd0);
      load_pointer <= load_pointer + (ar_load ? 2'd1 : 2'd0);
      unsent <= unsent + (alloc_valid ? 3'd1 : 3'd0) - (send ? 3'd1 : 3'd0);
      unanswered <= unanswered + (send ? 3'd1 : 3'd0) - (rsp_valid ? 3'd1 : 3'd0);
      answered <= answered + (rsp_valid ? 3'd1 : 3'd0) - (ar_load ? 3'd1 : 3'd0);
      tenant_valid <= send;
      rsp_valid <= tenant_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    tenant_index <= row_tenant[send_pointer];
    rsp_base <= tenant_rsp_base;
    rsp_default <= tenant_rsp_default;
  end

  // READ ADDRESS
  // The region base has 26 zero bits below it, so both address forms are plain concatenations.
  always_comb begin
    if (row_chunk[load_pointer]) begin
      ar_addr = {row_base[load_pointer], 1'b1, 2'b00, row_key[load_pointer][13:0], 9'b0};
    end else begin
      ar_addr = {row_base[load_pointer], 1'b0, row_key[load_pointer], 3'b0};
    end
  end

  assign ar_id = row_entry[load_pointer];
  assign ar_chunk = row_chunk[load_pointer];
  assign issue_valid = ar_load;
  assign issue_entry = row_entry[load_pointer];

  // A chunk slot is taken as the read is issued, which clears its CAM entry.
  assign cam_allocate = ar_load && row_chunk[load_pointer];
  assign cam_tenant = row_tenant[load_pointer];
  assign cam_pointer = row_key[load_pointer][13:0];

  // ENTRY DATA
  for (genvar entry = 0; entry < MERGE_ENTRIES; entry++) begin : g_entry
    logic              default_clk;
    logic [HOP_BITS:0] hop;
    logic              issue_here;
    logic              beat_here;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_valid && (row_entry[answer_pointer] == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (default_clk)
    );

    always_ff @(posedge default_clk) begin
      hop <= {rsp_default, ^rsp_default};
    end

    assign default_entry[entry] = hop;

    assign issue_here = ar_load && (issue_entry == 5'(entry));
    assign beat_here = owned && (beat_id == 5'(entry));

    always_ff @(posedge clk) begin
      if (issue_here) begin
        slot[entry] <= cam_slot;
        beat[entry] <= '0;
        error[entry] <= 1'b0;
      end else if (beat_here) begin
        beat[entry] <= beat[entry] + 1'b1;
        error[entry] <= error_any;
      end
    end
  end

  // BEATS
  // Beats of a read that no live entry waits for belong to a read abandoned at a core reset and are dropped.
  assign owned = beat_valid && waiting[beat_id];
  assign beat_count = beat[beat_id];
  assign beat_default = default_entry[beat_id];
  assign error_any = error[beat_id] || beat_error;
  assign read_done = beat_valid && beat_last;
  assign return_valid = owned && beat_last;
  assign return_entry = beat_id;

  // An entry of zero (flag 0, next hop 0, good parity) means no route and takes the tenant default.
  for (genvar word = 0; word < 8; word++) begin : g_default
    assign substituted[16 * word +: 16] = (beat_data[16 * word +: 16] == 16'h0000)
                                        ? {1'b0, beat_default}
                                        : beat_data[16 * word +: 16];
  end

  assign line_data = line_low[beat_id] ? substituted[127:64] : substituted[63:0];

  // The beat in the data register reaches the store two edges later, and the chunk stage keeps its lanes
  // off those two macros. Line and abandoned beats also block them, which costs nothing but a cycle.
  assign beat_write = beat_valid;
  assign beat_pair = beat_count[1:0];

  // CHUNK WRITE STAGE
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (owned && chunk[beat_id]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_pair <= beat_count[1:0];
    write_row <= {slot[beat_id], beat_count[4:2]};
    write_data <= substituted;
    stage_last <= beat_last && !error_any;
    stage_entry <= beat_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= owned && chunk[beat_id];
    end
  end

  assign write_valid = stage_valid;

  // The stale test is made here, as the CAM entry is set, so an invalidate up to this cycle is seen.
  assign install_valid = stage_valid && stage_last && !stale[stage_entry];
  assign install_slot = write_row[7:3];

  // RETURN QUEUE
  queue #(
    .WIDTH (78),
    .DEPTH (RETURN_DEPTH)
  ) u_return (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (owned && beat_last),
    .push_data  ({line_bank[beat_id], beat_id, chunk[beat_id], slot[beat_id], error_any, line_data}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (return_head),
    .count      (return_count)
  );

  assign fill_bank = return_head[77:76];
  assign head_entry = return_head[75:71];
  assign head_chunk = return_head[70];
  assign head_slot = return_head[69:65];
  assign head_error = return_head[64];
  assign head_data = return_head[63:0];

  // Two beats may already be on their way when rready falls, so it needs room for both and one more.
  assign ready_ok = ({1'b0, return_count} + (beat_valid ? 4'd1 : 4'd0) + (rready ? 4'd1 : 4'd0)) < 4'(RETURN_DEPTH);

  // HEAD OF THE RETURN QUEUE
  // A line goes on the fill bus unless its entry is stale at that moment; the entry stays live until then,
  // so an invalidate after the data returned still reaches it.
  assign fill_needed = head_valid && !head_chunk && !head_error && !head_filled;
  assign send_fill = fill_needed && !stale[head_entry] && (fill_credits[fill_bank] != '0) && !inv_send;
  assign drop_fill = fill_needed && stale[head_entry];
  assign head_pop = head_valid && head_walked && (head_chunk || head_error || head_filled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_walked <= 1'b0;
      head_filled <= 1'b0;
    end else if (head_pop) begin
      head_walked <= 1'b0;
      head_filled <= 1'b0;
    end else begin
      head_walked <= head_walked || walk_done;
      head_filled <= head_filled || send_fill || drop_fill;
    end
  end

  assign free_valid = head_pop;
  assign free_entry = head_entry;
  assign release_valid = head_pop && head_chunk;
  assign release_slot = head_slot;

  // FILL CREDITS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_credits[bank] <= FILL_CREDIT_BITS'(FILL_BUFFER_ENTRIES);
      end else begin
        fill_credits[bank] <= fill_credits[bank]
                            + FILL_CREDIT_BITS'(bank_credit[bank])
                            - FILL_CREDIT_BITS'(send_fill && (fill_bank == 2'(bank)));
      end
    end
  end

  // FILL BUS REGISTERS
  // An invalidate goes out the edge after the stale marks are set, ahead of any line that has not yet left.
  logic key_clk;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_inv <= 1'b0;
      inv_ack <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_valid[bank] <= send_fill && (fill_bank == 2'(bank));
      end
      fill_inv <= inv_send;
      inv_ack <= inv_send;
    end
  end

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (send_fill || inv_send),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    fill_scope <= inv_scope;
    fill_tenant <= inv_send ? inv_tenant : head_tenant;
    fill_line <= inv_send ? inv_arg : head_line;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send_fill),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_data <= head_data;
  end

endmodule
