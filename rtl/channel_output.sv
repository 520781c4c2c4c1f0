// -----------------------------------------------------------------------------
// channel_output.sv
// Channel OR, enable, force, polarity and output register
// -----------------------------------------------------------------------------
module channel_output
  import timing_unit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Cells
  input  logic [COMPARE_CELLS-1:0]      pulse,
  input  logic [COMPARE_CELLS-1:0][3:0] channel,

  // Configuration
  input  logic [CHANNELS-1:0]           channel_enable,
  input  logic [CHANNELS-1:0]           channel_polarity,
  input  logic [CHANNELS-1:0]           force_enable,
  input  logic [CHANNELS-1:0]           force_level,

  output logic [CHANNELS-1:0]           channel_out
);

  // ===========================================================================
  // Pulses by channel
  // ===========================================================================

  logic [CHANNELS-1:0] channel_pulse;

  always_comb begin
    for (int line = 0; line < CHANNELS; line++) begin
      channel_pulse[line] = 1'b0;
      for (int index = 0; index < COMPARE_CELLS; index++) begin
        channel_pulse[line] = channel_pulse[line] || pulse[index] && channel[index] == 4'(line);
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic [CHANNELS-1:0] level;

  assign level = force_enable & force_level | ~force_enable & channel_enable & channel_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_out <= '0;
    end else begin
      channel_out <= level ^ channel_polarity;
    end
  end

endmodule
