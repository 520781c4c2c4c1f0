// =============================================================================
// timing_unit_model.sv
// Reference model of the timing unit
// =============================================================================
`timescale 1ns/1ps

package timing_unit_model_pkg;

  import timing_unit_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int CELL_COUNT    = PARTITIONS * COMPARE_CELLS;
  localparam int HISTORY_SIZE  = 16384;
  localparam int HALF_ANGLE    = ANGLE_STEPS / 2;

  // A cell decides at edge n on the generator value of edge n - 7, six cycles
  // to its compare register and one into the phase register.
  localparam int COMPARE_LAG   = 7;

  // Refill arrival, counted from the edge at which the cell raises its flag.
  // The upper bound covers up to 20 cells in round robin, each issue losing up
  // to 3 cycles to other partitions on a shared bank, and config word skips.
  localparam int REFILL_MIN     = 7;
  localparam int REFILL_MAX     = 96;
  localparam int RUN_REFILL_MIN = 4;

  // A start that is already due when a descriptor arrives lands one or two
  // cycles after the arrival, depending on whether the first compare counts.
  localparam int START_SLACK   = 3;

  // The model's angle runs one cycle ahead of the earliest edge that the
  // specification allows, so the real angle lags it by 1 to 4 cycles.
  localparam int ANGLE_LAG     = 4;

  localparam int CONFIG_LAG    = 6;
  localparam int FLUSH_LAG     = 6;

  localparam bit [31:0] OPEN   = 32'hFFFF_0000;

  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_WAIT    = 1;
  localparam int PHASE_PULSE   = 2;
  localparam int PHASE_HALT    = 3;

  localparam int SELECT_NONE   = 4;

  localparam int WINDOW_NONE   = 0;
  localparam int WINDOW_START  = 1;
  localparam int WINDOW_END    = 2;

  localparam int EVENT_START   = 0;
  localparam int EVENT_END     = 1;
  localparam int EVENT_MISSED  = 2;

  localparam int LEVEL_LOW     = 0;
  localparam int LEVEL_HIGH    = 1;
  localparam int LEVEL_UNKNOWN = 2;

  // Opcodes and response kinds
  localparam int OP_DESCRIPTOR_WRITE = 1;
  localparam int OP_DESCRIPTOR_READ  = 2;
  localparam int OP_QUEUE_WRITE      = 3;
  localparam int OP_QUEUE_READ       = 4;
  localparam int OP_QUEUE_RUN        = 5;
  localparam int OP_PARTITION_WRITE  = 6;
  localparam int OP_PARTITION_READ   = 7;
  localparam int OP_CONTROL_WRITE    = 8;
  localparam int OP_CONTROL_READ     = 9;

  localparam int RESPONSE_ACK   = 1;
  localparam int RESPONSE_READ  = 2;
  localparam int RESPONSE_EVENT = 3;
  localparam int RESPONSE_ERROR = 15;

  // Control register addresses
  localparam int CONTROL_GENERATOR = 8'h00;
  localparam int CONTROL_PRESCALE  = 8'h01;
  localparam int CONTROL_OFFSET    = 8'h02;
  localparam int CONTROL_STATUS    = 8'h03;
  localparam int CONTROL_PERIOD    = 8'h04;
  localparam int CONTROL_ANGLE     = 8'h05;
  localparam int CONTROL_TIME_0    = 8'h06;
  localparam int CONTROL_TIME_1    = 8'h07;
  localparam int CONTROL_DROPS     = 8'h08;

  // Partition register addresses
  localparam int REG_ENABLE        = 8'h00;
  localparam int REG_POLARITY      = 8'h01;
  localparam int REG_FORCE_ENABLE  = 8'h02;
  localparam int REG_FORCE_LEVEL   = 8'h03;
  localparam int REG_WINDOW        = 8'h04;
  localparam int REG_EVENT_ENABLE  = 8'h05;
  localparam int REG_DROPS         = 8'h06;
  localparam int REG_LEVEL         = 8'h07;
  localparam int REG_CELL_STATUS   = 8'h20;

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  typedef struct packed {
    bit        chain;
    bit        end_kind;
    bit [3:0]  channel;
    bit [1:0]  select;
    bit [23:0] duration;
    bit [31:0] start;
  } descriptor_t;

  function automatic descriptor_t make_descriptor(bit [31:0] start, int duration, int select,
                                                  int channel, bit end_kind, bit chain);
    descriptor_t d;
    d.start    = start;
    d.duration = duration[23:0];
    d.select   = select[1:0];
    d.channel  = channel[3:0];
    d.end_kind = end_kind;
    d.chain    = chain;
    return d;
  endfunction

  // Modular helpers
  function automatic bit time_reached(bit [31:0] value, bit [31:0] target);
    bit [31:0] difference;
    difference = value - target;
    return difference < 32'h8000_0000;
  endfunction

  function automatic int angle_difference(int value, int target);
    int difference;
    difference = (value - target) % ANGLE_STEPS;
    return (difference < 0) ? difference + ANGLE_STEPS : difference;
  endfunction

  function automatic bit angle_missed(int distance, int window);
    return distance >= window && distance < ANGLE_STEPS / 2;
  endfunction

  function automatic bit [31:0] later(bit [31:0] value, int amount);
    if (value >= OPEN) return OPEN;
    return value + amount;
  endfunction

  function automatic bit [31:0] maximum(bit [31:0] a, bit [31:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit [31:0] time_0_at(bit [31:0] edge_number);
    return (edge_number >= 2) ? edge_number - 2 : 0;
  endfunction

  // ===========================================================================
  // Pseudo-random source
  // ===========================================================================

  // Own generator, so both simulators draw the same stimulus from one seed.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Angle generator
  // ===========================================================================

  typedef struct {
    bit [31:0] time_1;
    bit [15:0] angle_0;
    bit [15:0] angle_1;
    bit        synchronized;
    bit        stalled;
    bit [5:0]  tooth;
    bit        revolution;
    bit [23:0] period;
    bit [31:0] interval;
  } generator_entry_t;

  class generator_model;
    bit          enable;
    bit          cam_select;
    int          filter_length;
    int          angle_offset;
    int unsigned prescale;

    // Input filters: crank, cam 0, cam 1
    bit          filtered [3];
    int          differ [3];
    bit [31:0]   tooth_due [$];
    bit [31:0]   cam_due [$];

    // Tooth measurement
    bit          counting;
    bit [31:0]   last_tooth;
    int          periods;
    int unsigned previous_period;
    bit          cam_flag;
    bit          synchronized;
    bit          stalled;
    int          tooth;
    int          revolution;
    int unsigned tooth_period;
    int unsigned interval;
    int unsigned step_count;
    int unsigned steps;
    int unsigned step_limit;
    int          angle_0;

    // Prescaled time
    int unsigned prescale_count;
    bit [31:0]   time_1;
    int unsigned time_1_lag;

    // The stimulus keeps the crank input low through this edge
    bit [31:0]   crank_low_until;

    generator_entry_t history [HISTORY_SIZE];
    bit [31:0]   newest;

    function new();
      reset();
    endfunction

    function void reset();
      generator_entry_t blank;
      enable          = 0;
      cam_select      = 0;
      filter_length   = 4;
      angle_offset    = 0;
      prescale        = 0;
      for (int i = 0; i < 3; i++) begin
        filtered[i] = 0;
        differ[i]   = 0;
      end
      tooth_due.delete();
      cam_due.delete();
      counting        = 0;
      last_tooth      = 0;
      periods         = 0;
      previous_period = 0;
      cam_flag        = 0;
      synchronized    = 0;
      stalled         = 0;
      tooth           = 0;
      revolution      = 0;
      tooth_period    = 0;
      interval        = 1;
      step_count      = 0;
      steps           = 0;
      step_limit      = 0;
      angle_0         = 0;
      prescale_count  = 0;
      time_1          = 0;
      time_1_lag      = 0;
      crank_low_until = 0;
      newest          = 0;
      blank           = '{default: 0};
      blank.interval  = 1;
      for (int i = 0; i < HISTORY_SIZE; i++) history[i] = blank;
    endfunction

    function generator_entry_t at(bit [31:0] edge_number);
      generator_entry_t blank;
      if (edge_number[31] || edge_number == 0 || edge_number > newest) begin
        blank = '{default: 0};
        blank.interval = 1;
        if (edge_number > newest && !edge_number[31] && newest != 0) return history[newest % HISTORY_SIZE];
        return blank;
      end
      return history[edge_number % HISTORY_SIZE];
    endfunction

    // Levels sampled by the first synchronizer stage at this edge
    function void sample(bit [31:0] edge_number, bit crank, bit [1:0] cam);
      bit level [3];
      int length;
      level[0] = crank;
      level[1] = cam[0];
      level[2] = cam[1];
      length   = (filter_length == 0) ? 1 : filter_length;
      for (int i = 0; i < 3; i++) begin
        if (level[i] != filtered[i]) begin
          differ[i]++;
          if (differ[i] >= length) begin
            filtered[i] = level[i];
            differ[i]   = 0;
            if (level[i] && enable) begin
              if (i == 0) tooth_due.push_back(edge_number + 2);
              else if (i - 1 == int'(cam_select)) cam_due.push_back(edge_number + 2);
            end
          end
        end else begin
          differ[i] = 0;
        end
      end
    endfunction

    // The angle has stood at its last step before the next tooth since edge
    // first, and no tooth edge can arrive by edge last.
    function bit angle_held(bit [31:0] first, bit [31:0] last);
      generator_entry_t entry;
      if (!enable || !synchronized || steps < step_limit || tooth_due.size() > 0) return 0;
      if (crank_low_until < last || first == 0 || first > newest || newest - first >= HISTORY_SIZE) return 0;
      for (bit [31:0] e = first; e <= newest; e++) begin
        entry = at(e);
        if (!entry.synchronized || entry.angle_0 != angle_0) return 0;
      end
      return 1;
    endfunction

    function void tooth_edge(bit [31:0] edge_number);
      int unsigned period;
      bit gap;
      bit cam;
      stalled = 0;
      if (!counting) begin
        counting   = 1;
        last_tooth = edge_number;
        periods    = 0;
        return;
      end
      period     = edge_number - last_tooth;
      last_tooth = edge_number;
      gap        = (periods >= 1) && (longint'(period) * 2 > longint'(previous_period) * 3);
      periods++;
      if (gap) begin
        cam      = cam_flag;
        cam_flag = 0;
        if (synchronized) begin
          if (tooth == 57) begin
            tooth      = 0;
            revolution = cam ? 0 : 1;
          end else begin
            synchronized = 0;
          end
        end else if (cam) begin
          synchronized = 1;
          tooth        = 0;
          revolution   = 0;
        end
        previous_period = period / 3;
        tooth_period    = period / 3;
      end else begin
        if (synchronized) begin
          if (tooth == 57) synchronized = 0;
          else tooth++;
        end
        previous_period = period;
        tooth_period    = period;
      end
      if (synchronized) begin
        angle_0    = (60 * revolution + tooth) * STEPS_PER_TOOTH;
        interval   = (tooth_period / 64 > 0) ? tooth_period / 64 : 1;
        step_count = 0;
        steps      = 0;
        step_limit = (tooth == 57) ? 191 : 63;
      end
    endfunction

    function void step(bit [31:0] edge_number);
      generator_entry_t entry;
      bit tooth_now;
      tooth_now = 0;
      while (tooth_due.size() > 0 && tooth_due[0] <= edge_number) begin
        void'(tooth_due.pop_front());
        tooth_now = 1;
      end
      while (cam_due.size() > 0 && cam_due[0] <= edge_number) begin
        void'(cam_due.pop_front());
        if (enable) cam_flag = 1;
      end

      if (!enable) begin
        synchronized = 0;
        stalled      = 0;
        counting     = 0;
        periods      = 0;
      end else if (tooth_now) begin
        tooth_edge(edge_number);
      end else if (counting && edge_number - last_tooth >= 32'h00FF_FFFF) begin
        stalled      = 1;
        synchronized = 0;
        counting     = 0;
        periods      = 0;
      end else if (synchronized) begin
        step_count++;
        if (step_count >= interval) begin
          step_count = 0;
          if (steps < step_limit) begin
            steps++;
            angle_0 = (angle_0 + 1) % ANGLE_STEPS;
          end
        end
      end

      // Prescaled time
      if (edge_number >= 3) begin
        prescale_count++;
        if (prescale_count > prescale) begin
          prescale_count = 0;
          time_1++;
        end
      end

      entry.time_1       = time_1;
      entry.angle_0      = angle_0;
      entry.angle_1      = (angle_0 + angle_offset) % ANGLE_STEPS;
      entry.synchronized = synchronized;
      entry.stalled      = stalled;
      entry.tooth        = tooth;
      entry.revolution   = revolution;
      entry.period       = tooth_period;
      entry.interval     = interval;
      history[edge_number % HISTORY_SIZE] = entry;
      newest = edge_number;
    endfunction
  endclass

  // ===========================================================================
  // Expected pulse event
  // ===========================================================================

  class event_record;
    int        kind;
    bit [31:0] low;
    bit [31:0] high;
    bit        optional;
    bit        received;
    bit [31:0] created;
  endclass

  // ===========================================================================
  // Host command
  // ===========================================================================

  class command_record;
    int unsigned id;
    bit [31:0]   words [$];
    int          opcode;
    int          response_kind;
    int          data_count;
    bit [31:0]   first_accept;
    bit [31:0]   last_accept;
    bit [31:0]   response_edge;
    bit [31:0]   offered_edge;
    bit          responded;
    bit          finished;
    bit [31:0]   data [$];
    int          words_accepted;

    function bit [31:0] header();
      return words[0];
    endfunction
  endclass

  // Partition configuration snapshot
  typedef struct {
    bit [15:0] enable;
    bit [15:0] polarity;
    bit [15:0] force_enable;
    bit [15:0] force_level;
    bit [12:0] window;
    bit [2:0]  event_enable;
    bit [31:0] deadline;
    int unsigned command;
  } partition_config_t;

  typedef class timing_unit_model;

  // ===========================================================================
  // Compare cell
  // ===========================================================================

  class cell_model;
    timing_unit_model unit;
    int          partition;
    int          number;
    int          queue_index;

    bit          run;
    bit          flushing;
    bit [31:0]   flush_start;
    bit [31:0]   flush_deadline;
    bit [31:0]   flushed;

    bit          active_valid;
    descriptor_t active;
    bit          active_replay;
    bit          active_chained;
    bit          prefetch_valid;
    descriptor_t prefetch;
    bit          prefetch_replay;
    bit          prefetch_ambiguous;
    bit [31:0]   prefetch_high;
    int          prefetch_address;

    bit          refill_pending;
    descriptor_t refill;
    bit          refill_replay;
    bit          refill_ambiguous;
    bit [31:0]   refill_low;
    bit [31:0]   refill_high;
    int          refill_address;
    bit [31:0]   refill_log [$];

    bit [31:0]   activation_low;
    bit [31:0]   activation_high;

    int          phase;
    bit          armed;
    bit          first_compare;
    bit          sequence_time_first;
    bit          chain_pending;
    bit [31:0]   chain_time;
    bit [31:0]   start_time;
    bit [31:0]   start_value;
    bit [31:0]   end_time;
    bit [31:0]   end_value;
    bit [31:0]   last_end;
    int          select_1;
    int          select_2;

    int          window_kind;
    bit          window_watched;
    bit          wide_end;
    bit [31:0]   window_low;
    bit [31:0]   window_high;
    bit [31:0]   window_value;
    event_record window_event;

    bit          unchecked;
    int          level;
    int          level_channel;
    bit [31:0]   status_since;

    event_record events [$];

    function new(timing_unit_model unit, int partition, int number);
      this.unit      = unit;
      this.partition = partition;
      this.number      = number;
      this.queue_index     = partition * COMPARE_CELLS + number;
      reset();
    endfunction

    function void reset();
      run                 = 0;
      flushing            = 0;
      flush_start         = 0;
      flush_deadline      = 0;
      flushed             = 0;
      active_valid        = 0;
      active              = '0;
      active_replay       = 0;
      active_chained      = 0;
      prefetch_valid      = 0;
      prefetch            = '0;
      prefetch_replay     = 0;
      prefetch_ambiguous  = 0;
      prefetch_high       = 0;
      prefetch_address    = -1;
      refill_pending      = 0;
      refill              = '0;
      refill_replay       = 0;
      refill_ambiguous    = 0;
      refill_low          = 0;
      refill_high         = 0;
      refill_address      = -1;
      refill_log.delete();
      activation_low      = 0;
      activation_high     = 0;
      phase               = PHASE_IDLE;
      armed               = 0;
      first_compare       = 0;
      sequence_time_first = 0;
      chain_pending       = 0;
      chain_time          = 0;
      start_time          = 0;
      start_value         = 0;
      end_time            = 0;
      end_value           = 0;
      last_end            = 0;
      select_1            = SELECT_NONE;
      select_2            = SELECT_NONE;
      window_kind         = WINDOW_NONE;
      window_watched      = 0;
      wide_end            = 0;
      window_low          = 0;
      window_high         = 0;
      window_value        = 0;
      window_event        = null;
      unchecked           = 0;
      level               = LEVEL_LOW;
      level_channel       = 0;
      status_since        = 0;
      events.delete();
    endfunction

    // Base that the compare register loads in the current phase
    function int selection();
      case (phase)
        PHASE_WAIT:  return active_chained ? 0 : int'(active.select);
        PHASE_PULSE: return active.end_kind ? int'(active.select) : 0;
        default:     return SELECT_NONE;
      endcase
    endfunction

    function bit [31:0] base_value(int select, generator_entry_t entry, bit [31:0] edge_number);
      case (select)
        0:       return time_0_at(edge_number - COMPARE_LAG);
        1:       return entry.time_1;
        2:       return entry.angle_0;
        default: return entry.angle_1;
      endcase
    endfunction

    function void trace_note(string message);
      unit.trace(queue_index, message);
    endfunction

    function void mark_unchecked(string reason);
      if (!unchecked) unit.note_unchecked(partition, number, reason);
      unchecked = 1;
      for (int i = 0; i < events.size(); i++) events[i].optional = 1;
      unit.busy[queue_index] = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Refills
    // -------------------------------------------------------------------------

    function void request_refill(bit [31:0] edge_number, bit [31:0] edge_high, int minimum);
      if (!run) return;
      if (flushing) begin
        unit.queue_index_uncertain[queue_index] = 1;
        return;
      end
      unit.read_queue(queue_index, edge_number, refill, refill_replay, refill_ambiguous, refill_address);
      refill_pending = 1;
      refill_low     = edge_number + minimum;
      refill_high    = later(edge_high, REFILL_MAX);
      unit.trace(queue_index, $sformatf("refill 0x%016x requested at %0d, due %0d to %0d", refill, edge_number,
                                  refill_low, refill_high));
      status_since   = edge_number;
      refill_log.push_back(refill_high);
      if (refill_log.size() > 8) void'(refill_log.pop_front());
    endfunction

    function void activate(bit [31:0] edge_number, descriptor_t descriptor, bit replay, bit chained,
                           bit ambiguous, bit [31:0] arrival_high);
      if (ambiguous) mark_unchecked("descriptor may be the old or the new one");
      unit.trace(queue_index, $sformatf("activate 0x%016x at edge %0d, arrival by %0d, chained %0d replay %0d",
                                  descriptor, edge_number, arrival_high, chained, replay));
      active_valid   = 1;
      active         = descriptor;
      active_replay  = replay;
      active_chained = chained;
      if (chained) chain_time = last_end + descriptor.start;
      else sequence_time_first = (descriptor.select < 2);
      armed           = !replay;
      first_compare   = 1;
      phase           = PHASE_WAIT;
      activation_low  = edge_number;
      activation_high = maximum(edge_number, arrival_high);
      status_since    = edge_number;
      request_refill(edge_number, activation_high, REFILL_MIN);
    endfunction

    function void arrive(bit [31:0] edge_number);
      refill_pending = 0;
      status_since   = edge_number;
      if (phase == PHASE_IDLE) begin
        activate(edge_number, refill, refill_replay, chain_pending, refill_ambiguous, refill_high);
        chain_pending = 0;
      end else begin
        prefetch_valid     = 1;
        prefetch           = refill;
        prefetch_replay    = refill_replay;
        prefetch_ambiguous = refill_ambiguous;
        prefetch_high      = refill_high;
        prefetch_address   = refill_address;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Transitions
    // -------------------------------------------------------------------------

    function void apply_start(bit [31:0] edge_number, bit [31:0] value);
      int duration;
      generator_entry_t early;
      unit.trace(queue_index, $sformatf("start at edge %0d, channel %0d", edge_number, active.channel));
      duration     = (active.duration == 0) ? 1 : int'(active.duration);
      phase        = PHASE_PULSE;
      start_time   = time_0_at(edge_number - COMPARE_LAG);
      wide_end     = 0;
      // Inside the window rather than on its start step, the real unit may
      // have seen an angle a few cycles older.
      if (active.select >= 2 && active.end_kind && (active_chained || value != active.start)) begin
        early    = unit.generator.at(edge_number - COMPARE_LAG - ANGLE_LAG);
        wide_end = 1;
        if (early.synchronized &&
            angle_difference(int'(value), (active.select == 2) ? early.angle_0 : early.angle_1) <= 32)
          value = (active.select == 2) ? early.angle_0 : early.angle_1;
      end
      start_value  = value;
      end_time     = start_time + duration;
      if (active.select >= 2) end_value = (value + duration) % ANGLE_STEPS;
      else end_value = value + duration;
      status_since = edge_number;
    endfunction

    function void apply_end(bit [31:0] edge_number);
      unit.trace(queue_index, $sformatf("end at edge %0d", edge_number));
      last_end     = time_0_at(edge_number - COMPARE_LAG);
      status_since = edge_number;
      if (active.chain) begin
        if (prefetch_valid) begin
          prefetch_valid = 0;
          activate(edge_number, prefetch, prefetch_replay, 1, prefetch_ambiguous, prefetch_high);
        end else begin
          phase         = PHASE_IDLE;
          active_valid  = 0;
          chain_pending = 1;
        end
      end else if (sequence_time_first) begin
        phase = PHASE_HALT;
      end else if (prefetch_valid) begin
        prefetch_valid = 0;
        activate(edge_number, prefetch, prefetch_replay, 0, prefetch_ambiguous, prefetch_high);
      end else begin
        phase         = PHASE_IDLE;
        active_valid  = 0;
        chain_pending = 0;
      end
    endfunction

    // A transition due at this edge, exact or inside a window
    function void transition(int kind, bit [31:0] edge_number, bit [31:0] high, bit [31:0] value);
      event_record record;
      record = unit.add_event(this, (kind == WINDOW_START) ? EVENT_START : EVENT_END,
                              time_0_at(edge_number - COMPARE_LAG),
                              time_0_at(later(high, -COMPARE_LAG)), edge_number);
      if (high == edge_number) begin
        if (kind == WINDOW_START) apply_start(edge_number, value);
        else apply_end(edge_number);
      end else begin
        unit.trace(queue_index, $sformatf("%s window %0d to %0d", kind == WINDOW_START ? "start" : "end",
                                    edge_number, high));
        window_kind    = kind;
        window_watched = 0;
        window_low     = edge_number;
        window_high    = high;
        window_value = value;
        window_event = record;
      end
    endfunction

    function void resolve(bit [31:0] edge_number, bit exact = 1);
      if (window_event != null && exact) begin
        window_event.low  = time_0_at(edge_number - COMPARE_LAG);
        window_event.high = window_event.low;
      end
      if (window_kind == WINDOW_START) begin
        apply_start(edge_number, window_value);
        // The observed start bounds the arrival, and with it the next refill
        if (edge_number - 1 < activation_high) activation_high = edge_number - 1;
        if (refill_pending && later(activation_high, REFILL_MAX) < refill_high)
          refill_high = later(activation_high, REFILL_MAX);
        if (prefetch_valid && later(activation_high, REFILL_MAX) < prefetch_high)
          prefetch_high = later(activation_high, REFILL_MAX);
      end else begin
        apply_end(edge_number);
      end
      window_kind  = WINDOW_NONE;
      window_event = null;
      // The state after this edge changed, and with it the base for the next compare
      select_1     = selection();
    endfunction

    // A start found due at its first compare may land as late as the arrival allows
    function bit [31:0] start_high(bit [31:0] edge_number, int lag);
      bit [31:0] high;
      high = edge_number + lag;
      if (activation_high > activation_low && edge_number <= later(activation_high, START_SLACK))
        high = maximum(high, later(activation_high, START_SLACK));
      return high;
    endfunction

    function void first_angle_compare(bit [31:0] edge_number, generator_entry_t entry, int angle,
                                      int window, output bit missed);
      int behind;
      int ahead;
      int distance;
      bit ambiguous;
      missed    = 0;
      ambiguous = 0;
      distance  = angle_difference(angle, int'(active.start));
      behind    = ANGLE_LAG / int'(entry.interval) + 1;
      ahead     = 0;
      if (activation_high > activation_low) begin
        if (activation_high >= OPEN) ahead = 128;
        else if (later(activation_high, START_SLACK) > edge_number)
          ahead = int'(later(activation_high, START_SLACK) - edge_number) / int'(entry.interval) + 1;
      end
      // A held angle reads the same at every edge the first compare may fall on
      if (unit.generator.angle_held(edge_number - COMPARE_LAG - ANGLE_LAG,
                                    later(later(activation_high, START_SLACK), 1))) begin
        behind = 0;
        ahead  = 0;
      end
      for (int k = -behind; k <= ahead; k++)
        if (angle_missed(angle_difference(angle + k, int'(active.start)), window) !=
            angle_missed(distance, window)) ambiguous = 1;
      if (ambiguous) mark_unchecked("missed start depends on when the descriptor arrived");
      if (angle_missed(distance, window)) begin
        missed = 1;
        void'(unit.add_event(this, EVENT_MISSED, angle_difference(angle - behind, 0),
                             angle_difference(angle + ahead, 0), edge_number));
      end
    endfunction

    function void evaluate_wait(bit [31:0] edge_number, generator_entry_t entry, bit counts);
      bit [31:0] base;
      int angle;
      int distance;
      int window;
      bit missed;
      if (!counts) return;
      if (active_chained) begin
        if (time_reached(time_0_at(edge_number - COMPARE_LAG), chain_time))
          transition(WINDOW_START, edge_number, start_high(edge_number, 0),
                     base_value(active.select, entry, edge_number));
        return;
      end
      case (active.select)
        0: begin
          base = time_0_at(edge_number - COMPARE_LAG);
          if (time_reached(base, active.start))
            transition(WINDOW_START, edge_number, start_high(edge_number, 0), base);
        end
        1: begin
          base = entry.time_1;
          if (time_reached(base, active.start))
            transition(WINDOW_START, edge_number, start_high(edge_number, unit.generator.time_1_lag), base);
        end
        default: begin
          if (!entry.synchronized) return;
          angle    = (active.select == 2) ? int'(entry.angle_0) : int'(entry.angle_1);
          distance = angle_difference(angle, int'(active.start));
          window   = unit.window_of(partition);
          if (first_compare) begin
            first_compare = 0;
            if (!active_replay) begin
              first_angle_compare(edge_number, entry, angle, window, missed);
              if (missed) return;
            end
          end
          if (!armed && distance >= window) begin
            armed        = 1;
            status_since = edge_number;
          end else if (armed && distance < window) begin
            transition(WINDOW_START, edge_number, start_high(edge_number, ANGLE_LAG), angle);
          end
        end
      endcase
    endfunction

    function void evaluate_pulse(bit [31:0] edge_number, generator_entry_t entry, bit counts);
      int angle;
      if (active.select >= 2 && active.end_kind && (!entry.synchronized || entry.stalled)) begin
        transition(WINDOW_END, edge_number, edge_number + ANGLE_LAG, 0);
        return;
      end
      if (!counts) return;
      if (!active.end_kind || active.select == 0) begin
        if (time_reached(time_0_at(edge_number - COMPARE_LAG), end_time))
          transition(WINDOW_END, edge_number, edge_number, 0);
      end else if (active.select == 1) begin
        if (time_reached(entry.time_1, end_value))
          transition(WINDOW_END, edge_number, edge_number + unit.generator.time_1_lag, 0);
      end else begin
        angle = (active.select == 2) ? int'(entry.angle_0) : int'(entry.angle_1);
        if (angle_difference(angle, int'(end_value)) < HALF_ANGLE)
          transition(WINDOW_END, edge_number, edge_number + (wide_end ? 2 * ANGLE_LAG : ANGLE_LAG), 0);
      end
    endfunction

    // -------------------------------------------------------------------------
    // One edge
    // -------------------------------------------------------------------------

    function void step(bit [31:0] edge_number);
      generator_entry_t entry;
      bit counts;

      if (flushing && edge_number >= flush_deadline) flush(edge_number);

      if (refill_pending && edge_number >= refill_low) arrive(edge_number);

      if (window_kind == WINDOW_NONE) begin
        entry  = unit.generator.at(edge_number - COMPARE_LAG);
        counts = (select_2 == SELECT_NONE) || (select_2 == select_1);
        case (phase)
          PHASE_WAIT:  evaluate_wait(edge_number, entry, counts);
          PHASE_PULSE: evaluate_pulse(edge_number, entry, counts);
          default: ;
        endcase
      end

      select_2 = select_1;
      select_1 = selection();
      update_level();
      update_busy();
    endfunction

    function void update_busy();
      bit quiet;
      quiet = (phase == PHASE_IDLE || phase == PHASE_HALT) && !refill_pending && !flushing && !unchecked &&
              window_kind == WINDOW_NONE;
      if (quiet && unit.busy[queue_index]) begin
        select_1 = SELECT_NONE;
        select_2 = SELECT_NONE;
        level    = LEVEL_LOW;
      end
      unit.busy[queue_index] = !quiet;
    endfunction

    function void update_level();
      level_channel = active.channel;
      if (unchecked || flushing) level = LEVEL_UNKNOWN;
      else if (window_kind != WINDOW_NONE) level = LEVEL_UNKNOWN;
      else if (phase == PHASE_PULSE) level = LEVEL_HIGH;
      else level = LEVEL_LOW;
    endfunction

    // Called with the observed level when this cell alone decides its channel
    function void observe(bit [31:0] edge_number, bit observable, bit observed);
      if (window_kind == WINDOW_NONE) return;
      if (observable) begin
        if ((window_kind == WINDOW_START) == observed) begin
          // Exact only if the edge before was seen without the transition
          if (!window_watched && edge_number != window_low)
            mark_unchecked("transition hidden while the channel could not be observed");
          resolve(edge_number);
          update_level();
          return;
        end
        window_watched = 1;
        if (edge_number >= window_high) begin
          unit.error($sformatf("partition %0d cell %0d: pulse %s not seen by edge %0d (window from %0d)",
                               partition, number, (window_kind == WINDOW_START) ? "start" : "end",
                               window_high + 1, window_low + 1));
          resolve(edge_number);
          update_level();
        end
      end else begin
        window_watched = 0;
        if (edge_number >= window_high) begin
          if (!flushing) mark_unchecked("transition window closed unobserved");
          resolve(edge_number, 0);
          update_level();
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run bit
    // -------------------------------------------------------------------------

    function void set_run(bit [31:0] edge_number);
      run = 1;
      if (unit.queue_index_uncertain[queue_index]) mark_unchecked("queue_index index unknown after a flush");
      request_refill(edge_number, OPEN, RUN_REFILL_MIN);
      update_busy();
    endfunction

    function void start_flush(bit [31:0] edge_number);
      flushing       = 1;
      flush_start    = edge_number;
      flush_deadline = OPEN;
      status_since   = OPEN;
      if (refill_pending) unit.queue_index_uncertain[queue_index] = 1;
      update_busy();
    endfunction

    // The cell may report the end of a pulse that the flush cut short
    function void flush(bit [31:0] edge_number);
      event_record record;
      unit.trace(queue_index, $sformatf("flushed at edge %0d", edge_number));
      if (phase == PHASE_PULSE || window_kind != WINDOW_NONE) begin
        record = unit.add_event(this, EVENT_END, time_0_at(flush_start - COMPARE_LAG),
                                time_0_at(edge_number), edge_number);
        if (record != null) record.optional = 1;
      end
      flushed        = edge_number;
      run            = 0;
      flushing       = 0;
      active_valid   = 0;
      prefetch_valid = 0;
      refill_pending = 0;
      chain_pending  = 0;
      phase          = PHASE_IDLE;
      window_kind    = WINDOW_NONE;
      window_event   = null;
      unchecked      = 0;
      status_since   = edge_number;
    endfunction

    // Value of CELL_STATUS, and which bits are defined in this state
    function void status(output bit [15:0] value, output bit [15:0] mask);
      value      = 0;
      mask       = 16'h001B;
      value[1:0] = phase[1:0];
      value[3]   = prefetch_valid;
      value[4]   = refill_pending;
      if (phase != PHASE_HALT) begin
        value[2] = active_valid;
        mask[2]  = 1;
      end
      if (active_valid && phase != PHASE_HALT) begin
        value[11:8] = active.channel;
        mask[11:8]  = 4'hF;
        if (phase == PHASE_WAIT && !active_chained && active.select >= 2) begin
          value[5] = armed;
          mask[5]  = 1;
        end
      end
    endfunction
  endclass

  // ===========================================================================
  // Whole unit
  // ===========================================================================

  class timing_unit_model;
    generator_model    generator;
    cell_model         cells [CELL_COUNT];

    // Descriptor store
    bit [63:0]         memory [4][256];
    bit                memory_known [4][256];
    bit [63:0]         memory_old [4][256];
    bit                memory_old_known [4][256];
    bit [31:0]         memory_settled [4][256];
    int unsigned       memory_writer [4][256];

    // Queue table
    bit [7:0]          queue_base [CELL_COUNT];
    bit [7:0]          queue_last [CELL_COUNT];
    bit [1:0]          queue_bank [CELL_COUNT];
    int unsigned       queue_refills [CELL_COUNT];
    bit                queue_index_uncertain [CELL_COUNT];
    bit [31:0]         queue_settled [CELL_COUNT];
    int unsigned       queue_writer [CELL_COUNT];
    int unsigned       run_command [CELL_COUNT];
    bit                queue_run [CELL_COUNT];

    // Partition registers: committed snapshot first, then pending writes
    partition_config_t configs [PARTITIONS][$];
    bit [15:0]         partition_drops_read [PARTITIONS];

    // Control registers
    bit [31:0]         generator_control;
    bit [31:0]         prescale_register;
    bit [31:0]         offset_register;
    bit [31:0]         top_drops_read;

    // Commands and responses
    command_record     commands [$];
    command_record     current;
    int                data_remaining;
    int unsigned       next_id;

    // Cells that need stepping; the others are idle or halted with nothing in flight
    bit                busy [CELL_COUNT];

    // Observation history
    bit [63:0]         channel_history [HISTORY_SIZE];
    bit [31:0]         edge_now;

    bit [31:0]         stepped_edge;

    // Bookkeeping
    int                errors;
    int                error_limit;
    int                unchecked_notes;
    longint            checked_bits;
    longint            unknown_bits;
    int                events_received;
    int                events_missing;
    int                events_unexpected;
    bit                drops_allowed;
    bit                quiet;
    int                trace_queue;

    function new();
      generator   = new();
      for (int i = 0; i < CELL_COUNT; i++) cells[i] = new(this, i / COMPARE_CELLS, i % COMPARE_CELLS);
      for (int b = 0; b < 4; b++)
        for (int a = 0; a < 256; a++) begin
          memory[b][a]           = 0;
          memory_known[b][a]     = 0;
          memory_old[b][a]       = 0;
          memory_old_known[b][a] = 0;
          memory_settled[b][a]   = 0;
          memory_writer[b][a]    = 0;
        end
      errors          = 0;
      error_limit     = 30;
      unchecked_notes = 0;
      checked_bits    = 0;
      unknown_bits    = 0;
      events_received = 0;
      events_missing  = 0;
      events_unexpected = 0;
      drops_allowed   = 0;
      quiet           = 0;
      trace_queue     = -1;
      next_id         = 1;
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR edge %0d: %s", edge_now, message);
    endfunction

    function void trace(int queue_index, string message);
      if (queue_index == trace_queue) $display("trace edge %0d: cell %0d.%0d %s", edge_now, queue_index / COMPARE_CELLS,
                                         queue_index % COMPARE_CELLS, message);
    endfunction

    function void note_unchecked(int partition, int number, string reason);
      unchecked_notes++;
      if (!quiet && unchecked_notes <= 20)
        $display("note edge %0d: partition %0d cell %0d left unchecked: %s", edge_now, partition, number, reason);
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    // Everything but the SRAM contents returns to its reset value
    function void reset();
      partition_config_t initial_config;
      generator.reset();
      foreach (cells[i]) cells[i].reset();
      foreach (busy[i]) busy[i] = 0;
      for (int q = 0; q < CELL_COUNT; q++) begin
        queue_base[q]            = 0;
        queue_last[q]            = 0;
        queue_bank[q]            = 0;
        queue_refills[q]         = 0;
        queue_index_uncertain[q] = 0;
        queue_settled[q]         = 0;
        queue_writer[q]          = 0;
        run_command[q]           = 0;
        queue_run[q]             = 0;
      end
      for (int b = 0; b < 4; b++)
        for (int a = 0; a < 256; a++) memory_settled[b][a] = 0;
      initial_config = '{enable: 0, polarity: 0, force_enable: 0, force_level: 0, window: 8,
                         event_enable: 3'b111, deadline: 0, command: 0};
      for (int p = 0; p < PARTITIONS; p++) begin
        configs[p].delete();
        configs[p].push_back(initial_config);
        partition_drops_read[p] = 0;
      end
      generator_control = 32'h400;
      prescale_register = 0;
      offset_register   = 0;
      top_drops_read    = 0;
      commands.delete();
      current        = null;
      data_remaining = 0;
      edge_now       = 0;
      stepped_edge   = 0;
      for (int i = 0; i < HISTORY_SIZE; i++) channel_history[i] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Descriptor store and queue table
    // -------------------------------------------------------------------------

    function void read_queue(int queue_index, bit [31:0] edge_number, output descriptor_t descriptor,
                             output bit replay, output bit ambiguous, output int location);
      int length;
      int index;
      int address;
      int bank;
      length    = int'(queue_last[queue_index]) + 1;
      index     = queue_refills[queue_index] % length;
      replay    = (index == 0) && (queue_refills[queue_index] >= length);
      address   = (int'(queue_base[queue_index]) + index) % 256;
      bank      = queue_bank[queue_index];
      // Writes accepted before the run command are complete before its first refill
      ambiguous = 0;
      if ((edge_number < queue_settled[queue_index] || queue_settled[queue_index] >= OPEN) &&
          queue_writer[queue_index] > run_command[queue_index]) ambiguous = 1;
      if (!memory_known[bank][address]) ambiguous = 1;
      if ((edge_number < memory_settled[bank][address] || memory_settled[bank][address] >= OPEN) &&
          memory_writer[bank][address] > run_command[queue_index])
        if (!(memory_old_known[bank][address] && memory_old[bank][address] == memory[bank][address]))
          ambiguous = 1;
      descriptor = memory[bank][address];
      location   = bank * 256 + address;
      queue_refills[queue_index]++;
    endfunction

    function int window_of(int partition);
      return configs[partition][0].window;
    endfunction

    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    function event_record add_event(cell_model target, int kind, bit [31:0] low, bit [31:0] high,
                                    bit [31:0] edge_number);
      event_record record;
      bit enabled_any;
      bit enabled_all;
      enabled_any = 0;
      enabled_all = 1;
      for (int s = 0; s < configs[target.partition].size(); s++) begin
        enabled_any |= configs[target.partition][s].event_enable[kind];
        enabled_all &= configs[target.partition][s].event_enable[kind];
      end
      if (!enabled_any) return null;
      record          = new();
      record.kind     = kind;
      record.low      = low;
      record.high     = high;
      record.optional = !enabled_all || target.flushing || target.unchecked;
      record.received = 0;
      record.created  = edge_number;
      target.events.push_back(record);
      return record;
    endfunction

    function void receive_event(bit [31:0] word);
      int partition;
      int kind;
      int cell_index;
      int found;
      bit [15:0] data;
      cell_model target;
      partition  = word[27:26];
      kind       = word[25:24];
      cell_index = word[20:16];
      data       = word[15:0];
      events_received++;
      if (word[23:21] != 0) error($sformatf("event word 0x%08x has unused bits set", word));
      if (cell_index >= COMPARE_CELLS || kind == 3) begin
        error($sformatf("event word 0x%08x names no cell or kind", word));
        return;
      end
      target = cells[partition * COMPARE_CELLS + cell_index];
      trace(target.queue_index, $sformatf("event kind %0d data 0x%04x received%s", kind, data, pending_text(target)));
      found  = -1;
      for (int i = 0; i < target.events.size(); i++) begin
        if (!target.events[i].received && target.events[i].kind == kind &&
            event_data_matches(target.events[i], data)) begin
          found = i;
          break;
        end
      end
      // A cell being flushed may do what its frozen window hid
      if (found < 0) begin
        if (target.unchecked || target.flushing || (target.flushed != 0 && edge_now < target.flushed + 64)) return;
        if (target.window_kind != WINDOW_NONE && target.window_event == null) begin
          target.mark_unchecked("an event overtook a window that nothing could resolve");
          return;
        end
        events_unexpected++;
        error($sformatf("unexpected event: partition %0d cell %0d kind %0d data 0x%04x%s", partition,
                        cell_index, kind, data, pending_text(target)));
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (!target.events[i].received && !target.events[i].optional) begin
          events_missing++;
          if (!drops_allowed)
            error($sformatf("event lost: partition %0d cell %0d kind %0d data 0x%04x..0x%04x",
                            partition, cell_index, target.events[i].kind, target.events[i].low[15:0],
                            target.events[i].high[15:0]));
        end
      end
      target.events[found].received = 1;
      if (target.window_kind != WINDOW_NONE && target.window_event == target.events[found])
        resolve_from_event(target, data);
      for (int i = 0; i <= found; i++) void'(target.events.pop_front());
    endfunction

    // The event names the compare of a transition the channel did not show:
    // place it there and replay the cell's edges since.
    function void resolve_from_event(cell_model target, bit [15:0] data);
      bit [15:0] offset;
      bit [31:0] resolved;
      offset   = data - target.window_event.low[15:0];
      resolved = target.window_low + offset;
      if (resolved > stepped_edge || target.unchecked) return;
      target.trace_note($sformatf("window resolved by its event at edge %0d", resolved));
      target.resolve(resolved);
      for (bit [31:0] e = resolved + 1; e <= stepped_edge; e++) target.step(e);
      target.update_level();
    endfunction

    function string pending_text(cell_model target);
      string text;
      text = "";
      for (int i = 0; i < target.events.size() && i < 4; i++)
        text = {text, $sformatf(", awaiting kind %0d 0x%04x..0x%04x%s", target.events[i].kind,
                                target.events[i].low[15:0], target.events[i].high[15:0],
                                target.events[i].optional ? " optional" : "")};
      return text;
    endfunction

    function bit event_data_matches(event_record record, bit [15:0] data);
      bit [15:0] span;
      bit [15:0] offset;
      if (record.kind == EVENT_MISSED) begin
        offset = (data - record.low[15:0] + ANGLE_STEPS) % ANGLE_STEPS;
        span   = (record.high[15:0] - record.low[15:0] + ANGLE_STEPS) % ANGLE_STEPS;
        return data < ANGLE_STEPS && offset <= span;
      end
      span   = record.high[15:0] - record.low[15:0];
      offset = data - record.low[15:0];
      return offset <= span;
    endfunction

    // Events recorded and not yet seen, for the drop accounting
    function void pending_events(output int required, output int optional, output int unchecked);
      required  = 0;
      optional  = 0;
      unchecked = 0;
      for (int c = 0; c < CELL_COUNT; c++) begin
        if (cells[c].unchecked) begin
          unchecked++;
          continue;
        end
        for (int i = 0; i < cells[c].events.size(); i++) begin
          if (cells[c].events[i].received) continue;
          if (cells[c].events[i].optional) optional++;
          else required++;
        end
      end
    endfunction

    // Without drops, every required event must have arrived within the limit
    function void check_delivered(int age);
      for (int c = 0; c < CELL_COUNT; c++) begin
        if (cells[c].unchecked) continue;
        for (int i = 0; i < cells[c].events.size(); i++) begin
          if (cells[c].events[i].received || cells[c].events[i].optional) continue;
          if (cells[c].events[i].created + age > edge_now) continue;
          events_missing++;
          error($sformatf("event never arrived: partition %0d cell %0d kind %0d data 0x%04x..0x%04x",
                          cells[c].partition, cells[c].number, cells[c].events[i].kind,
                          cells[c].events[i].low[15:0], cells[c].events[i].high[15:0]));
          cells[c].events[i].optional = 1;
        end
      end
    endfunction

    // Drop every outstanding record, after the host has read the counters
    function void settle_events(int dropped);
      int required;
      int optional;
      int unchecked;
      pending_events(required, optional, unchecked);
      if (!drops_allowed) begin
        if (dropped != 0) error($sformatf("drop counters say %0d where no event may be lost", dropped));
        if (required != 0) error($sformatf("%0d events recorded by cells never arrived", required));
      end else if (unchecked > 0) begin
        // Events of unchecked cells are not counted, so only the lower bound holds
        if (dropped < events_missing + required)
          error($sformatf("drop counters say %0d, checked cells alone miss %0d events", dropped,
                          events_missing + required));
        if (!quiet) $display("note: drop accounting bounded from below only, %0d cells unchecked", unchecked);
      end else if (dropped < events_missing + required || dropped > events_missing + required + optional) begin
        error($sformatf("drop counters say %0d, events missing %0d (+%0d optional)",
                        dropped, events_missing + required, optional));
      end
      events_missing = 0;
      for (int c = 0; c < CELL_COUNT; c++) cells[c].events.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Partition configuration
    // -------------------------------------------------------------------------

    function bit [15:0] config_value(partition_config_t snapshot, int address);
      case (address)
        REG_ENABLE:       return snapshot.enable;
        REG_POLARITY:     return snapshot.polarity;
        REG_FORCE_ENABLE: return snapshot.force_enable;
        REG_FORCE_LEVEL:  return snapshot.force_level;
        REG_WINDOW:       return {3'b0, snapshot.window};
        REG_EVENT_ENABLE: return {13'b0, snapshot.event_enable};
        default:          return 0;
      endcase
    endfunction

    function void partition_write(int partition, int address, bit [15:0] data, int unsigned id);
      partition_config_t snapshot;
      snapshot = configs[partition][configs[partition].size() - 1];
      case (address)
        REG_ENABLE:       snapshot.enable       = data;
        REG_POLARITY:     snapshot.polarity     = data;
        REG_FORCE_ENABLE: snapshot.force_enable = data;
        REG_FORCE_LEVEL:  snapshot.force_level  = data;
        REG_WINDOW:       snapshot.window       = data[12:0];
        REG_EVENT_ENABLE: snapshot.event_enable = data[2:0];
        REG_DROPS:        partition_drops_read[partition] = 0;
        default:          return;
      endcase
      if (address == REG_DROPS) return;
      snapshot.deadline = OPEN;
      snapshot.command  = id;
      configs[partition].push_back(snapshot);
    endfunction

    function void settle_configs(bit [31:0] edge_number);
      for (int p = 0; p < PARTITIONS; p++)
        while (configs[p].size() > 1 && configs[p][1].deadline <= edge_number)
          void'(configs[p].pop_front());
    endfunction

    // The channel's own configuration bits are the same in every pending snapshot
    function bit channel_settled(int partition, int channel);
      for (int s = 1; s < configs[partition].size(); s++)
        if (configs[partition][s].enable[channel] != configs[partition][0].enable[channel] ||
            configs[partition][s].polarity[channel] != configs[partition][0].polarity[channel] ||
            configs[partition][s].force_enable[channel] != configs[partition][0].force_enable[channel])
          return 0;
      return 1;
    endfunction

    function int channel_level(partition_config_t snapshot, int channel, int pulse);
      int level;
      if (snapshot.force_enable[channel]) level = snapshot.force_level[channel];
      else if (!snapshot.enable[channel]) level = LEVEL_LOW;
      else level = pulse;
      if (level == LEVEL_UNKNOWN) return LEVEL_UNKNOWN;
      return level ^ snapshot.polarity[channel];
    endfunction

    // -------------------------------------------------------------------------
    // One clock edge
    // -------------------------------------------------------------------------

    // Called after edge n with the levels sampled at n and channel_out after n.
    // Cells are stepped for edge n - 1, whose phases channel_out shows now.
    function void clock(bit [31:0] edge_number, bit crank, bit [1:0] cam, bit [63:0] channel_seen,
                        output bit [63:0] expected, output bit [63:0] known);
      bit [15:0] high [PARTITIONS];
      bit [15:0] unknown [PARTITIONS];
      bit [15:0] shared [PARTITIONS];
      bit [15:0] value;
      bit [15:0] value_first;
      bit [15:0] agree;
      bit [15:0] open_bits;
      bit        windows;
      bit        observable;
      int        channel;
      int        partition;
      partition_config_t snapshot;
      cell_model target;

      edge_now = edge_number;
      channel_history[edge_number % HISTORY_SIZE] = channel_seen;
      generator.sample(edge_number, crank, cam);
      generator.step(edge_number);
      settle_configs(edge_number);

      for (int p = 0; p < PARTITIONS; p++) begin
        high[p]    = 0;
        unknown[p] = 0;
        shared[p]  = 0;
      end

      // Only cells with something in flight are stepped
      windows = 0;
      if (edge_number >= 2) stepped_edge = edge_number - 1;
      if (edge_number >= 2)
        for (int i = 0; i < CELL_COUNT; i++) begin
          if (!busy[i]) continue;
          target = cells[i];
          target.step(edge_number - 1);
          if (target.window_kind != WINDOW_NONE) windows = 1;
          partition = target.partition;
          channel   = target.level_channel;
          if (target.level == LEVEL_HIGH) high[partition][channel] = 1;
          if (target.level == LEVEL_UNKNOWN) begin
            if (unknown[partition][channel]) shared[partition][channel] = 1;
            unknown[partition][channel] = 1;
          end
        end

      // Resolve windows where one cell alone decides its channel
      if (windows)
        for (int i = 0; i < CELL_COUNT; i++) begin
          target = cells[i];
          if (target.window_kind == WINDOW_NONE) continue;
          partition  = target.partition;
          channel    = target.level_channel;
          snapshot   = configs[partition][0];
          observable = !target.unchecked && !target.flushing && channel_settled(partition, channel) &&
                       snapshot.enable[channel] && !snapshot.force_enable[channel] &&
                       !high[partition][channel] && !shared[partition][channel];
          target.observe(edge_number - 1, observable,
                         channel_seen[16 * partition + channel] ^ snapshot.polarity[channel]);
          if (target.window_kind == WINDOW_NONE && !target.unchecked) begin
            unknown[partition][channel] = shared[partition][channel];
            if (target.level == LEVEL_HIGH) high[partition][channel] = 1;
          end
        end

      // Output register, under every configuration that may be in force
      for (int p = 0; p < PARTITIONS; p++) begin
        open_bits = unknown[p] & ~high[p];
        for (int s = 0; s < configs[p].size(); s++) begin
          snapshot = configs[p][s];
          value = ((snapshot.force_enable & snapshot.force_level) |
                   (~snapshot.force_enable & snapshot.enable & high[p])) ^ snapshot.polarity;
          if (s == 0) begin
            value_first = value;
            agree       = ~(~snapshot.force_enable & snapshot.enable & open_bits);
          end else begin
            agree &= ~(value ^ value_first) & ~(~snapshot.force_enable & snapshot.enable & open_bits);
          end
        end
        expected[16 * p +: 16] = value_first;
        known[16 * p +: 16]    = agree;
      end
      checked_bits += $countones(known);
      unknown_bits += 64 - $countones(known);
    endfunction

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    function command_record new_command(bit [31:0] words [$]);
      command_record record;
      bit [31:0] header;
      int cell_number;
      record        = new();
      record.id     = next_id++;
      record.words  = words;
      header        = words[0];
      record.opcode = header[31:28];
      cell_number   = header[20:16];
      case (record.opcode)
        OP_DESCRIPTOR_WRITE, OP_PARTITION_WRITE, OP_CONTROL_WRITE: begin
          record.response_kind = RESPONSE_ACK;
          record.data_count    = 0;
        end
        OP_QUEUE_WRITE, OP_QUEUE_RUN: begin
          record.response_kind = (cell_number < COMPARE_CELLS) ? RESPONSE_ACK : RESPONSE_ERROR;
          record.data_count    = 0;
        end
        OP_DESCRIPTOR_READ: begin
          record.response_kind = RESPONSE_READ;
          record.data_count    = 2;
        end
        OP_QUEUE_READ: begin
          record.response_kind = (cell_number < COMPARE_CELLS) ? RESPONSE_READ : RESPONSE_ERROR;
          record.data_count    = (cell_number < COMPARE_CELLS) ? 1 : 0;
        end
        OP_PARTITION_READ, OP_CONTROL_READ: begin
          record.response_kind = RESPONSE_READ;
          record.data_count    = 1;
        end
        default: begin
          record.response_kind = RESPONSE_ERROR;
          record.data_count    = 0;
        end
      endcase
      return record;
    endfunction

    // Last word of a command accepted at this edge
    function void command_accepted(command_record record, bit [31:0] edge_number);
      bit [31:0] header;
      int bank;
      int address;
      int queue_index;
      header             = record.words[0];
      record.last_accept = edge_number;
      commands.push_back(record);
      if (record.response_kind == RESPONSE_ERROR) return;
      case (record.opcode)
        OP_DESCRIPTOR_WRITE: begin
          bank    = header[9:8];
          address = header[7:0];
          memory_old[bank][address]       = memory[bank][address];
          memory_old_known[bank][address] = memory_known[bank][address];
          memory[bank][address]           = {record.words[2], record.words[1]};
          memory_known[bank][address]     = 1;
          memory_settled[bank][address]   = OPEN;
          memory_writer[bank][address]    = record.id;
          if (!(memory_old_known[bank][address] && memory_old[bank][address] == memory[bank][address]))
            for (int c = 0; c < CELL_COUNT; c++) begin
              if (cells[c].refill_pending && cells[c].refill_address == bank * 256 + address)
                cells[c].refill_ambiguous = 1;
              if (cells[c].prefetch_valid && cells[c].prefetch_address == bank * 256 + address &&
                  cells[c].prefetch_high + 4 >= edge_number)
                cells[c].prefetch_ambiguous = 1;
            end
        end
        OP_QUEUE_WRITE: begin
          queue_index = header[22:21] * COMPARE_CELLS + header[20:16];
          queue_base[queue_index]            = record.words[1][7:0];
          queue_last[queue_index]            = record.words[1][15:8];
          queue_bank[queue_index]            = record.words[1][17:16];
          queue_refills[queue_index]         = 0;
          queue_index_uncertain[queue_index] = 0;
          queue_settled[queue_index]         = OPEN;
          queue_writer[queue_index]          = record.id;
          if (cells[queue_index].run && cells[queue_index].refill_pending)
            cells[queue_index].mark_unchecked("queue written while a refill is in flight");
        end
        OP_QUEUE_RUN: begin
          queue_index = header[22:21] * COMPARE_CELLS + header[20:16];
          if (header[0] && !queue_run[queue_index]) begin
            run_command[queue_index] = record.id;
            cells[queue_index].set_run(edge_number);
          end
          else if (!header[0] && queue_run[queue_index]) cells[queue_index].start_flush(edge_number);
          queue_run[queue_index] = header[0];
        end
        OP_PARTITION_WRITE:
          partition_write(header[25:24], header[23:16], header[15:0], record.id);
        OP_CONTROL_WRITE: ;
        default: ;
      endcase
    endfunction

    // Response header of the oldest command
    function void command_answered(command_record record, bit [31:0] edge_number);
      bit [31:0] header;
      int bank;
      int address;
      int queue_index;
      bit [31:0] data;
      header               = record.words[0];
      record.response_edge = edge_number;
      record.responded     = 1;
      if (record.response_kind == RESPONSE_ERROR) return;
      case (record.opcode)
        OP_DESCRIPTOR_WRITE: begin
          bank    = header[9:8];
          address = header[7:0];
          memory_settled[bank][address] = edge_number;
        end
        OP_QUEUE_WRITE: begin
          queue_index = header[22:21] * COMPARE_CELLS + header[20:16];
          queue_settled[queue_index] = edge_number;
        end
        OP_QUEUE_RUN: begin
          queue_index = header[22:21] * COMPARE_CELLS + header[20:16];
          if (header[0]) run_acknowledged(cells[queue_index], edge_number);
          else if (cells[queue_index].flushing) cells[queue_index].flush_deadline = edge_number + FLUSH_LAG;
        end
        OP_PARTITION_WRITE: begin
          for (int s = 1; s < configs[header[25:24]].size(); s++)
            if (configs[header[25:24]][s].command == record.id)
              configs[header[25:24]][s].deadline = edge_number + CONFIG_LAG;
        end
        OP_CONTROL_WRITE: begin
          data = record.words[1];
          case (header[7:0])
            CONTROL_GENERATOR: begin
              generator_control       = {16'b0, data[15:8], 6'b0, data[1:0]};
              generator.enable        = data[0];
              generator.cam_select    = data[1];
              generator.filter_length = data[15:8];
            end
            CONTROL_PRESCALE: begin
              generator.time_1_lag     = (edge_number - record.last_accept) * data[15:0] + 2 * (data[15:0] + 1);
              prescale_register        = {16'b0, data[15:0]};
              generator.prescale       = data[15:0];
              generator.prescale_count = 0;
            end
            CONTROL_OFFSET: begin
              offset_register        = {19'b0, data[12:0]};
              generator.angle_offset = data[12:0];
            end
            CONTROL_DROPS: top_drops_read = 0;
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    // The first refill's arrival is bounded once the run bit is known written
    function void run_acknowledged(cell_model target, bit [31:0] edge_number);
      bit [31:0] first;
      bit [31:0] second;
      first  = edge_number + REFILL_MAX;
      second = first + REFILL_MAX;
      if (target.activation_high >= OPEN) begin
        target.activation_high = first;
        if (target.refill_high >= OPEN) target.refill_high = second;
      end else if (target.refill_high >= OPEN) begin
        target.refill_high = first;
      end
      if (target.prefetch_high >= OPEN) target.prefetch_high = second;
      for (int i = 0; i < target.refill_log.size(); i++)
        if (target.refill_log[i] >= OPEN) target.refill_log[i] = second;
      if (target.window_high >= OPEN) target.window_high = first + START_SLACK;
      if (target.window_event != null && target.window_event.high >= OPEN - 16)
        target.window_event.high = time_0_at(first + START_SLACK - COMPARE_LAG);
    endfunction

    // Read data word: checked against what the unit may hold in the read window
    function void check_read(command_record record, int index, bit [31:0] value);
      bit [31:0] header;
      bit [31:0] expected;
      bit [15:0] status_value;
      bit [15:0] status_mask;
      int bank;
      int address;
      int queue_index;
      int partition;
      bit ok;
      header = record.words[0];
      case (record.opcode)
        OP_DESCRIPTOR_READ: begin
          bank    = header[9:8];
          address = header[7:0];
          if (!memory_known[bank][address]) return;
          expected = index == 0 ? memory[bank][address][31:0] : memory[bank][address][63:32];
          if (value != expected)
            error($sformatf("DESCRIPTOR_READ bank %0d address %0d word %0d: 0x%08x, expected 0x%08x",
                            bank, address, index, value, expected));
        end
        OP_QUEUE_READ: begin
          queue_index = header[22:21] * COMPARE_CELLS + header[20:16];
          check_queue_read(record, queue_index, value);
        end
        OP_PARTITION_READ: begin
          partition = header[25:24];
          address   = header[23:16];
          check_partition_read(record, partition, address, value);
        end
        OP_CONTROL_READ: check_control_read(record, header[7:0], value);
        default: ;
      endcase
    endfunction

    function void check_queue_read(command_record record, int queue_index, bit [31:0] value);
      bit [31:0] fixed;
      int length;
      int low;
      int high;
      bit ok;
      cell_model target;
      target   = cells[queue_index];
      length = int'(queue_last[queue_index]) + 1;
      fixed  = {14'b0, queue_bank[queue_index], queue_last[queue_index], queue_base[queue_index]};
      if (value[17:0] != fixed[17:0])
        error($sformatf("QUEUE_READ %0d: 0x%08x, table holds base %0d last %0d bank %0d", queue_index, value,
                        queue_base[queue_index], queue_last[queue_index], queue_bank[queue_index]));
      if (value[18] != queue_run[queue_index] && !target.flushing)
        error($sformatf("QUEUE_READ %0d: run %0d, expected %0d", queue_index, value[18], queue_run[queue_index]));
      if (queue_index_uncertain[queue_index] || value[23:20] != 0) begin
        if (value[23:20] != 0) error($sformatf("QUEUE_READ %0d: unused bits set in 0x%08x", queue_index, value));
        return;
      end
      // Refills not surely issued when the read was accepted may or may not count
      high = queue_refills[queue_index];
      low  = high;
      for (int i = 0; i < target.refill_log.size(); i++)
        if (target.refill_log[i] + 2 >= record.last_accept) low--;
      if (low < 0) low = 0;
      ok = 0;
      for (int k = low; k <= high; k++)
        if (value[31:24] == k % length && value[19] == (k >= length)) ok = 1;
      if (!ok)
        error($sformatf("QUEUE_READ %0d: index %0d wrapped %0d, expected after %0d to %0d refills",
                        queue_index, value[31:24], value[19], low, high));
    endfunction

    function void check_partition_read(command_record record, int partition, int address,
                                       bit [31:0] value);
      bit ok;
      bit [15:0] status_value;
      bit [15:0] status_mask;
      cell_model target;
      if (value[31:16] != 0) error($sformatf("PARTITION_READ: upper bits set in 0x%08x", value));
      if (address <= REG_EVENT_ENABLE) begin
        ok = 0;
        for (int s = 0; s < configs[partition].size(); s++)
          if (config_value(configs[partition][s], address) == value[15:0]) ok = 1;
        if (!ok)
          error($sformatf("PARTITION_READ partition %0d address 0x%02x: 0x%04x, expected 0x%04x",
                          partition, address, value[15:0], config_value(configs[partition][0], address)));
      end else if (address == REG_DROPS) begin
        partition_drops_read[partition] = value[15:0];
      end else if (address == REG_LEVEL) begin
        ok = 0;
        for (bit [31:0] e = record.last_accept; e <= record.response_edge; e++)
          if (channel_history[e % HISTORY_SIZE][16 * partition +: 16] == value[15:0]) ok = 1;
        if (!ok)
          error($sformatf("CHANNEL_LEVEL partition %0d: 0x%04x was never on channel_out in the read window",
                          partition, value[15:0]));
      end else if (address >= REG_CELL_STATUS && address < REG_CELL_STATUS + COMPARE_CELLS) begin
        target = cells[partition * COMPARE_CELLS + address - REG_CELL_STATUS];
        if (target.unchecked || target.flushing || target.window_kind != WINDOW_NONE) return;
        if (target.status_since + 2 >= record.last_accept) return;
        if (target.refill_pending && target.refill_high + 2 >= record.last_accept) return;
        if (target.prefetch_valid && target.prefetch_high + 2 >= record.last_accept) return;
        if (target.active_valid && target.activation_high + 2 >= record.last_accept) return;
        target.status(status_value, status_mask);
        if ((value[15:0] & status_mask) != (status_value & status_mask))
          error($sformatf("CELL_STATUS partition %0d cell %0d: 0x%04x, expected 0x%04x under mask 0x%04x",
                          partition, target.number, value[15:0], status_value, status_mask));
        else if (value[15:12] != 0 || value[7:6] != 0)
          error($sformatf("CELL_STATUS partition %0d cell %0d: unused bits in 0x%04x", partition,
                          target.number, value[15:0]));
      end else if (value != 0) begin
        error($sformatf("PARTITION_READ partition %0d address 0x%02x reads 0x%04x, expected 0",
                        partition, address, value[15:0]));
      end
    endfunction

    function void check_control_read(command_record record, int address, bit [31:0] value);
      bit ok;
      bit [31:0] low;
      bit [31:0] high;
      generator_entry_t entry;
      bit [31:0] candidate;
      bit [31:0] first;
      first = record.last_accept > ANGLE_LAG ? record.last_accept - ANGLE_LAG : 1;
      case (address)
        CONTROL_GENERATOR: if (value != generator_control)
          error($sformatf("GENERATOR_CONTROL reads 0x%08x, expected 0x%08x", value, generator_control));
        CONTROL_PRESCALE: if (value != prescale_register)
          error($sformatf("PRESCALE reads 0x%08x, expected 0x%08x", value, prescale_register));
        CONTROL_OFFSET: if (value != offset_register)
          error($sformatf("ANGLE_OFFSET reads 0x%08x, expected 0x%08x", value, offset_register));
        CONTROL_STATUS, CONTROL_PERIOD, CONTROL_ANGLE: begin
          ok = 0;
          for (bit [31:0] e = first; e <= record.response_edge; e++) begin
            entry = generator.at(e);
            case (address)
              CONTROL_STATUS: begin
                candidate = {18'b0, entry.tooth, 5'b0, entry.revolution, entry.stalled, entry.synchronized};
                if (!entry.synchronized && value[1:0] == candidate[1:0]) ok = 1;
              end
              CONTROL_PERIOD: candidate = {8'b0, entry.period};
              default:        candidate = {3'b0, entry.angle_1[12:0], 3'b0, entry.angle_0[12:0]};
            endcase
            if (address == CONTROL_PERIOD) begin
              if (value == candidate || value == candidate + 1 || value + 1 == candidate) ok = 1;
            end else if (value == candidate) ok = 1;
          end
          if (!ok)
            error($sformatf("control register 0x%02x reads 0x%08x, not a value held in the read window",
                            address, value));
        end
        CONTROL_TIME_0: begin
          low  = time_0_at(record.last_accept);
          high = time_0_at(record.response_edge);
          if (value < low || value > high)
            error($sformatf("TIME_0 reads %0d, outside %0d to %0d", value, low, high));
        end
        CONTROL_TIME_1: begin
          low  = generator.at(record.last_accept).time_1;
          high = generator.at(record.response_edge).time_1;
          low  = (low > generator.time_1_lag) ? low - generator.time_1_lag : 0;
          if (value < low || value > high)
            error($sformatf("TIME_1 reads %0d, outside %0d to %0d", value, low, high));
        end
        CONTROL_DROPS: begin
          if (value < top_drops_read)
            error($sformatf("top EVENT_DROPS went back from %0d to %0d", top_drops_read, value));
          top_drops_read = value;
        end
        default: if (value != 0)
          error($sformatf("control address 0x%02x reads 0x%08x, expected 0", address, value));
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Response stream
    // -------------------------------------------------------------------------

    function void response_word(bit [31:0] word, bit [31:0] edge_number);
      bit [31:0] expected;
      command_record record;
      if (data_remaining > 0) begin
        current.data.push_back(word);
        check_read(current, current.data_count - data_remaining, word);
        data_remaining--;
        if (data_remaining == 0) current.finished = 1;
        return;
      end
      if (word[31:28] == RESPONSE_EVENT) begin
        receive_event(word);
        return;
      end
      if (commands.size() == 0) begin
        error($sformatf("response word 0x%08x with no command outstanding", word));
        return;
      end
      record   = commands.pop_front();
      expected = {record.response_kind[3:0], record.opcode[3:0], record.words[0][23:0]};
      if (word != expected)
        error($sformatf("response 0x%08x to command 0x%08x, expected 0x%08x", word, record.words[0],
                        expected));
      command_answered(record, edge_number);
      current        = record;
      data_remaining = record.data_count;
      if (data_remaining == 0) record.finished = 1;
    endfunction

    function bit commands_outstanding();
      return commands.size() > 0 || data_remaining > 0;
    endfunction

    // Every cell has finished what it was given
    function bit settled(bit [31:0] edge_number);
      foreach (cells[i]) begin
        if (cells[i].window_kind != WINDOW_NONE || cells[i].flushing) return 0;
        if (cells[i].phase == PHASE_PULSE) return 0;
        if (cells[i].phase == PHASE_WAIT && cells[i].active.select < 2) return 0;
        if (cells[i].refill_pending) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
