// -----------------------------------------------------------------------------
// timing_unit_pkg.sv
// Sizes and bus field positions of the timing unit
// -----------------------------------------------------------------------------
package timing_unit_pkg;

  // Sizing
  localparam int COMPARE_CELLS   = 14;
  localparam int PARTITIONS      = 4;
  localparam int CHANNELS        = 16;
  localparam int CELL_BITS       = 5;
  localparam int QUEUE_COUNT     = PARTITIONS * COMPARE_CELLS;

  // Bus widths
  localparam int BASE_BITS       = 100;
  localparam int RETURN_BITS     = 72;
  localparam int REQUEST_BITS    = 8;
  localparam int EVENT_BITS      = 24;

  // Angle
  localparam int ANGLE_STEPS     = 7680;
  localparam int STEPS_PER_TOOTH = 64;

  // Base bus fields
  localparam int BASE_TIME_0     = 0;
  localparam int BASE_TIME_1     = 32;
  localparam int BASE_ANGLE_0    = 64;
  localparam int BASE_ANGLE_1    = 80;
  localparam int BASE_SYNCHRONIZED = 96;
  localparam int BASE_TOOTH_EDGE = 97;
  localparam int BASE_CYCLE_START = 98;
  localparam int BASE_STALLED    = 99;

  // Return word fields
  localparam int RETURN_PAYLOAD  = 0;
  localparam int RETURN_CELL     = 64;
  localparam int RETURN_KIND     = 69;
  localparam int RETURN_VALID    = 71;

  localparam logic [1:0] RETURN_DESCRIPTOR      = 2'd0;
  localparam logic [1:0] RETURN_DESCRIPTOR_WRAP = 2'd1;
  localparam logic [1:0] RETURN_REGISTER        = 2'd2;
  localparam logic [1:0] RETURN_FLUSH           = 2'd3;

  // Request fields
  localparam int REQUEST_KIND    = 0;
  localparam int REQUEST_CELL    = 2;
  localparam int REQUEST_VALID   = 7;

  localparam logic [1:0] REQUEST_REFILL = 2'd0;

  // Event fields
  localparam int EVENT_DATA      = 0;
  localparam int EVENT_CELL      = 16;
  localparam int EVENT_KIND      = 21;
  localparam int EVENT_VALID     = 23;

  localparam logic [1:0] EVENT_PULSE_START  = 2'd0;
  localparam logic [1:0] EVENT_PULSE_END    = 2'd1;
  localparam logic [1:0] EVENT_MISSED_START = 2'd2;
  localparam logic [1:0] EVENT_READ_DATA    = 2'd3;

  // Descriptor fields
  localparam int DESCRIPTOR_START    = 0;
  localparam int DESCRIPTOR_DURATION = 32;
  localparam int DESCRIPTOR_BASE     = 56;
  localparam int DESCRIPTOR_CHANNEL  = 58;
  localparam int DESCRIPTOR_KIND     = 62;
  localparam int DESCRIPTOR_CHAIN    = 63;

  localparam logic [1:0] SELECT_TIME_0  = 2'd0;
  localparam logic [1:0] SELECT_TIME_1  = 2'd1;
  localparam logic [1:0] SELECT_ANGLE_0 = 2'd2;
  localparam logic [1:0] SELECT_ANGLE_1 = 2'd3;

endpackage
