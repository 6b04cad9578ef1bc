// Tenant enable registers, checked for both lanes in the cycle after a request is accepted.
module top_tenant_enables
  import route_pkg::*;
#(
  parameter int WORDS = (1 << TENANT_BITS) / 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // REGISTER ACCESS
  input  logic                              write,
  input  logic [2:0]                        word,
  input  logic [31:0]                       write_data,
  output logic [31:0]                       read_data,

  // LANE LOOKUP
  input  logic [LANES-1:0][WORDS-1:0]       lookup_word,      // one-hot tenant[7:5]
  input  logic [LANES-1:0][31:0]            lookup_bit,       // one-hot tenant[4:0]
  output logic [LANES-1:0]                  lookup_enabled
);

  logic [WORDS-1:0][31:0] enables;

  // STORAGE
  // The gates open during reset as well, because the enables are cleared by the core reset.
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic        word_clk;
    logic [31:0] word_enables;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && (word == 3'(k))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_enables <= '0;
      end else begin
        word_enables <= write_data;
      end
    end

    assign enables[k] = word_enables;
  end

  // READ
  assign read_data = enables[word];

  // LOOKUP
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WORDS-1:0] word_hit;

    for (genvar k = 0; k < WORDS; k++) begin : g_word
      assign word_hit[k] = |(enables[k] & lookup_bit[lane]);
    end

    assign lookup_enabled[lane] = |(word_hit & lookup_word[lane]);
  end

endmodule
