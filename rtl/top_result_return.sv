// Result return of one lane: source FIFOs, north arbiter and pointer arbiter.
module top_result_return
  import route_pkg::*;
#(
  parameter logic LANE = 1'b0,
  parameter int   DISABLED_FIFO_DEPTH = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_pin_n,       // registered pin reset
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // BANK RESULTS AND POINTERS
  input  logic [BANKS-1:0]                         hit_valid,
  input  logic [BANKS-1:0]                         hit_lane,
  input  logic [BANKS-1:0][ID_BITS-1:0]            hit_id,
  input  logic [BANKS-1:0]                         hit_pointer,
  input  logic [BANKS-1:0][1:0]                    hit_status,
  input  logic [BANKS-1:0][HOP_BITS-1:0]           hit_value,
  input  logic [BANKS-1:0][TENANT_BITS-1:0]        hit_tenant,
  input  logic [BANKS-1:0][7:0]                    hit_addr_low,
  input  logic [BANKS-1:0]                         hit_epoch,
  output logic [BANKS-1:0]                         bank_credit,     // laneN_result_credit of each bank

  // CHUNK RESULTS
  input  logic                                     result_valid,
  input  logic [ID_BITS-1:0]                       result_id,
  input  logic [HOP_BITS-1:0]                      result_hop,
  input  logic [1:0]                               result_status,
  input  logic                                     result_epoch,
  output logic                                     result_credit,

  // DISABLED RESULTS
  input  logic                                     disabled_valid,
  input  logic [ID_BITS-1:0]                       disabled_id,
  input  logic                                     disabled_epoch,
  output logic [$clog2(DISABLED_FIFO_DEPTH+1)-1:0] disabled_count,

  // POINTERS TO THE CHUNK STAGE
  output logic                                     chunk_valid,
  output logic [ID_BITS-1:0]                       chunk_id,
  output logic [TENANT_BITS-1:0]                   chunk_tenant,
  output logic [HOP_BITS-1:0]                      chunk_pointer,
  output logic [7:0]                               chunk_addr_low,
  output logic                                     chunk_epoch,
  input  logic                                     chunk_credit,

  // NORTH RESULT LANE
  output logic                                     res_valid,
  output logic [ID_BITS-1:0]                       res_id,
  output logic [HOP_BITS-1:0]                      res_hop,
  output logic [1:0]                               res_status,
  output logic                                     res_epoch
);

  localparam int BANK_ENTRY_BITS = 1 + 8 + TENANT_BITS + HOP_BITS + 2 + ID_BITS + 1;
  localparam int CHUNK_ENTRY_BITS = 1 + 2 + HOP_BITS + ID_BITS;
  localparam int DISABLED_ENTRY_BITS = 1 + ID_BITS;
  localparam int SOURCES = BANKS + 2;
  localparam int CHUNK_SOURCE = BANKS;
  localparam int DISABLED_SOURCE = BANKS + 1;
  localparam int CHUNK_CREDIT_BITS = $clog2(CHUNK_QUEUE_DEPTH + 1);

  logic [BANKS-1:0]                   bank_push;
  logic [BANKS-1:0]                   bank_pop;
  logic [BANKS-1:0]                   bank_head_valid;
  logic [BANKS-1:0][BANK_ENTRY_BITS-1:0] bank_head;
  logic [BANKS-1:0]                   head_pointer;
  logic [BANKS-1:0][ID_BITS-1:0]      head_id;
  logic [BANKS-1:0][1:0]              head_status;
  logic [BANKS-1:0][HOP_BITS-1:0]     head_value;
  logic [BANKS-1:0][TENANT_BITS-1:0]  head_tenant;
  logic [BANKS-1:0][7:0]              head_addr_low;
  logic [BANKS-1:0]                   head_epoch;

  logic                               chunk_head_valid;
  logic [CHUNK_ENTRY_BITS-1:0]        chunk_head;
  logic                               chunk_pop;
  logic                               disabled_head_valid;
  logic [DISABLED_ENTRY_BITS-1:0]     disabled_head;
  logic                               disabled_pop;

  logic [SOURCES-1:0]                 north_request;
  logic [SOURCES-1:0]                 north_grant;
  logic                               north_load;
  logic [ID_BITS-1:0]                 north_id;
  logic [HOP_BITS-1:0]                north_hop;
  logic [1:0]                         north_status;
  logic                               north_epoch;
  logic                               north_clk;

  logic [BANKS-1:0]                   pointer_request;
  logic [BANKS-1:0]                   pointer_grant;
  logic                               chunk_credit_q;
  logic [CHUNK_CREDIT_BITS-1:0]       chunk_credits;
  logic [CHUNK_CREDIT_BITS-1:0]       chunk_credits_in;
  logic                               chunk_credit_held;   // chunk_credits is not zero

  // BANK FIFOS
  // These hold their head in a register, so that the pointer arbiter can reach the chunk_fill
  // pins in the same cycle. A new entry is written from the bank pins and can leave in the next cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_push[b] = hit_valid[b] && (hit_lane[b] == LANE);

    top_result_fifo #(
      .WIDTH (BANK_ENTRY_BITS),
      .DEPTH (RESULT_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bank_push[b]),
      .push_data  ({hit_epoch[b], hit_addr_low[b], hit_tenant[b], hit_value[b], hit_status[b], hit_id[b], hit_pointer[b]}),
      .pop        (bank_pop[b]),
      .head_valid (bank_head_valid[b]),
      .head_data  (bank_head[b])
    );

    assign {head_epoch[b], head_addr_low[b], head_tenant[b], head_value[b], head_status[b], head_id[b], head_pointer[b]} = bank_head[b];
    assign bank_pop[b] = north_grant[b] || pointer_grant[b];
  end

  // CHUNK FIFO
  top_result_fifo #(
    .WIDTH (CHUNK_ENTRY_BITS),
    .DEPTH (RESULT_FIFO_DEPTH)
  ) u_chunk_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (result_valid),
    .push_data  ({result_epoch, result_status, result_hop, result_id}),
    .pop        (chunk_pop),
    .head_valid (chunk_head_valid),
    .head_data  (chunk_head)
  );

  assign chunk_pop = north_grant[CHUNK_SOURCE];

  // DISABLED FIFO
  queue #(
    .WIDTH (DISABLED_ENTRY_BITS),
    .DEPTH (DISABLED_FIFO_DEPTH)
  ) u_disabled_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (disabled_valid),
    .push_data  ({disabled_epoch, disabled_id}),
    .pop        (disabled_pop),
    .head_valid (disabled_head_valid),
    .head_data  (disabled_head),
    .count      (disabled_count)
  );

  assign disabled_pop = north_grant[DISABLED_SOURCE];

  // NORTH ARBITER
  assign north_request = {disabled_head_valid, chunk_head_valid, bank_head_valid & ~head_pointer};

  top_round_robin #(
    .SOURCES (SOURCES)
  ) u_north_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (north_request),
    .grant   (north_grant)
  );

  assign north_load = north_request != '0;

  always_comb begin
    north_id = '0;
    north_hop = '0;
    north_status = '0;
    north_epoch = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (north_grant[b]) begin
        north_id = head_id[b];
        north_hop = head_value[b];
        north_status = head_status[b];
        north_epoch = head_epoch[b];
      end
    end
    if (north_grant[CHUNK_SOURCE]) begin
      {north_epoch, north_status, north_hop, north_id} = chunk_head;
    end
    if (north_grant[DISABLED_SOURCE]) begin
      {north_epoch, north_id} = disabled_head;
      north_hop = '0;
      north_status = STATUS_DISABLED;
    end
  end

  // NORTH OUTPUT REGISTERS
  // The valid register samples the registered pin reset, as the north port's registers do, so that no
  // result leaves after R+1; the top's own reset comes one edge later and holds it low until H+1.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= north_load;
    end
  end

  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_load),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge north_clk) begin
    res_id <= north_id;
    res_hop <= north_hop;
    res_status <= north_status;
    res_epoch <= north_epoch;
  end

  // POINTER ARBITER
  // The chosen head drives the chunk stage input pins directly, so that chunk_fill registers the
  // pointer on the edge after the FIFO write.
  assign pointer_request = bank_head_valid & head_pointer & {BANKS{chunk_credit_held}};

  top_round_robin #(
    .SOURCES (BANKS)
  ) u_pointer_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pointer_request),
    .grant   (pointer_grant)
  );

  always_comb begin
    chunk_id = '0;
    chunk_tenant = '0;
    chunk_pointer = '0;
    chunk_addr_low = '0;
    chunk_epoch = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (pointer_grant[b]) begin
        chunk_id = head_id[b];
        chunk_tenant = head_tenant[b];
        chunk_pointer = head_value[b];
        chunk_addr_low = head_addr_low[b];
        chunk_epoch = head_epoch[b];
      end
    end
  end

  assign chunk_valid = pointer_grant != '0;

  // CHUNK CREDITS
  // A flag says whether any credit is held, so that the arbiter does not wait for a compare.
  assign chunk_credits_in = chunk_credits + CHUNK_CREDIT_BITS'(chunk_credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_credit_q <= 1'b0;
      chunk_credits <= '0;
      chunk_credit_held <= 1'b0;
    end else begin
      chunk_credit_q <= chunk_credit;
      chunk_credits <= chunk_credits_in - CHUNK_CREDIT_BITS'(chunk_valid);
      chunk_credit_held <= chunk_valid ? (chunk_credits_in > CHUNK_CREDIT_BITS'(1)) : (chunk_credits_in != '0);
    end
  end

  // RESULT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= '0;
      result_credit <= 1'b0;
    end else begin
      bank_credit <= bank_pop;
      result_credit <= chunk_pop;
    end
  end

endmodule
