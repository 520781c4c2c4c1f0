// -----------------------------------------------------------------------------
// compare_cell.sv
// One compare cell: descriptors, compare, phase and event slot
// -----------------------------------------------------------------------------
module compare_cell
  import timing_unit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Distribution register
  input  logic [31:0] time_0,
  input  logic [31:0] time_1,
  input  logic [12:0] angle_0,
  input  logic [12:0] angle_1,
  input  logic [12:0] angle_0_less_window,
  input  logic [12:0] angle_1_less_window,

  // Aligned with the compare register
  input  logic [31:0] aligned_time_0,
  input  logic [31:0] aligned_time_1,
  input  logic [12:0] aligned_angle_0,
  input  logic [12:0] aligned_angle_1,
  input  logic        aligned_synchronized,
  input  logic        aligned_stalled,

  // Return words for this cell
  input  logic        descriptor_valid,
  input  logic        descriptor_replay,
  input  logic [63:0] descriptor,
  input  logic        flush,

  // Configuration
  input  logic [2:0]  event_enable,

  // Refill request
  output logic        request,
  input  logic        request_taken,

  // Event slot
  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic [15:0] event_data,
  input  logic        event_taken,
  output logic        event_dropped,

  // Output logic and status
  output logic        pulse,
  output logic [3:0]  channel,
  output logic [15:0] status
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [1:0]  PHASE_IDLE   = 2'd0;
  localparam logic [1:0]  PHASE_WAIT   = 2'd1;
  localparam logic [1:0]  PHASE_PULSE  = 2'd2;
  localparam logic [1:0]  PHASE_HALTED = 2'd3;

  localparam logic signed [14:0] FULL_TURN = 15'(ANGLE_STEPS);
  localparam logic signed [14:0] HALF_TURN = 15'(ANGLE_STEPS / 2);

  // The angle is at most half a turn past the target: d modulo 7,680 is
  // below 3,840, for differences from -11,519 to 7,679.
  function automatic logic within_half(input logic signed [14:0] difference);
    within_half = difference >= 0 && difference < HALF_TURN || difference >= -FULL_TURN && difference < -HALF_TURN;
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  logic [1:0]  phase;
  logic        prefetch_valid;
  logic        chain_pending;
  logic        sequence_time;
  logic        armed;
  logic        first_compare;
  logic        outstanding;

  logic [63:32] active;
  logic        active_replay;
  logic        active_chained;
  logic [63:0] prefetch;
  logic        prefetch_replay;

  logic [1:0]  compare_tag;
  logic [31:0] compare_value;
  logic [12:0] compare_angle_less_window;
  logic [31:0] target;

  // ===========================================================================
  // Active and next descriptor
  // ===========================================================================

  logic [23:0] active_duration;
  logic [1:0]  active_base;
  logic [3:0]  active_channel;
  logic        active_end_kind;
  logic        active_chain;
  logic        active_valid;

  assign active_duration = active[DESCRIPTOR_DURATION +: 24];
  assign active_base     = active[DESCRIPTOR_BASE +: 2];
  assign active_channel  = active[DESCRIPTOR_CHANNEL +: 4];
  assign active_end_kind = active[DESCRIPTOR_KIND];
  assign active_chain    = active[DESCRIPTOR_CHAIN];
  assign active_valid    = phase == PHASE_WAIT || phase == PHASE_PULSE;

  logic [63:0] next_descriptor;
  logic        next_replay;
  logic        next_available;
  logic [31:0] next_start;

  assign next_descriptor = prefetch_valid ? prefetch : descriptor;
  assign next_replay     = prefetch_valid ? prefetch_replay : descriptor_replay;
  assign next_available  = prefetch_valid || descriptor_valid;
  assign next_start      = next_descriptor[DESCRIPTOR_START +: 32];

  // ===========================================================================
  // Compare register
  // ===========================================================================

  logic [1:0]  selected_base;
  logic [31:0] selected_value;

  // Chained starts and end kind 0 run on time_base_0
  always_comb begin
    unique case (phase)
      PHASE_WAIT:  selected_base = active_chained ? SELECT_TIME_0 : active_base;
      PHASE_PULSE: selected_base = active_end_kind ? active_base : SELECT_TIME_0;
      default:     selected_base = SELECT_TIME_0;
    endcase
  end

  always_comb begin
    unique case (selected_base)
      SELECT_TIME_0:  selected_value = time_0;
      SELECT_TIME_1:  selected_value = time_1;
      SELECT_ANGLE_0: selected_value = 32'(angle_0);
      SELECT_ANGLE_1: selected_value = 32'(angle_1);
    endcase
  end

  always_ff @(posedge clk) begin
    compare_tag               <= selected_base;
    compare_value             <= selected_value;
    compare_angle_less_window <= selected_base[0] ? angle_1_less_window : angle_0_less_window;
  end

  // ===========================================================================
  // Start and end decisions
  // ===========================================================================

  logic        compare_current;
  logic [31:0] difference;
  logic [14:0] window_difference;
  logic        time_reached;
  logic        angle_within_half;
  logic        window_within_half;
  logic        angle_in_window;

  assign compare_current    = compare_tag == selected_base;
  assign difference         = compare_value - target;
  assign window_difference  = {2'b0, compare_angle_less_window} - {2'b0, target[12:0]};
  assign time_reached       = !difference[31];
  assign angle_within_half  = within_half(difference[14:0]);
  assign window_within_half = within_half(window_difference);

  // The second compare runs against the angle less the window, so d < W
  // holds exactly when d is in the half turn and d - W is not.
  assign angle_in_window = angle_within_half && !window_within_half;

  logic angle_waiting;
  logic angle_counting;
  logic start;
  logic missed;
  logic arm;

  assign angle_waiting  = phase == PHASE_WAIT && !active_chained && active_base[1];
  assign angle_counting = angle_waiting && compare_current && aligned_synchronized;

  always_comb begin
    if (angle_waiting) begin
      start = angle_counting && armed && angle_in_window;
    end else begin
      start = phase == PHASE_WAIT && compare_current && time_reached;
    end
  end

  assign missed = angle_counting && first_compare && !active_replay && angle_within_half && window_within_half;
  assign arm    = angle_counting && !angle_in_window;

  logic angle_end;
  logic end_reached;
  logic pulse_end;

  assign angle_end = active_end_kind && active_base[1];

  always_comb begin
    if (angle_end) begin
      end_reached = compare_current && angle_within_half || !aligned_synchronized || aligned_stalled;
    end else begin
      end_reached = compare_current && time_reached;
    end
  end

  assign pulse_end = phase == PHASE_PULSE && end_reached;

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  logic sequence_halts;
  logic activate;
  logic next_chained;
  logic prefetch_load;

  assign sequence_halts = !active_chain && sequence_time;
  assign activate       = !flush && next_available && (phase == PHASE_IDLE || pulse_end && !sequence_halts);
  assign next_chained   = phase == PHASE_IDLE ? chain_pending : active_chain;
  assign prefetch_load  = descriptor_valid && !(activate && !prefetch_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (flush) begin
      phase <= PHASE_IDLE;
    end else if (activate) begin
      phase <= PHASE_WAIT;
    end else if (pulse_end) begin
      phase <= sequence_halts ? PHASE_HALTED : PHASE_IDLE;
    end else if (start) begin
      phase <= PHASE_PULSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_pending <= 1'b0;
      sequence_time <= 1'b0;
    end else if (flush) begin
      chain_pending <= 1'b0;
      sequence_time <= 1'b0;
    end else if (activate) begin
      chain_pending <= 1'b0;
      sequence_time <= next_chained ? sequence_time : !next_descriptor[DESCRIPTOR_BASE + 1];
    end else if (pulse_end) begin
      chain_pending <= active_chain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      first_compare <= 1'b0;
    end else if (flush) begin
      armed         <= 1'b0;
      first_compare <= 1'b0;
    end else if (activate) begin
      armed         <= !next_replay;
      first_compare <= 1'b1;
    end else if (pulse_end) begin
      armed         <= 1'b0;
      first_compare <= 1'b0;
    end else if (angle_counting) begin
      armed         <= armed || arm;
      first_compare <= 1'b0;
    end
  end

  // ===========================================================================
  // Descriptor registers
  // ===========================================================================

  logic active_clk;
  logic prefetch_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge active_clk) begin
    active         <= next_descriptor[63:32];
    active_replay  <= next_replay;
    active_chained <= next_chained;
  end

  always_ff @(posedge prefetch_clk) begin
    prefetch        <= descriptor;
    prefetch_replay <= descriptor_replay;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else if (flush) begin
      prefetch_valid <= 1'b0;
    end else if (prefetch_load) begin
      prefetch_valid <= 1'b1;
    end else if (activate) begin
      prefetch_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Target register
  // ===========================================================================

  logic [1:0]  begin_base;
  logic [31:0] begin_value;
  logic        duration_zero;
  logic [31:0] end_target;
  logic [31:0] chain_base;
  logic [31:0] chain_sum;
  logic [31:0] chain_target;
  logic [31:0] target_candidate;

  // A chained start compares time_base_0, so the selected base at the start
  // comes from the shared aligned register, not from the compare register.
  assign begin_base = active_end_kind ? active_base : SELECT_TIME_0;

  always_comb begin
    unique case (begin_base)
      SELECT_TIME_0:  begin_value = aligned_time_0;
      SELECT_TIME_1:  begin_value = aligned_time_1;
      SELECT_ANGLE_0: begin_value = 32'(aligned_angle_0);
      SELECT_ANGLE_1: begin_value = 32'(aligned_angle_1);
    endcase
  end

  // Angle end targets stay unreduced, below 11,520, and the half-turn test
  // covers that range, so no modulo step follows the adder.
  assign duration_zero = active_duration == '0;
  assign end_target    = begin_value + 32'(active_duration) + 32'(duration_zero);

  assign chain_base   = phase == PHASE_IDLE ? target : aligned_time_0;
  assign chain_sum    = chain_base + next_start;
  assign chain_target = next_chained ? chain_sum : next_start;

  // An end with no descriptor to follow keeps the end time for a late chain
  always_comb begin
    unique case (phase)
      PHASE_WAIT:  target_candidate = end_target;
      PHASE_PULSE: target_candidate = next_available && !sequence_halts ? chain_target : aligned_time_0;
      default:     target_candidate = chain_target;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start || pulse_end || activate) begin
      target <= target_candidate;
    end
  end

  // ===========================================================================
  // Refill request
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (flush) begin
      request <= 1'b0;
    end else if (activate) begin
      request <= 1'b1;
    end else if (request_taken) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (flush) begin
      outstanding <= 1'b0;
    end else if (activate) begin
      outstanding <= 1'b1;
    end else if (descriptor_valid) begin
      outstanding <= 1'b0;
    end
  end

  // ===========================================================================
  // Event slot
  // ===========================================================================

  logic       event_new;
  logic [1:0] event_new_kind;
  logic       slot_free;

  always_comb begin
    if (start) begin
      event_new_kind = EVENT_PULSE_START;
    end else if (pulse_end) begin
      event_new_kind = EVENT_PULSE_END;
    end else begin
      event_new_kind = EVENT_MISSED_START;
    end
  end

  assign event_new = !flush && (start && event_enable[0] || pulse_end && event_enable[1] || missed && event_enable[2]);

  // A slot emptied by the arbiter takes a new event in the same cycle
  assign slot_free = !event_valid || event_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid   <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_valid   <= event_new || !slot_free;
      event_dropped <= event_new && !slot_free;
    end
  end

  // A missed start reports the angle, every other event the time
  always_ff @(posedge clk) begin
    if (event_new && slot_free) begin
      event_kind <= event_new_kind;
      event_data <= missed ? compare_value[15:0] : aligned_time_0[15:0];
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign pulse   = phase == PHASE_PULSE;
  assign channel = active_channel;
  assign status  = {4'b0, active_valid ? active_channel : 4'b0, 2'b0, armed, outstanding, prefetch_valid, active_valid, phase};

  // ===========================================================================
  // Invariants
  // ===========================================================================

  // A cell raises a new request only once the last one is answered
  assert property (@(posedge clk) disable iff (!rst_n) !activate || descriptor_valid || !outstanding);

  // An idle cell never holds a prefetched descriptor
  assert property (@(posedge clk) disable iff (!rst_n) phase != PHASE_IDLE || !prefetch_valid);

endmodule
