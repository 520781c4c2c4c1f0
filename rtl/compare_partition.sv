// -----------------------------------------------------------------------------
// compare_partition.sv
// Compare cells and output logic for 16 channels
// -----------------------------------------------------------------------------
module compare_partition
  import timing_unit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,
  input  logic [1:0]                    partition_index,

  // West edge
  input  logic [BASE_BITS-1:0]          base_in,
  input  logic [4*RETURN_BITS-1:0]      return_in,
  output logic [4*REQUEST_BITS-1:0]     request_out,
  output logic [4*EVENT_BITS-1:0]       event_out,

  // East edge
  output logic [BASE_BITS-1:0]          base_out,
  output logic [3*RETURN_BITS-1:0]      return_out,
  input  logic [3*REQUEST_BITS-1:0]     request_in,
  input  logic [3*EVENT_BITS-1:0]       event_in,

  // North edge
  output logic [CHANNELS-1:0]           channel_out
);

  // ===========================================================================
  // Reset
  // ===========================================================================

  // The reset register stays off the scan chains, and scan_en holds the
  // internal reset inactive so that shifting never clears a chain.
  logic reset_register;
  logic internal_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_register <= 1'b0;
    end else begin
      reset_register <= 1'b1;
    end
  end

  // The input's own level joins the register's, so the internal reset
  // asserts with rst_n whatever state the reset register powered up in. An
  // edge-driven model of the register's clear would otherwise let the cells
  // run from a random state until the first clock edge.
  assign internal_rst_n = (reset_register & rst_n) | scan_en;

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // Feedthroughs
  // ===========================================================================

  logic [REQUEST_BITS-1:0] request_word;
  logic [EVENT_BITS-1:0]   event_word;

  assign return_out  = return_in[RETURN_BITS +: 3*RETURN_BITS];
  assign request_out = {request_in, request_word};
  assign event_out   = {event_in, event_word};

  // ===========================================================================
  // Partition registers
  // ===========================================================================

  logic                           access_valid;
  logic                           access_write;
  logic [7:0]                     access_address;
  logic [15:0]                    access_data;
  logic [COMPARE_CELLS-1:0][15:0] cell_status;
  logic [15:0]                    drop_count;
  logic [CHANNELS-1:0]            channel_enable;
  logic [CHANNELS-1:0]            channel_polarity;
  logic [CHANNELS-1:0]            force_enable;
  logic [CHANNELS-1:0]            force_level;
  logic [12:0]                    angle_window;
  logic [2:0]                     event_enable;
  logic                           drops_clear;
  logic                           read_valid;
  logic [15:0]                    read_data;

  partition_registers u_registers (
    .clk              (clk),
    .rst_n            (internal_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .cell_status      (cell_status),
    .channel_level    (channel_out),
    .drop_count       (drop_count),
    .channel_enable   (channel_enable),
    .channel_polarity (channel_polarity),
    .force_enable     (force_enable),
    .force_level      (force_level),
    .angle_window     (angle_window),
    .event_enable     (event_enable),
    .drops_clear      (drops_clear),
    .read_valid       (read_valid),
    .read_data        (read_data)
  );

  // ===========================================================================
  // Base pipeline
  // ===========================================================================

  logic [31:0] time_0;
  logic [31:0] time_1;
  logic [12:0] angle_0;
  logic [12:0] angle_1;
  logic [12:0] angle_0_less_window;
  logic [12:0] angle_1_less_window;
  logic [31:0] aligned_time_0;
  logic [31:0] aligned_time_1;
  logic [12:0] aligned_angle_0;
  logic [12:0] aligned_angle_1;
  logic        aligned_synchronized;
  logic        aligned_stalled;

  base_pipeline u_base_pipeline (
    .clk                  (clk),
    .scan_en              (scan_en),
    .partition_index      (partition_index),
    .angle_window         (angle_window),
    .base_in              (base_in),
    .base_out             (base_out),
    .time_0               (time_0),
    .time_1               (time_1),
    .angle_0              (angle_0),
    .angle_1              (angle_1),
    .angle_0_less_window  (angle_0_less_window),
    .angle_1_less_window  (angle_1_less_window),
    .aligned_time_0       (aligned_time_0),
    .aligned_time_1       (aligned_time_1),
    .aligned_angle_0      (aligned_angle_0),
    .aligned_angle_1      (aligned_angle_1),
    .aligned_synchronized (aligned_synchronized),
    .aligned_stalled      (aligned_stalled)
  );

  // ===========================================================================
  // Return decoder
  // ===========================================================================

  logic [COMPARE_CELLS-1:0] descriptor_valid;
  logic                     descriptor_replay;
  logic [63:0]              descriptor;
  logic [COMPARE_CELLS-1:0] flush;

  return_decoder u_return_decoder (
    .clk               (clk),
    .rst_n             (internal_rst_n),
    .return_word       (return_in[0 +: RETURN_BITS]),
    .descriptor_valid  (descriptor_valid),
    .descriptor_replay (descriptor_replay),
    .descriptor        (descriptor),
    .flush             (flush),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data)
  );

  // ===========================================================================
  // Compare cells
  // ===========================================================================

  logic [COMPARE_CELLS-1:0]       requests;
  logic [COMPARE_CELLS-1:0]       requests_taken;
  logic [COMPARE_CELLS-1:0]       slot_valid;
  logic [COMPARE_CELLS-1:0][1:0]  slot_kind;
  logic [COMPARE_CELLS-1:0][15:0] slot_data;
  logic [COMPARE_CELLS-1:0]       slots_taken;
  logic [COMPARE_CELLS-1:0]       dropped;
  logic [COMPARE_CELLS-1:0]       pulse;
  logic [COMPARE_CELLS-1:0][3:0]  channel;

  for (genvar index = 0; index < COMPARE_CELLS; index++) begin : g_cell
    compare_cell u_cell (
      .clk                  (clk),
      .rst_n                (internal_rst_n),
      .scan_en              (scan_en),
      .time_0               (time_0),
      .time_1               (time_1),
      .angle_0              (angle_0),
      .angle_1              (angle_1),
      .angle_0_less_window  (angle_0_less_window),
      .angle_1_less_window  (angle_1_less_window),
      .aligned_time_0       (aligned_time_0),
      .aligned_time_1       (aligned_time_1),
      .aligned_angle_0      (aligned_angle_0),
      .aligned_angle_1      (aligned_angle_1),
      .aligned_synchronized (aligned_synchronized),
      .aligned_stalled      (aligned_stalled),
      .descriptor_valid     (descriptor_valid[index]),
      .descriptor_replay    (descriptor_replay),
      .descriptor           (descriptor),
      .flush                (flush[index]),
      .event_enable         (event_enable),
      .request              (requests[index]),
      .request_taken        (requests_taken[index]),
      .event_valid          (slot_valid[index]),
      .event_kind           (slot_kind[index]),
      .event_data           (slot_data[index]),
      .event_taken          (slots_taken[index]),
      .event_dropped        (dropped[index]),
      .pulse                (pulse[index]),
      .channel              (channel[index]),
      .status               (cell_status[index])
    );
  end

  // ===========================================================================
  // Request arbiter
  // ===========================================================================

  request_arbiter u_request_arbiter (
    .clk          (clk),
    .rst_n        (internal_rst_n),
    .requests     (requests),
    .taken        (requests_taken),
    .request_word (request_word)
  );

  // ===========================================================================
  // Event arbiter
  // ===========================================================================

  event_arbiter u_event_arbiter (
    .clk         (clk),
    .rst_n       (internal_rst_n),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .slot_valid  (slot_valid),
    .slot_kind   (slot_kind),
    .slot_data   (slot_data),
    .taken       (slots_taken),
    .dropped     (dropped),
    .drops_clear (drops_clear),
    .drop_count  (drop_count),
    .event_word  (event_word)
  );

  // ===========================================================================
  // Output logic
  // ===========================================================================

  channel_output u_channel_output (
    .clk              (clk),
    .rst_n            (internal_rst_n),
    .pulse            (pulse),
    .channel          (channel),
    .channel_enable   (channel_enable),
    .channel_polarity (channel_polarity),
    .force_enable     (force_enable),
    .force_level      (force_level),
    .channel_out      (channel_out)
  );

endmodule
