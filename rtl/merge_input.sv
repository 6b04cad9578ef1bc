// Miss input register and miss queue of one bank.
module merge_input
  import route_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PINS
  input  logic                   pin_valid,
  input  logic                   pin_lane,
  input  logic [ID_BITS-1:0]     pin_id,
  input  logic [TENANT_BITS-1:0] pin_tenant,
  input  logic [ADDR_BITS-1:0]   pin_addr,
  input  logic                   pin_epoch,
  input  logic                   pin_fill_credit,
  output logic                   pin_miss_credit,

  // HEAD TO THE MERGE FILE
  output logic                   head_valid,
  output logic [49:0]            head_data,            // {lane, id, tenant, addr, epoch}
  input  logic                   head_pop,

  // FILL CREDIT TO THE FILL ENGINE
  output logic                   fill_credit
);

  logic        in_valid;
  logic [49:0] in_data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      fill_credit <= 1'b0;
      pin_miss_credit <= 1'b0;
    end else begin
      in_valid <= pin_valid;
      fill_credit <= pin_fill_credit;
      pin_miss_credit <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {pin_lane, pin_id, pin_tenant, pin_addr, pin_epoch};
  end

  // QUEUE
  // The bank's credits bound the occupancy, so the count is not needed.
  // verilator lint_off PINCONNECTEMPTY
  queue #(
    .WIDTH (50),
    .DEPTH (MISS_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_data  (in_data),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      ()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
