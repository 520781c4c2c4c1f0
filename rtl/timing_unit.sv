// -----------------------------------------------------------------------------
// timing_unit.sv
// Crank-angle injection and ignition timing unit, top level
// -----------------------------------------------------------------------------
module timing_unit
  import timing_unit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Host command stream
  input  logic        host_cmd_valid,
  output logic        host_cmd_ready,
  input  logic [31:0] host_cmd_data,

  // Host response stream
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [31:0] host_rsp_data,

  // Engine position inputs
  input  logic        crank_in,
  input  logic [1:0]  cam_in,

  // Injector and ignition channels
  output logic [63:0] channel_out,

  // Scan
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Reset synchronizer
  // The internal reset is held inactive during scan shift, so that shifting
  // never clears a chain.
  logic reset_synchronized;
  logic core_rst_n;

  synchronizer u_reset_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (reset_synchronized)
  );

  assign core_rst_n = reset_synchronized || scan_en;

  // Angle generator
  logic [BASE_BITS-1:0] base_bus;
  logic                 generator_enable;
  logic                 cam_select;
  logic [7:0]           filter_length;
  logic [15:0]          prescale;
  logic [12:0]          angle_offset;
  logic                 revolution;
  logic [5:0]           tooth;
  logic [23:0]          tooth_period;

  angle_generator u_angle_generator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .crank_in      (crank_in),
    .cam_in        (cam_in),
    .enable        (generator_enable),
    .cam_select    (cam_select),
    .filter_length (filter_length),
    .prescale      (prescale),
    .angle_offset  (angle_offset),
    .base_bus      (base_bus),
    .revolution    (revolution),
    .tooth         (tooth),
    .tooth_period  (tooth_period)
  );

  // Store and host interface links
  logic [PARTITIONS*REQUEST_BITS-1:0] request_bus;
  logic [PARTITIONS*RETURN_BITS-1:0]  return_bus;
  logic [PARTITIONS*EVENT_BITS-1:0]   event_bus;
  logic                               descriptor_request;
  logic                               descriptor_write;
  logic [1:0]                         descriptor_bank;
  logic [7:0]                         descriptor_address;
  logic [63:0]                        descriptor_write_data;
  logic                               descriptor_done;
  logic [63:0]                        descriptor_read_data;
  logic                               queue_write;
  logic                               run_write;
  logic [1:0]                         queue_partition;
  logic [CELL_BITS-1:0]               queue_cell;
  logic [7:0]                         queue_base;
  logic [7:0]                         queue_last;
  logic [1:0]                         queue_bank;
  logic                               queue_run;
  logic [31:0]                        queue_read_data;
  logic                               config_request;
  logic [1:0]                         config_partition;
  logic [1:0]                         config_kind;
  logic [CELL_BITS-1:0]               config_cell;
  logic [24:0]                        config_payload;
  logic                               config_done;

  // Descriptor store
  descriptor_store u_descriptor_store (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .request_bus           (request_bus),
    .return_bus            (return_bus),
    .descriptor_request    (descriptor_request),
    .descriptor_write      (descriptor_write),
    .descriptor_bank       (descriptor_bank),
    .descriptor_address    (descriptor_address),
    .descriptor_write_data (descriptor_write_data),
    .descriptor_done       (descriptor_done),
    .descriptor_read_data  (descriptor_read_data),
    .queue_write           (queue_write),
    .run_write             (run_write),
    .queue_partition       (queue_partition),
    .queue_cell            (queue_cell),
    .queue_base            (queue_base),
    .queue_last            (queue_last),
    .queue_bank            (queue_bank),
    .queue_run             (queue_run),
    .queue_read_data       (queue_read_data),
    .config_request        (config_request),
    .config_partition      (config_partition),
    .config_kind           (config_kind),
    .config_cell           (config_cell),
    .config_payload        (config_payload),
    .config_done           (config_done)
  );

  // Host interface
  host_interface u_host_interface (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .host_cmd_valid        (host_cmd_valid),
    .host_cmd_ready        (host_cmd_ready),
    .host_cmd_data         (host_cmd_data),
    .host_rsp_valid        (host_rsp_valid),
    .host_rsp_ready        (host_rsp_ready),
    .host_rsp_data         (host_rsp_data),
    .event_bus             (event_bus),
    .descriptor_request    (descriptor_request),
    .descriptor_write      (descriptor_write),
    .descriptor_bank       (descriptor_bank),
    .descriptor_address    (descriptor_address),
    .descriptor_write_data (descriptor_write_data),
    .descriptor_done       (descriptor_done),
    .descriptor_read_data  (descriptor_read_data),
    .queue_write           (queue_write),
    .run_write             (run_write),
    .queue_partition       (queue_partition),
    .queue_cell            (queue_cell),
    .queue_base            (queue_base),
    .queue_last            (queue_last),
    .queue_bank            (queue_bank),
    .queue_run             (queue_run),
    .queue_read_data       (queue_read_data),
    .config_request        (config_request),
    .config_partition      (config_partition),
    .config_kind           (config_kind),
    .config_cell           (config_cell),
    .config_payload        (config_payload),
    .config_done           (config_done),
    .base_bus              (base_bus),
    .revolution            (revolution),
    .tooth                 (tooth),
    .tooth_period          (tooth_period),
    .generator_enable      (generator_enable),
    .cam_select            (cam_select),
    .filter_length         (filter_length),
    .prescale              (prescale),
    .angle_offset          (angle_offset)
  );

  // Partition chain
  // Each partition passes the buses of the partitions east of it, one slot
  // lower. Slots that no partition feeds are tied off.
  logic [BASE_BITS-1:0]      base_link_1;
  logic [BASE_BITS-1:0]      base_link_2;
  logic [BASE_BITS-1:0]      base_link_3;
  logic [3*RETURN_BITS-1:0]  return_link_1;
  logic [3*RETURN_BITS-1:0]  return_link_2;
  logic [3*RETURN_BITS-1:0]  return_link_3;
  logic [4*REQUEST_BITS-1:0] request_link_1;
  logic [4*REQUEST_BITS-1:0] request_link_2;
  logic [4*REQUEST_BITS-1:0] request_link_3;
  logic [4*EVENT_BITS-1:0]   event_link_1;
  logic [4*EVENT_BITS-1:0]   event_link_2;
  logic [4*EVENT_BITS-1:0]   event_link_3;

  compare_partition u_partition_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .partition_index (2'd0),
    .base_in         (base_bus),
    .return_in       (return_bus),
    .request_out     (request_bus),
    .event_out       (event_bus),
    .base_out        (base_link_1),
    .return_out      (return_link_1),
    .request_in      (request_link_1[3*REQUEST_BITS-1:0]),
    .event_in        (event_link_1[3*EVENT_BITS-1:0]),
    .channel_out     (channel_out[15:0])
  );

  compare_partition u_partition_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .partition_index (2'd1),
    .base_in         (base_link_1),
    .return_in       ({{RETURN_BITS{1'b0}}, return_link_1}),
    .request_out     (request_link_1),
    .event_out       (event_link_1),
    .base_out        (base_link_2),
    .return_out      (return_link_2),
    .request_in      (request_link_2[3*REQUEST_BITS-1:0]),
    .event_in        (event_link_2[3*EVENT_BITS-1:0]),
    .channel_out     (channel_out[31:16])
  );

  compare_partition u_partition_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .partition_index (2'd2),
    .base_in         (base_link_2),
    .return_in       ({{RETURN_BITS{1'b0}}, return_link_2}),
    .request_out     (request_link_2),
    .event_out       (event_link_2),
    .base_out        (base_link_3),
    .return_out      (return_link_3),
    .request_in      (request_link_3[3*REQUEST_BITS-1:0]),
    .event_in        (event_link_3[3*EVENT_BITS-1:0]),
    .channel_out     (channel_out[47:32])
  );

  compare_partition u_partition_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .partition_index (2'd3),
    .base_in         (base_link_3),
    .return_in       ({{RETURN_BITS{1'b0}}, return_link_3}),
    .request_out     (request_link_3),
    .event_out       (event_link_3),
    .base_out        (),
    .return_out      (),
    .request_in      ({3*REQUEST_BITS{1'b0}}),
    .event_in        ({3*EVENT_BITS{1'b0}}),
    .channel_out     (channel_out[63:48])
  );

  // Scan chains
  // The chains are stitched in the layout. Pins 1:0 carry the top's own two
  // chains and pins 2p+3:2p+2 those of partition p.
  assign scan_out[1:0] = 2'd0;

endmodule
