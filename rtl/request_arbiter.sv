// -----------------------------------------------------------------------------
// request_arbiter.sv
// Refill request arbiter and request register
// -----------------------------------------------------------------------------
module request_arbiter
  import timing_unit_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [COMPARE_CELLS-1:0] requests,
  output logic [COMPARE_CELLS-1:0] taken,
  output logic [REQUEST_BITS-1:0]  request_word
);

  // ===========================================================================
  // Arbiter
  // ===========================================================================

  logic [CELL_BITS-1:0] grant_index;

  round_robin_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .requests    (requests),
    .enable      (1'b1),
    .grant       (taken),
    .grant_index (grant_index)
  );

  // ===========================================================================
  // Request register
  // ===========================================================================

  logic                 request_valid;
  logic [CELL_BITS-1:0] request_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_cell  <= '0;
    end else begin
      request_valid <= requests != '0;
      request_cell  <= grant_index;
    end
  end

  // Refill is the only request kind
  assign request_word[REQUEST_VALID]             = request_valid;
  assign request_word[REQUEST_CELL +: CELL_BITS] = request_cell;
  assign request_word[REQUEST_KIND +: 2]         = REQUEST_REFILL;

endmodule
