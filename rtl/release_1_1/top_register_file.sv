// Register map in the core clock domain, executing the accesses of the register port.
module top_register_file
  import route_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_rst_n,        // register port reset
  input  logic                   rst_n,             // core reset
  input  logic                   scan_en,

  // ACCESS FROM THE REGISTER PORT
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [9:0]             request_address,   // word address
  input  logic [31:0]            request_data,
  output logic                   response_toggle,
  output logic                   response_error,
  output logic [31:0]            response_data,

  // STATUS
  input  logic                   banks_ready,
  input  logic                   inv_busy,
  input  logic                   inv_done,
  input  logic                   inv_closed,        // both lanes closed for the new command

  // INVALIDATE COMMAND
  output logic                   inv_start,
  output logic [1:0]             inv_start_scope,
  output logic [TENANT_BITS-1:0] inv_start_tenant,
  output logic [LINE_BITS-1:0]   inv_arg,

  // TENANT ENABLES
  output logic                   enable_write,
  output logic [2:0]             enable_word,
  output logic [31:0]            enable_data,
  input  logic [31:0]            enable_read_data,

  // TENANT TABLE
  output logic                   table_request,
  output logic                   table_write,
  output logic [TENANT_BITS-1:0] table_index,
  output logic [13:0]            table_base,
  output logic [HOP_BITS-1:0]    table_default,
  input  logic                   table_grant,
  input  logic [13:0]            table_read_base,
  input  logic [HOP_BITS-1:0]    table_read_default
);

  // Word addresses
  localparam logic [9:0] WORD_STATUS = 10'h000;
  localparam logic [9:0] WORD_INV_ARG = 10'h001;
  localparam logic [9:0] WORD_INV_CMD = 10'h002;
  localparam logic [6:0] WORDS_ENABLE = 7'h02;      // 0x040 to 0x05C
  localparam logic [1:0] WORDS_TABLE = 2'b01;       // 0x400 to 0x7FC

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TABLE_ACCESS,
    STATE_TABLE_READ,
    STATE_COMMAND
  } state_t;

  state_t      state;
  logic        pending;
  logic        respond;
  logic        error;
  logic [31:0] data;
  logic        arg_write;
  logic        table_start;
  logic        arg_clk;
  logic        response_clk;

  // REQUEST
  // Toggles that differ mark an access. Both sides hold the port reset for several edges, and the
  // test on port_rst_n keeps a toggle that has not been cleared yet from starting an access.
  assign pending = port_rst_n && (request_toggle != response_toggle);

  assign inv_start_scope = request_data[1:0];
  assign inv_start_tenant = request_data[15:8];
  assign enable_word = request_address[2:0];
  assign enable_data = request_data;
  assign table_request = state == STATE_TABLE_ACCESS;
  assign table_write = request_write;
  assign table_index = request_address[7:0];
  assign table_base = request_data[29:16];
  assign table_default = request_data[13:0];

  // DECODE
  // Every register lives in the core, so an access answers SLVERR while the core is in reset.
  // A command that starts is answered once both lanes have closed for it, so that every lookup
  // taken after the response is in the new epoch.
  always_comb begin
    respond = 1'b0;
    error = 1'b0;
    data = '0;
    arg_write = 1'b0;
    inv_start = 1'b0;
    enable_write = 1'b0;
    table_start = 1'b0;

    if (state == STATE_TABLE_READ) begin
      respond = 1'b1;
      if (!rst_n) begin
        error = 1'b1;
      end else begin
        data = {2'b00, table_read_base, 2'b00, table_read_default};
      end
    end else if (state == STATE_TABLE_ACCESS) begin
      if (!rst_n) begin
        respond = 1'b1;
        error = 1'b1;
      end else if (table_grant && request_write) begin
        respond = 1'b1;
      end
    end else if (state == STATE_COMMAND) begin
      if (!rst_n) begin
        respond = 1'b1;
        error = 1'b1;
      end else if (inv_closed) begin
        respond = 1'b1;
      end
    end else if (pending) begin
      respond = 1'b1;
      if (!rst_n) begin
        error = 1'b1;
      end else if (request_address == WORD_STATUS) begin
        error = request_write;
        data = {29'b0, inv_done, inv_busy, banks_ready};
      end else if (request_address == WORD_INV_ARG) begin
        arg_write = request_write;
        data = 32'(inv_arg);
      end else if (request_address == WORD_INV_CMD) begin
        error = request_write && (inv_busy || !banks_ready);
        inv_start = request_write && !inv_busy && banks_ready;
        respond = !inv_start;
      end else if (request_address[9:3] == WORDS_ENABLE) begin
        enable_write = request_write;
        data = enable_read_data;
      end else if (request_address[9:8] == WORDS_TABLE) begin
        respond = 1'b0;
        table_start = 1'b1;
      end else begin
        error = 1'b1;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      state <= STATE_IDLE;
      response_toggle <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (respond) begin
        response_toggle <= request_toggle;
        response_error <= error;
      end

      if (respond) begin
        state <= STATE_IDLE;
      end else if (table_start) begin
        state <= STATE_TABLE_ACCESS;
      end else if (inv_start) begin
        state <= STATE_COMMAND;
      end else if ((state == STATE_TABLE_ACCESS) && table_grant) begin
        state <= STATE_TABLE_READ;
      end
    end
  end

  // RESPONSE DATA
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= data;
  end

  // INVALIDATE ARGUMENT
  clock_gate u_arg_gate (
    .clk         (clk),
    .enable      (arg_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arg_clk)
  );

  always_ff @(posedge arg_clk) begin
    if (!rst_n) begin
      inv_arg <= '0;
    end else begin
      inv_arg <= request_data[LINE_BITS-1:0];
    end
  end

endmodule
