// Pointer input register, queue and credit return of one chunk lane.
module chunk_input
  import route_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PINS
  input  logic                   pin_valid,
  input  logic [ID_BITS-1:0]     pin_id,
  input  logic [TENANT_BITS-1:0] pin_tenant,
  input  logic [HOP_BITS-1:0]    pin_pointer,
  input  logic [7:0]             pin_addr_low,
  input  logic                   pin_epoch,
  output logic                   pin_credit,

  // HEAD TO THE CHUNK STAGE
  output logic                   head_valid,
  output logic [38:0]            head_data,            // {epoch, addr_low, pointer, tenant, id}
  input  logic                   head_take
);

  localparam int OWED_BITS = $clog2(CHUNK_QUEUE_DEPTH + 1);

  logic                 in_valid;
  logic [38:0]          in_data;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_valid;
  logic [38:0]          queue_data;
  logic [OWED_BITS-1:0] queue_count;
  logic [OWED_BITS-1:0] owed;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {pin_epoch, pin_addr_low, pin_pointer, pin_tenant, pin_id};
  end

  // QUEUE
  // An empty queue is bypassed so that an uncontended pointer reaches the CAM one edge after the pin.
  assign queue_push = in_valid && !(head_take && (queue_count == '0));
  assign queue_pop = head_take && (queue_count != '0);

  queue #(
    .WIDTH (39),
    .DEPTH (CHUNK_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (in_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .count      (queue_count)
  );

  assign head_valid = queue_valid || in_valid;
  assign head_data = queue_valid ? queue_data : in_data;

  // CREDITS
  // The full depth is owed after reset and one credit goes out a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(CHUNK_QUEUE_DEPTH);
      pin_credit <= 1'b0;
    end else begin
      owed <= owed - OWED_BITS'(owed != '0) + OWED_BITS'(head_take);
      pin_credit <= (owed != '0);
    end
  end

endmodule
