// -----------------------------------------------------------------------------
// engine_power_tb.sv
// Turning crank and scheduled pulses for power
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module engine_power_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Opcodes and response kinds
  localparam logic [3:0] DESCRIPTOR_WRITE = 4'h1;
  localparam logic [3:0] QUEUE_WRITE      = 4'h3;
  localparam logic [3:0] QUEUE_RUN        = 4'h5;
  localparam logic [3:0] PARTITION_WRITE  = 4'h6;
  localparam logic [3:0] PARTITION_READ   = 4'h7;
  localparam logic [3:0] CONTROL_WRITE    = 4'h8;
  localparam logic [3:0] CONTROL_READ     = 4'h9;

  localparam logic [3:0] RESPONSE_ACK     = 4'h1;
  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;

  // Control and partition registers
  localparam int GENERATOR_CONTROL = 8'h00;
  localparam int PRESCALE          = 8'h01;
  localparam int ANGLE_OFFSET      = 8'h02;
  localparam int STATUS            = 8'h03;
  localparam int TIME_1            = 8'h07;
  localparam int EVENT_DROPS       = 8'h08;
  localparam int CHANNEL_ENABLE    = 8'h00;
  localparam int PARTITION_DROPS   = 8'h06;

  // Event kinds
  localparam int KIND_START  = 0;
  localparam int KIND_END    = 1;
  localparam int KIND_MISSED = 2;

  // Base selects
  localparam logic [1:0] TIME_BASE_0  = 2'd0;
  localparam logic [1:0] TIME_BASE_1  = 2'd1;
  localparam logic [1:0] ANGLE_BASE_0 = 2'd2;
  localparam logic [1:0] ANGLE_BASE_1 = 2'd3;

  // Wheel and generator
  localparam int POSITIONS      = 60;
  localparam int FIRST_POSITION = 55;
  localparam int STEPS          = 64;
  localparam int ANGLE_STEPS    = 7680;
  localparam int FILTER_LENGTH  = 4;
  localparam int TOOTH_DELAY    = FILTER_LENGTH + 2;

  // The generator register reaches channel_out 8 edges later (6 to the
  // compare register, one to the phase, one to the output register).
  localparam int BASE_TO_CHANNEL = 8;
  localparam int TIME_TO_CHANNEL = BASE_TO_CHANNEL + 2;

  // Reset is released at this falling edge of the clock
  localparam int RESET_FALLS = 5;

  // The window starts at tooth 1 of the revolution that synchronization
  // begins, which is the seventh pitch after the first crank edge.
  localparam int WINDOW_FIRST_PITCH = 6;
  localparam int SYNC_PITCH         = 5;

  // Schedule of every partition
  localparam int ANGLE_OFFSET_STEPS = 1920;
  localparam int INJECTION_TOOTH    = 2;
  localparam int IGNITION_TOOTH     = 7;
  localparam int DWELL_STEPS        = 128;
  localparam int PILOT_US           = 60;
  localparam int MAIN_US            = 300;
  localparam int POST_US            = 60;
  localparam int INJECTION_GAP_US   = 40;
  localparam int TIMED_US           = 120;
  localparam int TIMED_GAP_US       = 50;
  localparam int TIMED_SECOND_US    = 80;
  localparam int PRESCALED_US       = 150;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_cmd_valid = 1'b0;
  logic        host_cmd_ready;
  logic [31:0] host_cmd_data = '0;
  logic        host_rsp_valid;
  logic        host_rsp_ready = 1'b1;
  logic [31:0] host_rsp_data;
  logic        crank_in = 1'b0;
  logic [1:0]  cam_in = 2'b00;
  logic [63:0] channel_out;
  logic [9:0]  scan_out;

  timing_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_data  (host_cmd_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .crank_in       (crank_in),
    .cam_in         (cam_in),
    .channel_out    (channel_out),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Settings
  // ===========================================================================

  real     period_ns     = 10.0;
  int      rpm           = 6000;
  int      window_teeth  = 12;
  int      missing_teeth = 2;
  longint  window_from_ps;
  longint  period_ps;
  longint  pitch_ps;
  longint  crank_start_ps;
  int      cycles_per_us;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    void'($value$plusargs("rpm=%d", rpm));
    void'($value$plusargs("window_teeth=%d", window_teeth));
    void'($value$plusargs("missing_teeth=%d", missing_teeth));
    period_ps = longint'(period_ns * 1000.0);
    pitch_ps  = longint'(1.0e12 / rpm);
    void'($value$plusargs("window_from_ps=%d", window_from_ps));
    crank_start_ps = window_from_ps - WINDOW_FIRST_PITCH * pitch_ps;
    cycles_per_us  = int'(1000.0 / period_ns);
  end

  // ===========================================================================
  // Clock, edge count and reporting
  // ===========================================================================

  // Falling edges lie on whole periods, so any whole period can host a change
  // of the wheel that the next rising edge samples.
  initial begin
    longint high_ps;
    #0;
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // Edge 1 is the first rising edge with rst_n high
  int unsigned cycle;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) cycle <= 0;
    else cycle <= cycle + 1;
  end

  // Period measured between two rising edges
  realtime last_rise;
  realtime measured_period;
  always @(posedge clk) begin
    measured_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  int errors;
  int checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR edge %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint target);
    if (target > now_ps()) #((target - now_ps()) / 1000.0);
  endtask

  // First falling edge at or after a time
  function automatic longint falling_edge_ps(longint time_ps);
    return (time_ps + period_ps - 1) / period_ps * period_ps;
  endfunction

  // Rising edge that samples a change made at a falling edge
  function automatic int unsigned edge_after_ps(longint time_ps);
    return int'(falling_edge_ps(time_ps) / period_ps) - (RESET_FALLS - 1);
  endfunction

  // ===========================================================================
  // Wheel
  // ===========================================================================

  // Pitch m after the first crank edge is at wheel position
  // (FIRST_POSITION + m) mod 60, and the last missing_teeth positions of the
  // revolution carry no tooth. Each change moves to the next falling clock
  // edge, so the rising edge that samples it is known.
  int unsigned tooth_sample_edge [$];
  int          tooth_position    [$];

  function automatic longint pitch_start_ps(int pitch);
    return crank_start_ps + longint'(real'(pitch) * 1.0e12 / rpm);
  endfunction

  function automatic bit has_tooth(int position);
    return position < POSITIONS - missing_teeth;
  endfunction

  initial begin
    int pitch;
    int position;
    #0;
    wait_until_ps(crank_start_ps);
    for (pitch = 0; ; pitch++) begin
      position = (FIRST_POSITION + pitch) % POSITIONS;
      wait_until_ps(falling_edge_ps(pitch_start_ps(pitch)));
      if (has_tooth(position)) begin
        crank_in = 1'b1;
        tooth_sample_edge.push_back(edge_after_ps(now_ps()));
        tooth_position.push_back(position);
      end
      // One cam pulse every engine cycle, ahead of the gap that starts
      // revolution 0
      cam_in[0] = pitch % (2 * POSITIONS) == 1;
      wait_until_ps(falling_edge_ps(pitch_start_ps(pitch) + pitch_ps / 2));
      crank_in = 1'b0;
    end
  end

  // Rising edge at which the generator holds an angle of revolution 0, from
  // the sampled tooth edges of the current run. The first tooth after the
  // gap interpolates at a third of the gap period.
  function automatic int unsigned angle_edge(int angle);
    int tooth;
    int index;
    int unsigned period;
    tooth = angle / STEPS;
    index = -1;
    for (int i = 1; i < tooth_position.size(); i++) begin
      if (tooth_position[i] == tooth) begin
        index = i;
        break;
      end
    end
    if (index < 0) return 0;
    period = tooth_sample_edge[index] - tooth_sample_edge[index - 1];
    if (tooth == 0) period = period / 3;
    return tooth_sample_edge[index] + TOOTH_DELAY + (angle % STEPS) * (period / STEPS);
  endfunction

  // ===========================================================================
  // Channel monitor
  // ===========================================================================

  // Edges after which each channel bit rose or fell
  int unsigned rises [64][$];
  int unsigned falls [64][$];
  logic [63:0] channel_seen = '0;

  always @(negedge clk) begin
    if (rst_n && channel_out !== channel_seen) begin
      for (int i = 0; i < 64; i++) begin
        if (channel_out[i] === 1'b1 && channel_seen[i] !== 1'b1) rises[i].push_back(cycle);
        if (channel_out[i] !== 1'b1 && channel_seen[i] === 1'b1) falls[i].push_back(cycle);
      end
      channel_seen = channel_out;
    end
  end

  // ===========================================================================
  // Response stream
  // ===========================================================================

  // Events never come inside a packet, so the data words of a READ are told
  // apart from events by counting them.
  logic [31:0] responses [$];
  logic [31:0] events    [$];
  int          data_words_due;

  always @(posedge clk) begin
    if (rst_n && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      if (data_words_due > 0) begin
        responses.push_back(host_rsp_data);
        data_words_due--;
      end else if (host_rsp_data[31:28] == RESPONSE_EVENT) begin
        events.push_back(host_rsp_data);
      end else begin
        responses.push_back(host_rsp_data);
        if (host_rsp_data[31:28] == RESPONSE_READ) data_words_due = host_rsp_data[27:24] == 4'h2 ? 2 : 1;
      end
    end
  end

  // ===========================================================================
  // Host command stream
  // ===========================================================================

  task automatic send(input logic [31:0] words [$]);
    @(negedge clk);
    foreach (words[i]) begin
      host_cmd_valid = 1'b1;
      host_cmd_data  = words[i];
      while (host_cmd_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    host_cmd_valid = 1'b0;
    host_cmd_data  = '0;
  endtask

  task automatic next_response(output logic [31:0] word);
    repeat (200) begin
      if (responses.size() > 0) begin
        word = responses.pop_front();
        return;
      end
      @(negedge clk);
    end
    word = 'x;
  endtask

  task automatic run_command(input logic [31:0] words [$], input int read_words, output logic [31:0] data);
    logic [31:0] word;
    send(words);
    next_response(word);
    check(word[31:28] === (read_words > 0 ? RESPONSE_READ : RESPONSE_ACK) && word[27:24] === words[0][31:28],
          $sformatf("command %h answered %h", words[0], word));
    data = 'x;
    repeat (read_words) next_response(data);
  endtask

  task automatic command(input logic [31:0] words [$]);
    logic [31:0] unused;
    run_command(words, 0, unused);
  endtask

  task automatic control_write(int address, logic [31:0] data);
    command('{{CONTROL_WRITE, 20'd0, 8'(address)}, data});
  endtask

  task automatic control_read(int address, output logic [31:0] data);
    run_command('{{CONTROL_READ, 20'd0, 8'(address)}}, 1, data);
  endtask

  task automatic partition_write(int partition, int address, logic [15:0] data);
    command('{{PARTITION_WRITE, 2'd0, 2'(partition), 8'(address), data}});
  endtask

  task automatic partition_read(int partition, int address, output logic [31:0] data);
    run_command('{{PARTITION_READ, 2'd0, 2'(partition), 8'(address), 16'd0}}, 1, data);
  endtask

  task automatic descriptor_write(int bank, int address, logic [63:0] descriptor);
    command('{{DESCRIPTOR_WRITE, 18'd0, 2'(bank), 8'(address)}, descriptor[31:0], descriptor[63:32]});
  endtask

  task automatic queue_write(int partition, int cell_number, int bank, int base, int last);
    command('{{QUEUE_WRITE, 5'd0, 2'(partition), 5'(cell_number), 16'd0},
              {14'd0, 2'(bank), 8'(last), 8'(base)}});
  endtask

  task automatic queue_run(int partition, int cell_number);
    command('{{QUEUE_RUN, 5'd0, 2'(partition), 5'(cell_number), 15'd0, 1'b1}});
  endtask

  // Descriptor fields: chain, end kind, channel, base select, duration, start
  function automatic logic [63:0] descriptor(logic chain, logic end_kind, int channel, logic [1:0] base,
                                             int duration, logic [31:0] start);
    return {chain, end_kind, 4'(channel), base, 24'(duration), start};
  endfunction

  function automatic int us_cycles(int microseconds);
    return microseconds * cycles_per_us;
  endfunction

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Each partition p drives four cells, each on a channel of its own:
  //   cell 0, channel p:      pilot, main and post injection, chained, the
  //                           pilot at an angle of angle_base_0
  //   cell 1, channel 4 + p:  ignition dwell on angle_base_1, ended by angle
  //   cell 2, channel 8 + p:  a pulse at a time_base_0 time, with a chained
  //                           second pulse
  //   cell 3, channel 12 + p: a pulse at a time_base_1 time, ended in that base
  // Every pulse starts and ends inside the window.
  typedef struct {
    int           channel;
    int unsigned  rise;
    int unsigned  fall;
    int           tolerance;
    bit           follows;
    int           gap;
    int           length;
  } pulse_t;

  pulse_t      expected [$];
  int unsigned timed_start     [4];
  int unsigned prescaled_start [4];
  int unsigned prescaled_edge  [4];

  // Bit of channel_out that cell c of partition p drives
  function automatic int channel_bit(int partition, int cell_number);
    return 16 * partition + 4 * cell_number + partition;
  endfunction

  function automatic int injection_angle(int partition);
    return STEPS * (INJECTION_TOOTH + partition) + 16;
  endfunction

  function automatic int ignition_angle(int partition);
    return STEPS * (IGNITION_TOOTH + partition) + 32;
  endfunction

  task automatic configure();
    logic [31:0] time_1;
    int unsigned read_edge;
    int          ticks;
    int          bank;

    control_write(PRESCALE, cycles_per_us - 1);
    control_write(ANGLE_OFFSET, ANGLE_OFFSET_STEPS);
    control_write(GENERATOR_CONTROL, {16'd0, 8'(FILTER_LENGTH), 8'h01});

    // The read's value is a few edges older than its response, and the
    // prescaler's phase is unknown, so time_base_1 starts are placed within
    // about a tick.
    control_read(TIME_1, time_1);
    read_edge = cycle;

    for (int p = 0; p < 4; p++) begin
      bank = p;
      descriptor_write(bank, 0, descriptor(1, 0, p, ANGLE_BASE_0, us_cycles(PILOT_US), injection_angle(p)));
      descriptor_write(bank, 1, descriptor(1, 0, p, TIME_BASE_0, us_cycles(MAIN_US), us_cycles(INJECTION_GAP_US)));
      descriptor_write(bank, 2, descriptor(0, 0, p, TIME_BASE_0, us_cycles(POST_US), us_cycles(INJECTION_GAP_US)));
      descriptor_write(bank, 8, descriptor(0, 1, 4 + p, ANGLE_BASE_1, DWELL_STEPS,
                                           (ignition_angle(p) + ANGLE_OFFSET_STEPS) % ANGLE_STEPS));

      timed_start[p] = edge_after_ps(window_from_ps + (2 * p + 1) * pitch_ps + pitch_ps / 4) - TIME_TO_CHANNEL;
      descriptor_write(bank, 16, descriptor(1, 0, 8 + p, TIME_BASE_0, us_cycles(TIMED_US), timed_start[p]));
      descriptor_write(bank, 17, descriptor(0, 0, 8 + p, TIME_BASE_0, us_cycles(TIMED_SECOND_US),
                                            us_cycles(TIMED_GAP_US)));

      ticks              = (edge_after_ps(window_from_ps + (2 * p + 2) * pitch_ps) - read_edge) / cycles_per_us;
      prescaled_start[p] = time_1 + ticks;
      prescaled_edge[p]  = read_edge + ticks * cycles_per_us + BASE_TO_CHANNEL;
      descriptor_write(bank, 24, descriptor(0, 1, 12 + p, TIME_BASE_1, PRESCALED_US, prescaled_start[p]));

      queue_write(p, 0, bank, 0, 2);
      queue_write(p, 1, bank, 8, 0);
      queue_write(p, 2, bank, 16, 1);
      queue_write(p, 3, bank, 24, 0);
      partition_write(p, CHANNEL_ENABLE, 16'h1111 << p);
      for (int c = 0; c < 4; c++) queue_run(p, c);
    end
  endtask

  // Pulses of the window, from the tooth edges sampled during the run
  task automatic plan_pulses();
    pulse_t pulse;
    int unsigned rise_edge;
    for (int p = 0; p < 4; p++) begin
      rise_edge = angle_edge(injection_angle(p)) + BASE_TO_CHANNEL;
      pulse = '{channel: channel_bit(p, 0), rise: rise_edge, fall: 0, tolerance: 0,
                follows: 0, gap: 0, length: us_cycles(PILOT_US)};
      expected.push_back(pulse);
      pulse = '{channel: channel_bit(p, 0), rise: 0, fall: 0, tolerance: 0, follows: 1,
                gap: us_cycles(INJECTION_GAP_US), length: us_cycles(MAIN_US)};
      expected.push_back(pulse);
      pulse.length = us_cycles(POST_US);
      expected.push_back(pulse);

      pulse = '{channel: channel_bit(p, 1), rise: angle_edge(ignition_angle(p)) + BASE_TO_CHANNEL,
                fall: angle_edge(ignition_angle(p) + DWELL_STEPS) + BASE_TO_CHANNEL,
                tolerance: 0, follows: 0, gap: 0, length: 0};
      expected.push_back(pulse);

      rise_edge = timed_start[p] + TIME_TO_CHANNEL;
      pulse = '{channel: channel_bit(p, 2), rise: rise_edge, fall: 0, tolerance: 0,
                follows: 0, gap: 0, length: us_cycles(TIMED_US)};
      expected.push_back(pulse);
      pulse = '{channel: channel_bit(p, 2), rise: 0, fall: 0, tolerance: 0, follows: 1,
                gap: us_cycles(TIMED_GAP_US), length: us_cycles(TIMED_SECOND_US)};
      expected.push_back(pulse);

      pulse = '{channel: channel_bit(p, 3), rise: prescaled_edge[p], fall: 0, tolerance: cycles_per_us + 10,
                follows: 0, gap: 0, length: PRESCALED_US * cycles_per_us};
      expected.push_back(pulse);
    end
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic bit near(int unsigned seen, int unsigned planned, int tolerance);
    return int'(seen) - int'(planned) <= tolerance && int'(planned) - int'(seen) <= tolerance;
  endfunction

  function automatic void check_pulses();
    int          index [64];
    int unsigned rise;
    int unsigned fall;
    int unsigned last_fall [64];
    int          planned [64];
    foreach (expected[i]) planned[expected[i].channel]++;

    for (int i = 0; i < 64; i++) begin
      check(rises[i].size() == planned[i] && falls[i].size() == planned[i],
            $sformatf("channel %0d: %0d rises and %0d falls, %0d pulses planned",
                      i, rises[i].size(), falls[i].size(), planned[i]));
    end

    foreach (expected[i]) begin
      automatic pulse_t pulse = expected[i];
      automatic int channel = pulse.channel;
      if (index[channel] >= rises[channel].size() || index[channel] >= falls[channel].size()) continue;
      rise = rises[channel][index[channel]];
      fall = falls[channel][index[channel]];
      index[channel]++;
      if (pulse.follows) begin
        check(rise == last_fall[channel] + pulse.gap,
              $sformatf("channel %0d: chained pulse rose at edge %0d, %0d after the fall at %0d, planned %0d",
                        channel, rise, rise - last_fall[channel], last_fall[channel], pulse.gap));
      end else begin
        check(near(rise, pulse.rise, pulse.tolerance),
              $sformatf("channel %0d: rose at edge %0d, planned %0d", channel, rise, pulse.rise));
      end
      if (pulse.length > 0) begin
        check(fall - rise == pulse.length,
              $sformatf("channel %0d: %0d cycles long, planned %0d", channel, fall - rise, pulse.length));
      end else begin
        check(near(fall, pulse.fall, pulse.tolerance),
              $sformatf("channel %0d: fell at edge %0d, planned %0d", channel, fall, pulse.fall));
      end
      last_fall[channel] = fall;
    end
  endfunction

  // Each start and end event names the cell and the time_base_0 of its
  // compare, which is the channel's edge less 10.
  function automatic void check_events();
    int starts [4][4];
    int ends   [4][4];
    foreach (events[i]) begin
      automatic int partition = events[i][27:26];
      automatic int kind      = events[i][25:24];
      automatic int source    = events[i][20:16];
      automatic int channel   = channel_bit(partition, source);
      automatic logic [15:0] data = events[i][15:0];
      if (kind == KIND_MISSED || source > 3) begin
        fail($sformatf("unplanned event %h", events[i]));
        continue;
      end
      if (kind == KIND_START) begin
        if (starts[partition][source] < rises[channel].size())
          check(data == 16'(rises[channel][starts[partition][source]] - TIME_TO_CHANNEL),
                $sformatf("start event %h against channel %0d rising at edge %0d",
                          events[i], channel, rises[channel][starts[partition][source]]));
        starts[partition][source]++;
      end else begin
        if (ends[partition][source] < falls[channel].size())
          check(data == 16'(falls[channel][ends[partition][source]] - TIME_TO_CHANNEL),
                $sformatf("end event %h against channel %0d falling at edge %0d",
                          events[i], channel, falls[channel][ends[partition][source]]));
        ends[partition][source]++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        check(starts[p][c] == rises[channel_bit(p, c)].size() && ends[p][c] == falls[channel_bit(p, c)].size(),
              $sformatf("partition %0d cell %0d: %0d start and %0d end events for %0d pulses",
                        p, c, starts[p][c], ends[p][c], rises[channel_bit(p, c)].size()));
      end
    end
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic finish();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] drops;
    longint      window_to_ps;
    int unsigned first_edge;
    int unsigned last_edge;
    int unsigned sync_edge;
    int          teeth;
    int          pulses;
    int          channels;

    #0;
    if (window_from_ps <= 0) begin
      fail("no +window_from_ps, the time of the window's start in ps");
      finish();
    end
    window_to_ps = window_from_ps + window_teeth * pitch_ps;
    $display("engine %0d rpm, 60-%0d wheel, tooth pitch %0.3f us, clock period %0.3f ns",
             rpm, missing_teeth, pitch_ps / 1.0e6, period_ps / 1000.0);

    // Reset
    wait_until_ps(RESET_FALLS * period_ps);
    rst_n = 1'b1;
    wait (cycle == 4);

    configure();
    $display("configured by %0.3f us, crank starts at %0.3f us", $realtime / 1000.0, crank_start_ps / 1.0e6);
    check(now_ps() < crank_start_ps, "the configuration ends after the crank's start");

    // Synchronization, polled every 20 us from the pitch before the gap's end
    wait_until_ps(pitch_start_ps(SYNC_PITCH - 1));
    status = '0;
    while (status[0] !== 1'b1 && now_ps() + 20_000_000 < window_from_ps) begin
      #20_000;
      control_read(STATUS, status);
    end
    sync_edge = cycle;
    if (status[0] !== 1'b1) begin
      fail($sformatf("not synchronized at the window's start, STATUS %h after %0d tooth edges",
                     status, tooth_sample_edge.size()));
      finish();
    end
    check(tooth_position[tooth_position.size() - 1] == 0,
          $sformatf("synchronized by edge %0d, after position %0d", sync_edge,
                    tooth_position[tooth_position.size() - 1]));
    check(status[3:1] == 3'b000 && status[13:8] == 0,
          $sformatf("STATUS %h at synchronization, planned tooth 0 of revolution 0", status));
    $display("synchronized by edge %0d, STATUS %h", sync_edge, status);

    // Window. The tooth edges drive it, and the host reads the status and
    // the drop counters only near its end.
    wait_until_ps(window_from_ps);
    first_edge = edge_after_ps(window_from_ps);
    last_edge  = edge_after_ps(window_to_ps);
    $display("window from %0d ps to %0d ps, edges %0d to %0d, %0d cycles",
             window_from_ps, window_to_ps, first_edge, last_edge, last_edge - first_edge);
    wait_until_ps(window_to_ps - 2000 * period_ps);

    check(measured_period * 1000.0 > period_ps - 0.5 && measured_period * 1000.0 < period_ps + 0.5,
          $sformatf("clock period %0.3f ns, planned %0.3f ns", measured_period, period_ps / 1000.0));
    $display("clock period %0.4f ns, %0d rising edges since reset", measured_period, cycle);

    control_read(STATUS, status);
    check(status[3:0] === 4'b0001 && status[13:8] == window_teeth,
          $sformatf("STATUS %h near the window's end, planned synchronized since edge %0d, tooth %0d",
                    status, sync_edge, window_teeth));
    control_read(EVENT_DROPS, drops);
    check(drops === 0, $sformatf("%0d events dropped at the top", drops));
    for (int p = 0; p < 4; p++) begin
      partition_read(p, PARTITION_DROPS, drops);
      check(drops === 0, $sformatf("%0d events dropped in partition %0d", drops, p));
    end

    plan_pulses();
    check_pulses();
    check_events();

    teeth = 0;
    foreach (tooth_sample_edge[i]) teeth += tooth_sample_edge[i] >= first_edge && tooth_sample_edge[i] < last_edge;
    check(teeth == window_teeth, $sformatf("%0d tooth edges in the window, planned %0d", teeth, window_teeth));
    pulses   = 0;
    channels = 0;
    for (int i = 0; i < 64; i++) begin
      pulses   += rises[i].size();
      channels += rises[i].size() > 0;
    end
    $display("%0d tooth edges, %0d pulses on %0d channels, %0d events in the window", teeth, pulses, channels,
             events.size());
    for (int p = 0; p < 4; p++) begin
      $display("partition %0d: injection %0d, ignition %0d, time_base_0 %0d, time_base_1 %0d pulses", p,
               rises[channel_bit(p, 0)].size(), rises[channel_bit(p, 1)].size(),
               rises[channel_bit(p, 2)].size(), rises[channel_bit(p, 3)].size());
    end

    wait_until_ps(window_to_ps);
    finish();
  end

  // Watchdog
  initial begin
    #0;
    wait_until_ps(window_from_ps + (window_teeth + 2) * pitch_ps);
    $display("ERROR watchdog at %0.3f us", $realtime / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
