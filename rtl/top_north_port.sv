// Request port of one lane with its bank credits and the steered request registers.
module top_north_port
  import route_pkg::*;
#(
  parameter int DISABLED_FIFO_DEPTH = 4,
  parameter int ENABLE_WORDS = (1 << TENANT_BITS) / 32
) (
  input  logic                                     clk,
  input  logic                                     rst_pin_n,       // registered pin reset
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // REQUEST LANE
  input  logic                                     req_valid,
  output logic                                     req_ready,
  input  logic [TENANT_BITS-1:0]                   req_tenant,
  input  logic [ADDR_BITS-1:0]                     req_addr,
  input  logic [ID_BITS-1:0]                       req_id,

  // STEERING STATE
  input  logic                                     tenant_enabled,  // enable bit of the registered tenant
  input  logic                                     epoch,
  input  logic                                     lane_open,
  input  logic [BANKS-1:0]                         bank_credit,     // hit_lane_credit of this lane
  input  logic [$clog2(DISABLED_FIFO_DEPTH+1)-1:0] disabled_count,

  // STEERED REQUEST
  output logic [BANKS-1:0]                         bank_valid,
  output logic                                     disabled_valid,
  output logic                                     accepted,
  output logic [ID_BITS-1:0]                       lane_id,
  output logic [TENANT_BITS-1:0]                   lane_tenant,
  output logic [ENABLE_WORDS-1:0]                  lane_tenant_word,  // one-hot tenant[7:5]
  output logic [31:0]                              lane_tenant_bit,   // one-hot tenant[4:0]
  output logic [ADDR_BITS-1:0]                     lane_addr,
  output logic                                     lane_epoch,
  output logic [BANKS-1:0]                         bank_credit_q
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(DISABLED_FIFO_DEPTH + 1);

  logic                   handshake;
  logic [1:0]             bank_select;
  logic [BANKS-1:0]       bank_take;
  logic                   request_valid;
  logic [BANKS-1:0]       request_bank;        // one-hot bank of the registered request
  logic [BANKS-1:0]       credit_return;       // credit taken by a disabled request
  logic [CREDIT_BITS-1:0] credits [BANKS];
  logic [CREDIT_BITS-1:0] credits_next [BANKS];
  logic [BANKS-1:0]       credit_one;          // at least one credit after this edge
  logic [BANKS-1:0]       credit_two;
  logic                   credits_ok;
  logic [COUNT_BITS:0]    disabled_used;
  logic                   disabled_ok;
  logic                   payload_clk;

  // HANDSHAKE
  assign handshake = req_valid && req_ready;
  assign bank_select = req_addr[11:10] ^ req_tenant[1:0];

  // REQUEST REGISTERS
  // These sample the registered pin reset, so that a handshake on the edge where it is first
  // seen low is dropped.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      request_valid <= 1'b0;
      request_bank <= '0;
    end else begin
      request_valid <= handshake;
      for (int b = 0; b < BANKS; b++) begin
        request_bank[b] <= handshake && (bank_select == 2'(b));
      end
    end
  end

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    lane_id <= req_id;
    lane_tenant <= req_tenant;
    lane_tenant_word <= ENABLE_WORDS'(1) << req_tenant[TENANT_BITS-1:5];
    lane_tenant_bit <= 32'(1) << req_tenant[4:0];
    lane_addr <= req_addr;
    lane_epoch <= epoch;
  end

  assign accepted = request_valid;

  // STEERING
  // The enable bit is selected from the registered tenant and drives the bank pins through a
  // single AND, because the bank input registers capture it on the next edge. The tenant is also
  // registered decoded, which keeps that select to two AND-OR levels.
  assign bank_valid = request_bank & {BANKS{tenant_enabled}};
  assign disabled_valid = request_valid && !tenant_enabled;

  // BANK CREDITS
  // A credit is taken as the request is registered, before its enable is known. A disabled
  // request returns it one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit_q <= '0;
      credit_return <= '0;
    end else begin
      bank_credit_q <= bank_credit;
      credit_return <= request_bank & {BANKS{!tenant_enabled}};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign credits_next[b] = credits[b] + CREDIT_BITS'(bank_credit_q[b]) + CREDIT_BITS'(credit_return[b]) - CREDIT_BITS'(request_bank[b]);
    assign credit_one[b] = credits_next[b] != '0;
    assign credit_two[b] = credits_next[b] > CREDIT_BITS'(1);
    assign bank_take[b] = handshake && (bank_select == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= '0;
      end else begin
        credits[b] <= credits_next[b];
      end
    end
  end

  // READY
  // The next request needs a credit in every bank and a free disabled entry. Every request is
  // counted against the disabled FIFO until it has been pushed, and pops are left out, which
  // keeps the ready path short.
  assign credits_ok = &((bank_take & credit_two) | (~bank_take & credit_one));
  assign disabled_used = (COUNT_BITS+1)'(disabled_count) + (COUNT_BITS+1)'(request_valid);
  assign disabled_ok = handshake ? (disabled_used < (COUNT_BITS+1)'(DISABLED_FIFO_DEPTH - 1)) : (disabled_used < (COUNT_BITS+1)'(DISABLED_FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= rst_n && lane_open && credits_ok && disabled_ok;
    end
  end

endmodule
