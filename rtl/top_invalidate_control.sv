// Invalidate sequencer with the epoch, the lane close and the in-flight counts.
module top_invalidate_control
  import route_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // COMMAND
  input  logic                   start,
  input  logic [1:0]             start_scope,
  input  logic [TENANT_BITS-1:0] start_tenant,
  input  logic [LINE_BITS-1:0]   start_arg,
  output logic                   busy,
  output logic                   done,
  output logic                   closed,          // both lanes closed, epoch flips on the next edge

  // LANES
  input  logic [BANKS-1:0]       bank_credit,     // lane credits from each bank, either lane
  output logic                   banks_ready,
  output logic                   lane_open,
  output logic                   epoch,
  input  logic [LANES-1:0]       accept,
  input  logic [LANES-1:0]       accept_epoch,
  input  logic [LANES-1:0]       leave,
  input  logic [LANES-1:0]       leave_epoch,

  // CHUNK_FILL AND BANKS
  output logic                   inv_valid,
  output logic [1:0]             inv_scope,
  output logic [TENANT_BITS-1:0] inv_tenant,
  output logic [LINE_BITS-1:0]   inv_arg,
  input  logic                   inv_ack,
  input  logic                   inv_stale_busy,
  input  logic [BANKS-1:0]       hit_inv_ack
);

  // Two lanes of 256 IDs each at most.
  localparam int IN_FLIGHT_BITS = $clog2(LANES * (1 << ID_BITS) + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLOSE,
    STATE_SEND,
    STATE_WAIT_ACK,
    STATE_DRAIN
  } state_t;

  state_t                    state;
  logic [BANKS-1:0]          bank_walked;
  logic                      inv_ack_q;
  logic                      stale_busy_q;
  logic [BANKS-1:0]          hit_inv_ack_q;
  logic                      chunk_acked;
  logic [BANKS-1:0]          bank_acked;
  logic [1:0]                ack_age;          // cycles since chunk_fill acknowledged, saturating
  logic [IN_FLIGHT_BITS-1:0] in_flight [2];
  logic                      old_epoch_empty;
  logic                      command_clk;

  // BANK READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_walked <= '0;
    end else begin
      bank_walked <= bank_walked | bank_credit;
    end
  end

  assign banks_ready = &bank_walked;

  // IN-FLIGHT COUNTS
  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic [1:0] added;
    logic [1:0] removed;

    always_comb begin
      added = '0;
      removed = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        added = added + 2'(accept[lane] && (accept_epoch[lane] == 1'(e)));
        removed = removed + 2'(leave[lane] && (leave_epoch[lane] == 1'(e)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[e] <= '0;
      end else begin
        in_flight[e] <= in_flight[e] + IN_FLIGHT_BITS'(added) - IN_FLIGHT_BITS'(removed);
      end
    end
  end

  assign closed = state == STATE_SEND;

  assign old_epoch_empty = epoch ? (in_flight[0] == '0) : (in_flight[1] == '0);

  // ACKNOWLEDGE INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ack_q <= 1'b0;
      stale_busy_q <= 1'b0;
      hit_inv_ack_q <= '0;
    end else begin
      inv_ack_q <= inv_ack;
      stale_busy_q <= inv_stale_busy;
      hit_inv_ack_q <= hit_inv_ack;
    end
  end

  // COMMAND REGISTERS
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start && (state == STATE_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    inv_scope <= start_scope;
    inv_tenant <= start_tenant;
    inv_arg <= start_arg;
  end

  // SEQUENCER
  // The register file starts a command only when the banks are ready. Lanes close one edge
  // before the epoch flips, because a request can still be taken on the edge where the ready
  // register falls. inv_stale_busy is used only from four cycles after inv_ack, which is later
  // than chunk_fill needs to show every stale read it has marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      lane_open <= 1'b1;
      epoch <= 1'b0;
      inv_valid <= 1'b0;
      chunk_acked <= 1'b0;
      bank_acked <= '0;
      ack_age <= '0;
    end else begin
      inv_valid <= 1'b0;
      chunk_acked <= chunk_acked || inv_ack_q;
      bank_acked <= bank_acked | hit_inv_ack_q;
      if (chunk_acked && (ack_age != 2'd3)) begin
        ack_age <= ack_age + 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            lane_open <= 1'b0;
            state <= STATE_CLOSE;
          end
        end

        STATE_CLOSE: begin
          state <= STATE_SEND;
        end

        STATE_SEND: begin
          epoch <= !epoch;
          inv_valid <= 1'b1;
          chunk_acked <= 1'b0;
          bank_acked <= '0;
          ack_age <= '0;
          state <= STATE_WAIT_ACK;
        end

        STATE_WAIT_ACK: begin
          if (chunk_acked && (bank_acked == '1)) begin
            lane_open <= 1'b1;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if ((ack_age == 2'd3) && old_epoch_empty && !stale_busy_q) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
