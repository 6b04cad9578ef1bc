// First-in first-out queue whose head entry is held in its own register.
module top_result_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int ROWS = DEPTH - 1;
  localparam int POINTER_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COUNT_BITS = $clog2(ROWS + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;          // entries behind the head
  logic [COUNT_BITS-1:0]   stored_up;
  logic [COUNT_BITS-1:0]   stored_down;
  logic [WIDTH-1:0]        rows [ROWS];
  logic [WIDTH-1:0]        oldest_row;
  logic                    head_free;
  logic                    rows_empty;
  logic                    load_from_rows;
  logic                    load_from_push;
  logic                    write_row;
  logic                    head_clk;

  // STEERING
  // The head register takes the oldest entry as soon as it is free, so an entry pushed into an
  // empty queue is at the head on the next cycle.
  assign rows_empty = stored == '0;
  assign head_free = !head_valid || pop;
  assign load_from_rows = head_free && !rows_empty;
  assign load_from_push = head_free && rows_empty && push;
  assign write_row = push && (!rows_empty || (head_valid && !pop));

  // ROWS
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_row && (write_pointer == POINTER_BITS'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= push_data;
    end

    assign rows[row] = row_data;
  end

  // HEAD
  always_comb begin
    oldest_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (read_pointer == POINTER_BITS'(row)) begin
        oldest_row = rows[row];
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_from_rows || load_from_push),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= load_from_rows ? oldest_row : push_data;
  end

  // POINTERS
  // The count is chosen from precomputed values, because pop arrives late from the arbiters.
  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      head_valid <= load_from_rows || load_from_push || (head_valid && !pop);
      if (write_row) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ROWS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_from_rows) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ROWS - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_row && !load_from_rows) begin
        stored <= stored_up;
      end else if (load_from_rows && !write_row) begin
        stored <= stored_down;
      end
    end
  end

endmodule
