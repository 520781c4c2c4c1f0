// -----------------------------------------------------------------------------
// base_pipeline.sv
// Base bus station, equalizing stages and distribution register
// -----------------------------------------------------------------------------
module base_pipeline
  import timing_unit_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [1:0]           partition_index,
  input  logic [12:0]          angle_window,

  // Base bus
  input  logic [BASE_BITS-1:0] base_in,
  output logic [BASE_BITS-1:0] base_out,

  // Distribution register
  output logic [31:0]          time_0,
  output logic [31:0]          time_1,
  output logic [12:0]          angle_0,
  output logic [12:0]          angle_1,
  output logic [12:0]          angle_0_less_window,
  output logic [12:0]          angle_1_less_window,

  // Aligned with the compare registers
  output logic [31:0]          aligned_time_0,
  output logic [31:0]          aligned_time_1,
  output logic [12:0]          aligned_angle_0,
  output logic [12:0]          aligned_angle_1,
  output logic                 aligned_synchronized,
  output logic                 aligned_stalled
);

  // ===========================================================================
  // West station
  // ===========================================================================

  logic [BASE_BITS-1:0] station;

  always_ff @(posedge clk) begin
    station <= base_in;
  end

  assign base_out = station;

  // ===========================================================================
  // Equalizing stages
  // ===========================================================================

  // Only the fields that the cells use travel past the station
  typedef struct packed {
    logic        stalled;
    logic        synchronized_flag;
    logic [12:0] angle_1;
    logic [12:0] angle_0;
    logic [31:0] time_1;
    logic [31:0] time_0;
  } stage_values_t;

  stage_values_t station_values;
  stage_values_t first_stage;
  stage_values_t second_stage;
  stage_values_t third_stage;
  stage_values_t equalized;

  assign station_values.stalled           = station[BASE_STALLED];
  assign station_values.synchronized_flag = station[BASE_SYNCHRONIZED];
  assign station_values.angle_1           = station[BASE_ANGLE_1 +: 13];
  assign station_values.angle_0           = station[BASE_ANGLE_0 +: 13];
  assign station_values.time_1            = station[BASE_TIME_1 +: 32];
  assign station_values.time_0            = station[BASE_TIME_0 +: 32];

  // The index is static, and a register keeps its port delay off the paths
  // through the equalizer.
  logic [1:0] position;

  always_ff @(posedge clk) begin
    position <= partition_index;
  end

  // Partition p enters the chain at stage p + 1 and passes 3 - p stages. The
  // stages ahead of the entry are stopped to save power.
  logic first_clk;
  logic second_clk;
  logic third_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (position == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (!position[1]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (position != 2'd3),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge first_clk) begin
    first_stage <= station_values;
  end

  always_ff @(posedge second_clk) begin
    second_stage <= position == 2'd1 ? station_values : first_stage;
  end

  always_ff @(posedge third_clk) begin
    third_stage <= position == 2'd2 ? station_values : second_stage;
  end

  assign equalized = position == 2'd3 ? station_values : third_stage;

  // ===========================================================================
  // Angle less window
  // ===========================================================================

  // Both candidates are formed at once, so one carry chain sets the path
  logic [12:0] window;
  logic [12:0] window_complement;

  always_ff @(posedge clk) begin
    window            <= angle_window;
    window_complement <= 13'(ANGLE_STEPS) - angle_window;
  end

  logic [13:0] angle_0_difference;
  logic [13:0] angle_1_difference;
  logic [12:0] angle_0_wrapped;
  logic [12:0] angle_1_wrapped;
  logic [12:0] angle_0_shifted;
  logic [12:0] angle_1_shifted;

  assign angle_0_difference = {1'b0, equalized.angle_0} - {1'b0, window};
  assign angle_1_difference = {1'b0, equalized.angle_1} - {1'b0, window};
  assign angle_0_wrapped    = equalized.angle_0 + window_complement;
  assign angle_1_wrapped    = equalized.angle_1 + window_complement;
  assign angle_0_shifted    = angle_0_difference[13] ? angle_0_wrapped : angle_0_difference[12:0];
  assign angle_1_shifted    = angle_1_difference[13] ? angle_1_wrapped : angle_1_difference[12:0];

  // ===========================================================================
  // Distribution register
  // ===========================================================================

  logic distributed_synchronized;
  logic distributed_stalled;

  always_ff @(posedge clk) begin
    time_0                   <= equalized.time_0;
    time_1                   <= equalized.time_1;
    angle_0                  <= equalized.angle_0;
    angle_1                  <= equalized.angle_1;
    distributed_synchronized <= equalized.synchronized_flag;
    distributed_stalled      <= equalized.stalled;
    angle_0_less_window      <= angle_0_shifted;
    angle_1_less_window      <= angle_1_shifted;
  end

  // ===========================================================================
  // Aligned register
  // ===========================================================================

  always_ff @(posedge clk) begin
    aligned_time_0       <= time_0;
    aligned_time_1       <= time_1;
    aligned_angle_0      <= angle_0;
    aligned_angle_1      <= angle_1;
    aligned_synchronized <= distributed_synchronized;
    aligned_stalled      <= distributed_stalled;
  end

endmodule
