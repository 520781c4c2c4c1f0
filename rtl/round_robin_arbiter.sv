// -----------------------------------------------------------------------------
// round_robin_arbiter.sv
// Round-robin choice of one compare cell
// -----------------------------------------------------------------------------
module round_robin_arbiter
  import timing_unit_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [COMPARE_CELLS-1:0] requests,
  input  logic                     enable,
  output logic [COMPARE_CELLS-1:0] grant,
  output logic [CELL_BITS-1:0]     grant_index
);

  // ===========================================================================
  // Priority mask
  // ===========================================================================

  // Cells above the last grant come first
  logic [COMPARE_CELLS-1:0] above_last;
  logic [COMPARE_CELLS-1:0] masked;
  logic [COMPARE_CELLS-1:0] candidates;

  assign masked     = requests & above_last;
  assign candidates = masked != '0 ? masked : requests;

  // ===========================================================================
  // Lowest candidate
  // ===========================================================================

  logic [COMPARE_CELLS-1:0] below;

  always_comb begin
    for (int index = 0; index < COMPARE_CELLS; index++) begin
      below[index] = |(candidates & COMPARE_CELLS'((1 << index) - 1));
    end
  end

  assign grant = enable ? candidates & ~below : '0;

  always_comb begin
    grant_index = '0;
    for (int index = 0; index < COMPARE_CELLS; index++) begin
      grant_index = grant_index | (grant[index] ? CELL_BITS'(index) : '0);
    end
  end

  // ===========================================================================
  // Pointer
  // ===========================================================================

  logic [COMPARE_CELLS-1:0] above_grant;

  always_comb begin
    for (int index = 0; index < COMPARE_CELLS; index++) begin
      above_grant[index] = |(grant & COMPARE_CELLS'((1 << index) - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last <= above_grant;
    end
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);

  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~requests) == '0);

endmodule
