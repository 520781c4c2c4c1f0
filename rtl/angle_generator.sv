// -----------------------------------------------------------------------------
// angle_generator.sv
// Crank and cam decoding, time and angle bases
// -----------------------------------------------------------------------------
module angle_generator
  import timing_unit_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Engine position pins
  input  logic                 crank_in,
  input  logic [1:0]           cam_in,

  // Control registers
  input  logic                 enable,
  input  logic                 cam_select,
  input  logic [7:0]           filter_length,
  input  logic [15:0]          prescale,
  input  logic [12:0]          angle_offset,

  // Generator register
  output logic [BASE_BITS-1:0] base_bus,

  // Status
  output logic                 revolution,
  output logic [5:0]           tooth,
  output logic [23:0]          tooth_period
);

  localparam int          PINS             = 3;
  localparam int          CRANK            = 0;
  localparam int          CAM_0            = 1;
  localparam int          CAM_1            = 2;
  localparam int          STEP_BITS        = $clog2(STEPS_PER_TOOTH);
  localparam logic [23:0] PERIOD_MAX       = '1;
  localparam logic [5:0]  LAST_TOOTH       = 6'd57;
  localparam logic [12:0] HALF_CYCLE       = 13'(ANGLE_STEPS / 2);
  localparam logic [12:0] REVOLUTION_0_END = 13'(ANGLE_STEPS / 2 - 1);
  localparam logic [12:0] REVOLUTION_1_END = 13'(ANGLE_STEPS - 1);

  // ---------------------------------------------------------------------------
  // Synchronizers and noise filters
  // ---------------------------------------------------------------------------

  logic [PINS-1:0] pin_async;
  logic [PINS-1:0] pin_sync;
  logic [PINS-1:0] pin_rise;
  logic [7:0]      filter_threshold;

  assign pin_async = {cam_in, crank_in};

  // A length of 0 filters like a length of 1
  assign filter_threshold = (filter_length == 8'd0) ? 8'd0 : filter_length - 8'd1;

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    logic       level;
    logic       ripe;
    logic [7:0] count;
    logic       differ;
    logic       flip;
    logic [7:0] count_next;

    synchronizer u_synchronizer (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (pin_async[pin]),
      .data_out (pin_sync[pin])
    );

    assign differ     = pin_sync[pin] ^ level;
    assign flip       = differ & ripe;
    assign count_next = (differ && !flip) ? count + 8'd1 : 8'd0;

    // The threshold compare is made a cycle ahead on the next count, so the
    // edge itself comes straight from registers.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= 1'b0;
        count <= 8'd0;
        ripe  <= 1'b0;
      end else begin
        level <= level ^ flip;
        count <= count_next;
        ripe  <= count_next >= filter_threshold;
      end
    end

    assign pin_rise[pin] = flip & pin_sync[pin];
  end

  // ---------------------------------------------------------------------------
  // Tooth and cam edges
  // ---------------------------------------------------------------------------

  logic tooth_event;
  logic cam_event;

  assign tooth_event = enable & pin_rise[CRANK];
  assign cam_event   = enable & (cam_select ? pin_rise[CAM_1] : pin_rise[CAM_0]);

  // ---------------------------------------------------------------------------
  // Period measurement
  // ---------------------------------------------------------------------------

  logic [23:0] period_count;
  logic [22:0] period_third;
  logic [1:0]  period_remainder;
  logic        period_full;
  logic        period_long;
  logic [24:0] gap_threshold;
  logic [24:0] threshold_full;
  logic [24:0] threshold_third;
  logic [1:0]  edge_count;
  logic        stall_event;
  logic        gap;

  assign period_full = period_count == PERIOD_MAX;
  assign stall_event = enable & period_full & !tooth_event;
  assign gap         = tooth_event & edge_count[1] & period_long;

  // Period count with its quotient by 3 kept alongside, so the gap period
  // divided by 3 is ready in the cycle of the gap itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count     <= 24'd0;
      period_third     <= 23'd0;
      period_remainder <= 2'd0;
    end else if (!enable) begin
      period_count     <= 24'd0;
      period_third     <= 23'd0;
      period_remainder <= 2'd0;
    end else if (tooth_event) begin
      period_count     <= 24'd1;
      period_third     <= 23'd0;
      period_remainder <= 2'd1;
    end else if (!period_full) begin
      period_count <= period_count + 24'd1;
      if (period_remainder == 2'd2) begin
        period_third     <= period_third + 23'd1;
        period_remainder <= 2'd0;
      end else begin
        period_remainder <= period_remainder + 2'd1;
      end
    end
  end

  // Gap threshold, floor(1.5 x previous period)
  assign threshold_full  = {1'b0, period_count} + {2'b0, period_count[23:1]};
  assign threshold_third = {2'b0, period_third} + {3'b0, period_third[22:1]};

  always_ff @(posedge clk) begin
    if (tooth_event) begin
      gap_threshold <= gap ? threshold_third : threshold_full;
    end
  end

  // Set once the count passes the threshold, so the gap test at the next
  // tooth edge is a single flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_long <= 1'b0;
    end else if (!enable || tooth_event) begin
      period_long <= 1'b0;
    end else if ({1'b0, period_count} == gap_threshold) begin
      period_long <= 1'b1;
    end
  end

  // Edges since enable or stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= 2'd0;
    end else if (!enable || stall_event) begin
      edge_count <= 2'd0;
    end else if (tooth_event && !edge_count[1]) begin
      edge_count <= edge_count + 2'd1;
    end
  end

  // Interpolation period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tooth_period <= 24'd0;
    end else if (!enable) begin
      tooth_period <= 24'd0;
    end else if (tooth_event) begin
      tooth_period <= gap ? {1'b0, period_third} : period_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronization
  // ---------------------------------------------------------------------------

  logic synchronized;
  logic stalled;
  logic cam_flag;
  logic cam_seen;
  logic last_tooth;
  logic enter;
  logic advance;
  logic lose;

  // A cam edge in the cycle of a gap counts for that gap
  assign cam_seen   = cam_flag | cam_event;
  assign last_tooth = tooth == LAST_TOOTH;
  assign enter      = gap & (synchronized ? last_tooth : cam_seen);
  assign advance    = tooth_event & !gap & synchronized & !last_tooth;
  assign lose       = synchronized & (stall_event | (tooth_event & !enter & !advance));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_flag <= 1'b0;
    end else if (!enable || gap) begin
      cam_flag <= 1'b0;
    end else if (cam_event) begin
      cam_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
    end else if (!enable || lose) begin
      synchronized <= 1'b0;
    end else if (enter) begin
      synchronized <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= enable & !tooth_event & (stalled | period_full);
    end
  end

  // Tooth and revolution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tooth      <= 6'd0;
      revolution <= 1'b0;
    end else if (enter) begin
      tooth      <= 6'd0;
      revolution <= !cam_seen;
    end else if (advance) begin
      tooth <= tooth + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Angle interpolation
  // ---------------------------------------------------------------------------

  logic [12:0]           angle;
  logic [23-STEP_BITS:0] step_timer;
  logic [23-STEP_BITS:0] step_interval;
  logic                  step_due;
  logic                  angle_stop;
  logic                  step;
  logic                  tooth_edge_flag;
  logic                  cycle_start_flag;

  assign step_interval = (tooth_period[23:STEP_BITS] == '0) ? 1 : tooth_period[23:STEP_BITS];
  assign step_due      = step_timer == step_interval;

  // Last step before the next boundary, which after tooth 57 lies beyond the
  // two missing teeth
  assign angle_stop = last_tooth ? (angle == (revolution ? REVOLUTION_1_END : REVOLUTION_0_END))
                                 : (&angle[STEP_BITS-1:0]);

  assign step = synchronized & step_due & !angle_stop & !tooth_event & !period_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_timer <= 1;
    end else if (!enable || tooth_event || step_due) begin
      step_timer <= 1;
    end else begin
      step_timer <= step_timer + 1;
    end
  end

  // Outside tooth 57 the angle stays within its tooth, so its upper bits
  // name the boundary that the next tooth edge moves on from.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 13'd0;
    end else if (enter) begin
      angle <= cam_seen ? 13'd0 : HALF_CYCLE;
    end else if (advance) begin
      angle <= {angle[12:STEP_BITS] + 1'b1, STEP_BITS'(0)};
    end else if (step) begin
      angle <= angle + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tooth_edge_flag  <= 1'b0;
      cycle_start_flag <= 1'b0;
    end else begin
      tooth_edge_flag  <= tooth_event;
      cycle_start_flag <= enter & cam_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset angle
  // ---------------------------------------------------------------------------

  logic [13:0] offset_sum;
  logic [12:0] offset_wrapped;
  logic [12:0] angle_shifted;

  assign offset_sum     = {1'b0, angle} + {1'b0, angle_offset};
  assign offset_wrapped = 13'(offset_sum - 14'(ANGLE_STEPS));
  assign angle_shifted  = offset_sum >= 14'(ANGLE_STEPS) ? offset_wrapped : offset_sum[12:0];

  // ---------------------------------------------------------------------------
  // Generator register
  // ---------------------------------------------------------------------------

  logic [31:0] time_0;
  logic [31:0] time_1;
  logic [15:0] prescale_count;
  logic        prescale_restart;

  assign time_0           = base_bus[BASE_TIME_0 +: 32];
  assign time_1           = base_bus[BASE_TIME_1 +: 32];
  assign prescale_restart = prescale_count >= prescale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_count <= 16'd0;
    end else if (prescale_restart) begin
      prescale_count <= 16'd0;
    end else begin
      prescale_count <= prescale_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_bus <= '0;
    end else begin
      base_bus[BASE_TIME_0 +: 32]  <= time_0 + 32'd1;
      base_bus[BASE_TIME_1 +: 32]  <= prescale_restart ? time_1 + 32'd1 : time_1;
      base_bus[BASE_ANGLE_0 +: 16] <= {3'b000, angle};
      base_bus[BASE_ANGLE_1 +: 16] <= {3'b000, angle_shifted};
      base_bus[BASE_SYNCHRONIZED]  <= synchronized;
      base_bus[BASE_TOOTH_EDGE]    <= tooth_edge_flag;
      base_bus[BASE_CYCLE_START]   <= cycle_start_flag;
      base_bus[BASE_STALLED]       <= stalled;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) tooth <= LAST_TOOTH);
  assert property (@(posedge clk) disable iff (!rst_n) angle < 13'(ANGLE_STEPS));
  assert property (@(posedge clk) disable iff (!rst_n) step_timer <= step_interval);
  assert property (@(posedge clk) disable iff (!rst_n)
    !synchronized || last_tooth || angle[12:STEP_BITS] == 7'(tooth) + (revolution ? 7'd60 : 7'd0));

endmodule
