// Tag work sequencer for the reset walk, fill installs and invalidates.
module bank_engine
  import route_pkg::*;
#(
  parameter int ENTRIES = FILL_BUFFER_ENTRIES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INVALIDATES FROM THE FILL BUS
  input  logic                   inv_valid,
  input  logic [1:0]             inv_scope,
  input  logic [TENANT_BITS-1:0] inv_tenant,
  input  logic [LINE_BITS-1:0]   inv_line,
  output logic                   hit_inv_ack,

  // FILL BUFFER
  input  logic [ENTRIES-1:0]     entry_valid,
  input  logic                   install_valid,
  input  logic [TENANT_BITS-1:0] install_tenant,
  input  logic [LINE_BITS-1:0]   install_line,
  output logic [ENTRIES-1:0]     install_select,      // one-hot
  output logic [ENTRIES-1:0]     first_valid,         // entry picked next, selects install_tenant and install_line

  // TABLE WORK
  output logic                   work_request,
  output logic                   work_write,
  output logic                   work_install,
  output logic                   work_clear_line,
  output logic                   work_clear_tenant,
  output logic [TENANT_BITS-1:0] work_tenant,
  output logic [11:0]            work_address_high,   // addr[31:20], the low part of the tag
  output logic [7:0]             work_set,
  input  logic                   work_grant,
  input  logic                   write_slot,
  output logic                   reset_credit
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  typedef enum logic [2:0] {
    RESET_WALK,
    IDLE,
    INSTALL,
    CLEAR_LINE,
    CLEAR_TENANT,
    CLEAR_ALL,
    ACKNOWLEDGE
  } state_t;

  state_t                 state;
  logic [7:0]             index;
  logic                   last_index;
  logic                   inv_pending;
  logic [1:0]             pending_scope;
  logic [TENANT_BITS-1:0] pending_tenant;
  logic [11:0]            pending_address_high;
  logic [7:0]             pending_set;
  logic                   inv_clk;
  logic                   start_install;
  logic                   select_clk;
  logic [TENANT_BITS-1:0] key_tenant;
  logic [11:0]            key_address_high;
  logic [7:0]             key_set;
  logic [CREDIT_BITS-1:0] credits_left;

  // PENDING INVALIDATE
  // The top sends one invalidate at a time, so one register suffices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
    end else if (inv_valid) begin
      inv_pending <= 1'b1;
    end else if (state == ACKNOWLEDGE) begin
      inv_pending <= 1'b0;
    end
  end

  clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (inv_valid),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    pending_scope <= inv_scope;
    pending_tenant <= inv_tenant;
    pending_address_high <= inv_line[21:10];
    pending_set <= inv_line[9:2] ^ inv_tenant;
  end

  // INSTALL PICK
  // The key and set of the picked entry are registered here, to keep the fill-buffer select off the macro
  // address path.
  assign first_valid = entry_valid & (~entry_valid + 1'b1);
  assign start_install = (state == IDLE) && !inv_pending && (entry_valid != '0);

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (start_install),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    install_select <= first_valid;
    key_tenant <= install_tenant;
    key_address_high <= install_line[21:10];
    key_set <= install_line[9:2] ^ install_tenant;
  end

  // SEQUENCE
  assign last_index = (index == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_WALK;
      index <= '0;
    end else begin
      case (state)
        RESET_WALK: begin
          if (work_grant) begin
            index <= index + 1'b1;
            if (last_index) begin
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (inv_pending) begin
            case (pending_scope)
              SCOPE_LINE:   state <= CLEAR_LINE;
              SCOPE_TENANT: state <= CLEAR_TENANT;
              SCOPE_ALL:    state <= CLEAR_ALL;
              default:      state <= ACKNOWLEDGE;
            endcase
          end else if (start_install) begin
            state <= INSTALL;
          end
        end
        // An entry that an invalidate dropped before its read is abandoned.
        INSTALL: begin
          if (write_slot || !install_valid) begin
            state <= IDLE;
          end
        end
        // A bank does not know its own number, so every bank clears the line's tag in its set. In the other
        // banks that way holds a neighbouring line (another addr[11:10]), which costs only a refetch.
        CLEAR_LINE: begin
          if (write_slot) begin
            state <= ACKNOWLEDGE;
          end
        end
        CLEAR_TENANT: begin
          if (write_slot) begin
            index <= index + 1'b1;
            if (last_index) begin
              state <= ACKNOWLEDGE;
            end
          end
        end
        CLEAR_ALL: begin
          if (work_grant) begin
            index <= index + 1'b1;
            if (last_index) begin
              state <= ACKNOWLEDGE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // WORK REQUEST
  assign work_request = (state == RESET_WALK)
                        || (state == CLEAR_ALL)
                        || (state == CLEAR_LINE)
                        || (state == CLEAR_TENANT)
                        || ((state == INSTALL) && install_valid);
  assign work_write = (state == RESET_WALK) || (state == CLEAR_ALL);
  assign work_install = (state == INSTALL);
  assign work_clear_line = (state == CLEAR_LINE);
  assign work_clear_tenant = (state == CLEAR_TENANT);
  assign work_tenant = (state == INSTALL) ? key_tenant : pending_tenant;
  assign work_address_high = (state == INSTALL) ? key_address_high : pending_address_high;

  always_comb begin
    case (state)
      INSTALL:    work_set = key_set;
      CLEAR_LINE: work_set = pending_set;
      default:    work_set = index;
    endcase
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_inv_ack <= 1'b0;
    end else begin
      hit_inv_ack <= (state == ACKNOWLEDGE);
    end
  end

  // LANE CREDITS AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_left <= '0;
    end else if ((state == RESET_WALK) && work_grant && last_index) begin
      credits_left <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
    end else if (credits_left != '0) begin
      credits_left <= credits_left - 1'b1;
    end
  end

  assign reset_credit = (credits_left != '0);

endmodule
