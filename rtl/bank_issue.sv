// Lane conflict queues, lookup credits and the arbiter in front of the bank macros.
module bank_issue
  import route_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // LANE REQUESTS
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][ID_BITS-1:0]     lane_id,
  input  logic [LANES-1:0][TENANT_BITS-1:0] lane_tenant,
  input  logic [LANES-1:0][ADDR_BITS-1:0]   lane_addr,
  input  logic [LANES-1:0]                  lane_epoch,
  input  logic [LANES-1:0]                  lane_result_credit,
  input  logic                              miss_credit,         // chunk_fill freed one miss queue entry

  // LOOKUP OUTCOMES
  input  logic                              hit_done,
  input  logic [LANES-1:0]                  miss_done,

  // TABLE WORK
  input  logic                              work_request,
  input  logic                              work_write,          // zero write, else the read of a read-modify-write
  input  logic                              work_install,
  input  logic                              work_clear_line,
  input  logic                              work_clear_tenant,
  input  logic [TENANT_BITS-1:0]            work_tenant,
  input  logic [11:0]                       work_address_high,
  input  logic [7:0]                        work_set,
  output logic                              work_grant,
  input  logic                              reset_credit,

  // MACRO CONTROL
  output logic                              tag_enable,
  output logic                              tag_write,
  output logic                              data_read,
  output logic [7:0]                        macro_address,

  // LOOKUP KEY FOR THE FILL BUFFER
  output logic [TENANT_BITS-1:0]            issue_tenant,
  output logic [LINE_BITS-1:0]              issue_line,

  // ACCESS STAGE
  output logic                              access_lookup,
  output logic                              access_modify,       // next cycle is the write slot
  output logic                              access_install,
  output logic                              access_clear_line,
  output logic                              access_clear_tenant,
  output logic                              access_lane,
  output logic [ID_BITS-1:0]                access_id,
  output logic [TENANT_BITS-1:0]            access_tenant,
  output logic [ADDR_BITS-1:0]              access_addr,
  output logic                              access_epoch,

  // LANE CREDITS TO THE TOP
  output logic [LANES-1:0]                  hit_lane_credit
);

  localparam int REQUEST_BITS = 1 + ADDR_BITS + TENANT_BITS + ID_BITS;
  localparam int RESULT_CREDIT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);
  localparam int MISS_CREDIT_BITS = $clog2(MISS_QUEUE_DEPTH + 1);

  logic [LANES-1:0]                         head_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]       head_request;
  logic [LANES-1:0][REQUEST_BITS-1:0]       candidate;
  logic [LANES-1:0]                         ready;
  logic [LANES-1:0]                         push;
  logic [LANES-1:0]                         pop;
  logic [LANES-1:0]                         lane_grant;
  logic [LANES-1:0][RESULT_CREDIT_BITS-1:0] result_credits;
  logic [LANES-1:0][RESULT_CREDIT_BITS-1:0] result_credits_next;
  logic [LANES-1:0]                         result_available;
  logic [MISS_CREDIT_BITS-1:0]              miss_credits;
  logic [MISS_CREDIT_BITS-1:0]              miss_credits_next;
  logic                                     miss_available;
  logic                                     lane_turn;           // lane 1 wins a tie
  logic                                     work_turn;           // table work wins a tie
  logic                                     write_slot;
  logic                                     lookup_request;
  logic                                     pick_second;
  logic                                     work_first;
  logic                                     lookup_grant;
  logic                                     access_load;
  logic                                     access_clk;
  logic [REQUEST_BITS-1:0]                  selected;
  logic [ID_BITS-1:0]                       selected_id;
  logic [TENANT_BITS-1:0]                   selected_tenant;
  logic [ADDR_BITS-1:0]                     selected_addr;
  logic                                     selected_epoch;
  logic [7:0]                               issue_set;
  logic [7:0]                               access_set;

  // LANE QUEUES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [REQUEST_BITS-1:0] incoming;

    assign incoming = {lane_epoch[lane], lane_addr[lane], lane_tenant[lane], lane_id[lane]};

    // An arriving request skips its empty queue when it is issued at once.
    assign push[lane] = lane_valid[lane] && (head_valid[lane] || !lane_grant[lane]);
    assign pop[lane] = lane_grant[lane] && head_valid[lane];

    queue #(
      .WIDTH (REQUEST_BITS),
      .DEPTH (BANK_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[lane]),
      .push_data  (incoming),
      .pop        (pop[lane]),
      .head_valid (head_valid[lane]),
      .head_data  (head_request[lane]),
      .count      ()
    );

    assign candidate[lane] = head_valid[lane] ? head_request[lane] : incoming;
    assign ready[lane] = (head_valid[lane] || lane_valid[lane])
                         && result_available[lane]
                         && miss_available;
  end

  // ARBITER
  // The cycle after a read-modify-write read belongs to its write.
  assign write_slot = access_modify;
  assign lookup_request = |ready;
  assign pick_second = ready[1] && (!ready[0] || lane_turn);
  assign work_first = work_request && (!lookup_request || work_turn);
  assign work_grant = !write_slot && work_first;
  assign lookup_grant = !write_slot && lookup_request && !work_first;
  assign lane_grant[0] = lookup_grant && !pick_second;
  assign lane_grant[1] = lookup_grant && pick_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_turn <= 1'b0;
      work_turn <= 1'b1;
    end else begin
      if (lookup_grant) begin
        lane_turn <= !pick_second;
      end
      if (work_grant) begin
        work_turn <= 1'b0;
      end else if (lookup_grant) begin
        work_turn <= 1'b1;
      end
    end
  end

  // ISSUE SELECT
  assign selected = pick_second ? candidate[1] : candidate[0];
  assign {selected_epoch, selected_addr, selected_tenant, selected_id} = selected;
  assign issue_set = work_first ? work_set : (selected_addr[19:12] ^ selected_tenant);
  assign issue_tenant = selected_tenant;
  assign issue_line = selected_addr[31:10];

  // MACRO CONTROL
  assign tag_enable = write_slot || work_grant || lookup_grant;
  assign tag_write = write_slot || (work_grant && work_write);
  assign data_read = lookup_grant;
  assign macro_address = write_slot ? access_set : issue_set;

  // CREDITS
  // Every lookup holds a result credit and a miss credit from issue until its outcome is known, so the
  // stages after the macro read never stall. The credit that the outcome does not use comes back then.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_credits_next[lane] = result_credits[lane]
                                  + RESULT_CREDIT_BITS'(lane_result_credit[lane])
                                  + RESULT_CREDIT_BITS'(miss_done[lane])
                                  - RESULT_CREDIT_BITS'(lane_grant[lane]);
    end
    miss_credits_next = miss_credits
                        + MISS_CREDIT_BITS'(miss_credit)
                        + MISS_CREDIT_BITS'(hit_done)
                        - MISS_CREDIT_BITS'(lookup_grant);
  end

  // The nonzero flags are registered to keep the count compare out of the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_credits[lane] <= RESULT_CREDIT_BITS'(RESULT_FIFO_DEPTH);
      end
      result_available <= '1;
      miss_credits <= MISS_CREDIT_BITS'(MISS_QUEUE_DEPTH);
      miss_available <= 1'b1;
    end else begin
      result_credits <= result_credits_next;
      miss_credits <= miss_credits_next;
      for (int lane = 0; lane < LANES; lane++) begin
        result_available[lane] <= (result_credits_next[lane] != '0);
      end
      miss_available <= (miss_credits_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_lane_credit <= '0;
    end else begin
      hit_lane_credit <= lane_grant | {LANES{reset_credit}};
    end
  end

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_modify <= 1'b0;
      access_install <= 1'b0;
      access_clear_line <= 1'b0;
      access_clear_tenant <= 1'b0;
    end else begin
      access_lookup <= lookup_grant;
      access_modify <= work_grant && !work_write;
      access_install <= work_grant && work_install;
      access_clear_line <= work_grant && work_clear_line;
      access_clear_tenant <= work_grant && work_clear_tenant;
    end
  end

  assign access_load = lookup_grant || work_grant;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_lane <= pick_second;
    access_id <= selected_id;
    access_epoch <= selected_epoch;
    access_tenant <= work_first ? work_tenant : selected_tenant;
    access_addr <= work_first ? {work_address_high, 20'b0} : selected_addr;
    access_set <= issue_set;
  end

endmodule
