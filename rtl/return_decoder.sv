// -----------------------------------------------------------------------------
// return_decoder.sv
// Return input register and return word decode
// -----------------------------------------------------------------------------
module return_decoder
  import timing_unit_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [RETURN_BITS-1:0]   return_word,

  // Descriptors and flushes
  output logic [COMPARE_CELLS-1:0] descriptor_valid,
  output logic                     descriptor_replay,
  output logic [63:0]              descriptor,
  output logic [COMPARE_CELLS-1:0] flush,

  // Register access
  output logic                     access_valid,
  output logic                     access_write,
  output logic [7:0]               access_address,
  output logic [15:0]              access_data
);

  // ===========================================================================
  // Return input register
  // ===========================================================================

  logic                 return_valid;
  logic [1:0]           return_kind;
  logic [CELL_BITS-1:0] return_cell;
  logic [63:0]          return_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_word[RETURN_VALID];
    end
  end

  always_ff @(posedge clk) begin
    return_kind    <= return_word[RETURN_KIND +: 2];
    return_cell    <= return_word[RETURN_CELL +: CELL_BITS];
    return_payload <= return_word[RETURN_PAYLOAD +: 64];
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic is_descriptor;
  logic is_flush;

  assign is_descriptor = return_valid && (return_kind == RETURN_DESCRIPTOR || return_kind == RETURN_DESCRIPTOR_WRAP);
  assign is_flush      = return_valid && return_kind == RETURN_FLUSH;

  for (genvar index = 0; index < COMPARE_CELLS; index++) begin : g_cell
    assign descriptor_valid[index] = is_descriptor && return_cell == CELL_BITS'(index);
    assign flush[index]            = is_flush && return_cell == CELL_BITS'(index);
  end

  assign descriptor_replay = return_kind == RETURN_DESCRIPTOR_WRAP;
  assign descriptor        = return_payload;

  assign access_valid   = return_valid && return_kind == RETURN_REGISTER;
  assign access_write   = return_payload[24];
  assign access_address = return_payload[23:16];
  assign access_data    = return_payload[15:0];

endmodule
