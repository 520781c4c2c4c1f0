// -----------------------------------------------------------------------------
// base_change_tb.sv
// Angle offset writes, resynchronization and time-base carries
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module base_change_tb;

  import timing_unit_pkg::*;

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

  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;
  localparam logic [3:0] RESPONSE_ERROR   = 4'hF;

  // Control and partition registers
  localparam int GENERATOR_CONTROL = 8'h00;
  localparam int PRESCALE          = 8'h01;
  localparam int ANGLE_OFFSET      = 8'h02;
  localparam int STATUS            = 8'h03;
  localparam int TOOTH_PERIOD      = 8'h04;
  localparam int ANGLE             = 8'h05;
  localparam int TIME_0            = 8'h06;
  localparam int TIME_1            = 8'h07;
  localparam int EVENT_DROPS       = 8'h08;
  localparam int CHANNEL_ENABLE    = 8'h00;
  localparam int ANGLE_WINDOW      = 8'h04;
  localparam int EVENT_ENABLE      = 8'h05;
  localparam int PARTITION_DROPS   = 8'h06;

  // Event kinds
  localparam int KIND_START  = 0;
  localparam int KIND_END    = 1;
  localparam int KIND_MISSED = 2;

  // STATUS bits that hold whatever the tooth: synchronized, stalled, sync_lost
  localparam logic [31:0] FLAG_BITS = 32'h0000_000B;

  // Generator register to channel_out, and a time_base_0 value to channel_out
  localparam int BASE_TO_CHANNEL = 8;
  localparam int TIME_TO_CHANNEL = BASE_TO_CHANNEL + 2;

  // A command finishes 3 edges after its header or 2 after its last payload
  // word, and a read returns the values of the cycle before that edge.
  localparam int HEADER_FINISH  = 3;
  localparam int PAYLOAD_FINISH = 2;

  // Wheel and compare rules
  localparam int FILTER_LENGTH  = 1;
  localparam int TOOTH_DELAY    = FILTER_LENGTH + 2;
  localparam int CRANK_HIGH     = 8;
  localparam int WINDOW         = 8;
  localparam int HALF_TURN      = ANGLE_STEPS / 2;

  localparam int WATCHDOG_CYCLES = 200_000;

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
  // Clock, edge count and reporting
  // ===========================================================================

  real         period_ns = 10.0;
  string       test_name;
  int unsigned cycle;
  int          errors;
  int          checks;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    #(period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Edge 1 is the first rising edge with rst_n high
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) cycle <= 0;
    else cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR edge %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // Returns at the falling edge after edge target, with one delay for a long wait
  task automatic wait_edge(int unsigned target);
    if (cycle + 2 < target) #((target - cycle - 2) * period_ns);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic cycles(int count);
    wait_edge(cycle + count);
  endtask

  // A planned step that the commands before it have overrun
  task automatic wait_planned(int unsigned target, string step);
    if (cycle >= target) fail($sformatf("%s planned for edge %0d, reached at %0d", step, target, cycle));
    wait_edge(target);
  endtask

  // ===========================================================================
  // Channel monitor
  // ===========================================================================

  // Edges after which each channel bit rose or fell
  int unsigned rises [64][$];
  int unsigned falls [64][$];
  logic [63:0] channel_seen;

  always @(negedge clk) begin
    if (rst_n && cycle > 0 && channel_out !== channel_seen) begin
      for (int i = 0; i < 64; i++) begin
        if (channel_out[i] === 1'b1 && channel_seen[i] !== 1'b1) rises[i].push_back(cycle);
        if (channel_out[i] === 1'b0 && channel_seen[i] === 1'b1) falls[i].push_back(cycle);
      end
    end
    channel_seen = channel_out;
  end

  function automatic void clear_channels();
    for (int i = 0; i < 64; i++) begin
      rises[i].delete();
      falls[i].delete();
    end
  endfunction

  // ===========================================================================
  // Host command stream
  // ===========================================================================

  // Word transfers are decided at the falling edge, where valid and ready
  // hold their values for the coming rising edge.
  int unsigned first_accept;
  int unsigned last_accept;

  task automatic send(input logic [31:0] words [$]);
    @(negedge clk);
    foreach (words[i]) begin
      host_cmd_valid = 1'b1;
      host_cmd_data  = words[i];
      while (host_cmd_ready !== 1'b1) @(negedge clk);
      last_accept = cycle + 1;
      if (i == 0) first_accept = last_accept;
      @(negedge clk);
    end
    host_cmd_valid = 1'b0;
    host_cmd_data  = '0;
  endtask

  // Sends a packet whose header is taken at the given edge
  task automatic send_at(int unsigned header_edge, input logic [31:0] words [$]);
    wait_planned(header_edge - 2, $sformatf("header %08x", words[0]));
    send(words);
    check(first_accept == header_edge, $sformatf("header %08x taken at edge %0d, planned for %0d", words[0],
                                                 first_accept, header_edge));
  endtask

  // Finishing edge of the last packet, sent while the response buffer was empty
  function automatic int unsigned finish_edge();
    int unsigned by_header;
    int unsigned by_payload;
    by_header  = first_accept + HEADER_FINISH;
    by_payload = last_accept + PAYLOAD_FINISH;
    return last_accept == first_accept || by_header > by_payload ? by_header : by_payload;
  endfunction

  // ===========================================================================
  // Response stream
  // ===========================================================================

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int unsigned edge_number;
  } response_t;

  typedef struct {
    logic [31:0] word;
    int unsigned edge_number;
  } event_t;

  response_t   responses [$];
  event_t      events [$];
  response_t   building;
  int          data_left;

  always @(negedge clk) begin
    logic [31:0] word;
    if (rst_n && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      word = host_rsp_data;
      if (data_left > 0) begin
        building.data = word;
        data_left--;
        responses.push_back(building);
      end else if (word[31:28] == RESPONSE_EVENT) begin
        events.push_back('{word, cycle + 1});
      end else begin
        building.header      = word;
        building.edge_number = cycle + 1;
        building.data        = 'x;
        data_left            = word[31:28] == RESPONSE_READ ? 1 : 0;
        if (data_left == 0) responses.push_back(building);
      end
    end
  end

  task automatic next_response(output response_t response);
    int waited;
    while (responses.size() == 0) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("no response within 2000 cycles");
        response.header = 'x;
        return;
      end
    end
    response = responses.pop_front();
  endtask

  // Sends a packet and waits for its ACK or READ
  task automatic command(input logic [31:0] words [$], output response_t response);
    send(words);
    next_response(response);
    if (response.header[27:24] !== words[0][31:28] || response.header[31:28] === RESPONSE_ERROR)
      fail($sformatf("command %08x answered with %08x", words[0], response.header));
  endtask

  // ===========================================================================
  // Packets
  // ===========================================================================

  function automatic logic [31:0] queue_header(logic [3:0] opcode, int partition, int cell_number);
    return {opcode, 5'd0, 2'(partition), 5'(cell_number), 16'd0};
  endfunction

  function automatic logic [63:0] descriptor(logic [31:0] start, int duration, int base, int channel,
                                             bit end_kind, bit chain);
    return {chain, end_kind, 4'(channel), 2'(base), 24'(duration), start};
  endfunction

  task automatic descriptor_write(int bank, int address, logic [63:0] value);
    response_t response;
    command('{{DESCRIPTOR_WRITE, 18'd0, 2'(bank), 8'(address)}, value[31:0], value[63:32]}, response);
  endtask

  task automatic queue_write(int partition, int cell_number, int bank, int base, int last);
    response_t response;
    command('{queue_header(QUEUE_WRITE, partition, cell_number), {14'd0, 2'(bank), 8'(last), 8'(base)}},
            response);
  endtask

  task automatic queue_run(int partition, int cell_number, bit run);
    response_t response;
    command('{queue_header(QUEUE_RUN, partition, cell_number) | 32'(run)}, response);
  endtask

  task automatic partition_write(int partition, int address, int data);
    response_t response;
    command('{{PARTITION_WRITE, 2'd0, 2'(partition), 8'(address), 16'(data)}}, response);
  endtask

  task automatic partition_read(int partition, int address, output logic [15:0] data);
    response_t response;
    command('{{PARTITION_READ, 2'd0, 2'(partition), 8'(address), 16'd0}}, response);
    data = response.data[15:0];
  endtask

  task automatic control_write(int address, logic [31:0] data);
    response_t response;
    command('{{CONTROL_WRITE, 20'd0, 8'(address)}, data}, response);
  endtask

  task automatic control_read(int address, output logic [31:0] data);
    response_t response;
    command('{{CONTROL_READ, 20'd0, 8'(address)}}, response);
    data = response.data;
  endtask

  // Queues of partition p lie in bank p, sixteen entries to a cell
  task automatic load_cell(int partition, int cell_number, logic [63:0] list [$]);
    foreach (list[i]) descriptor_write(partition, 16 * cell_number + i, list[i]);
    queue_write(partition, cell_number, partition, 16 * cell_number, list.size() - 1);
  endtask

  // Edge from which a started queue's first descriptor may be compared
  int unsigned run_edge [4][COMPARE_CELLS];

  task automatic run_cell(int partition, int cell_number);
    queue_run(partition, cell_number, 1);
    run_edge[partition][cell_number] = first_accept;
  endtask

  task automatic stop_cells(int cell_count);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < cell_count; c++) queue_run(p, c, 0);
  endtask

  task automatic enable_events(int partition);
    for (int p = 0; p < PARTITIONS; p++) partition_write(p, EVENT_ENABLE, p == partition ? 7 : 0);
  endtask

  // ===========================================================================
  // Expected pulses and events
  // ===========================================================================

  typedef struct {
    int          partition;
    int          cell_number;
    int unsigned rise;
    int unsigned fall;
    string       name;
  } pulse_t;

  typedef struct {
    int          partition;
    int          cell_number;
    int          kind;
    logic [15:0] data;
  } event_plan_t;

  pulse_t      expected_pulses [$];
  event_plan_t expected_events [$];
  int          event_partition;

  // Event data is time_base_0 at the compare, 10 edges before the channel
  // edge, or the angle seen at a missed start.
  function automatic void expect_pulse(int partition, int cell_number, int unsigned rise, int unsigned fall,
                                       string name);
    expected_pulses.push_back('{partition, cell_number, rise, fall, name});
    if (partition == event_partition) begin
      expected_events.push_back('{partition, cell_number, KIND_START, 16'(rise - TIME_TO_CHANNEL)});
      expected_events.push_back('{partition, cell_number, KIND_END, 16'(fall - TIME_TO_CHANNEL)});
    end
  endfunction

  function automatic void expect_missed(int partition, int cell_number, int angle);
    if (partition == event_partition) expected_events.push_back('{partition, cell_number, KIND_MISSED, 16'(angle)});
  endfunction

  function automatic bit same_edges(int unsigned seen [$], int unsigned wanted [$]);
    if (seen.size() != wanted.size()) return 0;
    foreach (seen[i]) if (seen[i] != wanted[i]) return 0;
    return 1;
  endfunction

  function automatic string edges_text(int unsigned list [$]);
    string text;
    text = "";
    foreach (list[i]) text = {text, $sformatf(" %0d", list[i])};
    return list.size() ? text : " none";
  endfunction

  // Every channel bit against its expected pulses, and every event word
  // against the expected events, in any order
  function automatic void check_round(string round);
    int unsigned want_rises [$];
    int unsigned want_falls [$];
    string       names;
    int          found;

    for (int i = 0; i < 64; i++) begin
      want_rises.delete();
      want_falls.delete();
      names = "";
      foreach (expected_pulses[k])
        if (16 * expected_pulses[k].partition + expected_pulses[k].cell_number == i) begin
          want_rises.push_back(expected_pulses[k].rise);
          want_falls.push_back(expected_pulses[k].fall);
          names = {names, " ", expected_pulses[k].name};
        end
      if (want_rises.size() == 0 && rises[i].size() == 0) continue;
      checks++;
      if (!same_edges(rises[i], want_rises) || !same_edges(falls[i], want_falls))
        fail($sformatf("%s, partition %0d cell %0d%s: rises%s, falls%s; expected rises%s, falls%s", round, i / 16,
                       i % 16, names, edges_text(rises[i]), edges_text(falls[i]), edges_text(want_rises),
                       edges_text(want_falls)));
    end

    foreach (expected_events[k]) begin
      found = -1;
      foreach (events[e])
        if (found < 0 && events[e].word[27:26] == 2'(expected_events[k].partition) &&
            events[e].word[20:16] == 5'(expected_events[k].cell_number) &&
            events[e].word[25:24] == 2'(expected_events[k].kind) && events[e].word[15:0] == expected_events[k].data)
          found = e;
      if (found >= 0) events.delete(found);
      check(found >= 0, $sformatf("%s: no event of kind %0d with data %04x from partition %0d cell %0d", round,
                             expected_events[k].kind, expected_events[k].data, expected_events[k].partition,
                             expected_events[k].cell_number));
    end
    foreach (events[e])
      fail($sformatf("%s: unexpected event %08x at edge %0d", round, events[e].word, events[e].edge_number));
    $display("%s: %0d pulses and %0d events of partition %0d checked", round, expected_pulses.size(),
             expected_events.size(), event_partition);

    expected_pulses.delete();
    expected_events.delete();
    events.delete();
  endfunction

  task automatic start_round();
    clear_channels();
    events.delete();
    expected_pulses.delete();
    expected_events.delete();
  endtask

  task automatic check_drops();
    logic [31:0] top_drops;
    logic [15:0] drops;
    control_read(EVENT_DROPS, top_drops);
    check(top_drops === 0, $sformatf("EVENT_DROPS reads %0d", top_drops));
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_read(p, PARTITION_DROPS, drops);
      check(drops === 0, $sformatf("partition %0d EVENT_DROPS reads %0d", p, drops));
    end
  endtask

  // ===========================================================================
  // Crank and cam wheel
  // ===========================================================================

  // The wheel is planned in advance as the edges at which each crank and cam
  // rise is sampled, and each tooth that the generator acts on is kept with
  // its flag edge, its boundary angle, the step interval that follows it and
  // the steps allowed before the next boundary.
  typedef struct {
    int unsigned flag_edge;
    int          boundary;
    int          interval;
    int          most;
    bit          synchronized;
  } tooth_t;

  tooth_t      teeth [$];
  int unsigned crank_plan [$];
  int unsigned cam_plan [$];
  bit          plan_on;
  int unsigned last_sample;
  int          wheel_period;
  int          wheel_position;
  int          wheel_boundary;

  function automatic bit planned_high(ref int unsigned plan [$], input int unsigned sample);
    while (plan.size() > 0 && plan[0] + CRANK_HIGH <= sample) void'(plan.pop_front());
    return plan.size() > 0 && plan[0] <= sample;
  endfunction

  always @(negedge clk) begin
    if (plan_on) begin
      crank_in  = planned_high(crank_plan, cycle + 1);
      cam_in[0] = planned_high(cam_plan, cycle + 1);
    end
  end

  function automatic void model_tooth(int unsigned sample, int boundary, int period, int most, bit synchronized);
    teeth.push_back('{sample + TOOTH_DELAY, boundary, period / 64 > 0 ? period / 64 : 1, most, synchronized});
  endfunction

  // Three teeth, a cam pulse and a gap of three periods: tooth 0 of
  // revolution 0 by rule 1. The period after a gap is the gap divided by 3.
  function automatic void plan_sync(int unsigned first, int period);
    crank_plan.push_back(first);
    crank_plan.push_back(first + period);
    crank_plan.push_back(first + 2 * period);
    cam_plan.push_back(first + 3 * period);
    last_sample = first + 5 * period;
    crank_plan.push_back(last_sample);
    model_tooth(last_sample, 0, period, 63, 1);
    wheel_period   = period;
    wheel_position = 0;
    wheel_boundary = 0;
  endfunction

  // Teeth at the wheel period, with the two missing teeth after tooth 57
  function automatic void plan_teeth(int count);
    repeat (count) begin
      if (wheel_position == 57) begin
        last_sample    += 3 * wheel_period;
        wheel_position  = 0;
        wheel_boundary += 3 * STEPS_PER_TOOTH;
      end else begin
        last_sample    += wheel_period;
        wheel_position += 1;
        wheel_boundary += STEPS_PER_TOOTH;
      end
      crank_plan.push_back(last_sample);
      model_tooth(last_sample, wheel_boundary, wheel_period, wheel_position == 57 ? 191 : 63, 1);
    end
  endfunction

  // One tooth late by less than half a period, so that no gap is seen
  function automatic void plan_late(int extra);
    if (wheel_position >= 56 || 2 * extra >= wheel_period) $fatal(1, "late tooth planned where it makes a gap");
    last_sample    += wheel_period + extra;
    wheel_position += 1;
    wheel_boundary += STEPS_PER_TOOTH;
    crank_plan.push_back(last_sample);
    model_tooth(last_sample, wheel_boundary, wheel_period + extra, 63, 1);
  endfunction

  // A gap after a tooth other than 57 loses synchronization (rule 4)
  function automatic void plan_loss();
    last_sample += 3 * wheel_period;
    crank_plan.push_back(last_sample);
    model_tooth(last_sample, 0, wheel_period, 63, 0);
    wheel_position = -1;
  endfunction

  // Three teeth at the period, a cam pulse and a gap: tooth 0 of revolution 0
  // again by rule 1, at angle 0
  function automatic void plan_resync();
    repeat (3) begin
      last_sample += wheel_period;
      crank_plan.push_back(last_sample);
    end
    cam_plan.push_back(last_sample + wheel_period);
    last_sample += 3 * wheel_period;
    crank_plan.push_back(last_sample);
    model_tooth(last_sample, 0, wheel_period, 63, 1);
    wheel_position = 0;
    wheel_boundary = 0;
  endfunction

  task automatic wheel_start();
    crank_plan.delete();
    cam_plan.delete();
    teeth.delete();
    plan_on = 1;
    control_write(GENERATOR_CONTROL, {16'd0, 8'(FILTER_LENGTH), 8'h01});
  endtask

  // ===========================================================================
  // Angle model
  // ===========================================================================

  typedef struct {
    int unsigned first_edge;
    int          value;
  } offset_t;

  offset_t offsets [$];

  function automatic int wrap_angle(int value);
    int result;
    result = value % ANGLE_STEPS;
    return result < 0 ? result + ANGLE_STEPS : result;
  endfunction

  // Last modelled tooth whose flag is set at or before the edge, or -1
  function automatic int tooth_at(int unsigned edge_number);
    int low;
    int high;
    int middle;
    int found;
    low   = 0;
    high  = teeth.size() - 1;
    found = -1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (teeth[middle].flag_edge <= edge_number) begin
        found = middle;
        low   = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return found;
  endfunction

  function automatic int stepped(int index, int unsigned edge_number);
    int steps;
    steps = (edge_number - teeth[index].flag_edge) / teeth[index].interval;
    return wrap_angle(teeth[index].boundary + (steps < teeth[index].most ? steps : teeth[index].most));
  endfunction

  // Generator register after the edge. An unsynchronized generator holds the
  // angle that it had before the loss.
  function automatic bit synchronized_at(int unsigned edge_number);
    int index;
    index = tooth_at(edge_number);
    return index >= 0 && teeth[index].synchronized;
  endfunction

  function automatic int angle_0_at(int unsigned edge_number);
    int index;
    int held;
    index = tooth_at(edge_number);
    if (index < 0) return 0;
    if (teeth[index].synchronized) return stepped(index, edge_number);
    held = index - 1;
    while (held >= 0 && !teeth[held].synchronized) held--;
    return held < 0 ? 0 : stepped(held, teeth[index].flag_edge - 1);
  endfunction

  function automatic int offset_at(int unsigned edge_number);
    int value;
    value = 0;
    foreach (offsets[i]) if (offsets[i].first_edge <= edge_number) value = offsets[i].value;
    return value;
  endfunction

  // ANGLE_WINDOW of each partition, by the first generator edge whose
  // compare uses the value
  typedef struct {
    int          partition;
    int unsigned first_edge;
    int          value;
  } window_t;

  window_t windows [$];

  function automatic int window_at(int partition, int unsigned edge_number);
    int value;
    value = WINDOW;
    foreach (windows[i])
      if (windows[i].partition == partition && windows[i].first_edge <= edge_number) value = windows[i].value;
    return value;
  endfunction

  function automatic int angle_at(int base, int unsigned edge_number);
    int angle;
    angle = angle_0_at(edge_number);
    return base == SELECT_ANGLE_0 ? angle : wrap_angle(angle + offset_at(edge_number));
  endfunction

  // First generator edge from the given one at which a synchronized angle
  // base holds the value
  function automatic int unsigned angle_edge(int base, int angle, int unsigned from_edge);
    for (int unsigned n = from_edge; n < from_edge + 100_000; n++)
      if (synchronized_at(n) && angle_at(base, n) == angle) return n;
    return 0;
  endfunction

  // Offset register written at the finishing edge of its command, and added
  // into the generator register one edge later
  task automatic write_offset_at(int unsigned header_edge, int value, output int unsigned written);
    response_t response;
    send_at(header_edge, '{{CONTROL_WRITE, 20'd0, 8'(ANGLE_OFFSET)}, value});
    written = finish_edge();
    next_response(response);
    offsets.push_back('{written + 1, value});
  endtask

  task automatic write_offset(int value);
    int unsigned written;
    write_offset_at(cycle + 3, value, written);
  endtask

  // ANGLE against the model, as the generator register held it before the
  // read's finishing edge
  task automatic check_angle(string when);
    logic [31:0]  value;
    int unsigned  held;
    control_read(ANGLE, value);
    held = first_accept + HEADER_FINISH - 1;
    check(value === {3'd0, 13'(angle_at(SELECT_ANGLE_1, held)), 3'd0, 13'(angle_0_at(held))},
          $sformatf("%s: ANGLE reads %0d and %0d, model %0d and %0d", when, value[12:0], value[28:16],
                    angle_0_at(held), angle_at(SELECT_ANGLE_1, held)));
  endtask

  task automatic check_flags(logic [31:0] expected, string when);
    logic [31:0] value;
    control_read(STATUS, value);
    check((value & FLAG_BITS) === expected, $sformatf("%s: STATUS %08x, flags %08x expected", when, value,
                                                      expected));
  endtask

  // ===========================================================================
  // Angle descriptors
  // ===========================================================================

  // Outcome of one unchained angle descriptor by the start, missed-start and
  // end rules, over the generator values from its run edge to the last edge.
  // An armed descriptor that missed its start stays armed.
  typedef struct {
    int unsigned rise;
    int unsigned fall;
    int unsigned missed;
    int          missed_angle;
  } outcome_t;

  function automatic outcome_t predict_angle(int partition, int base, int start, bit end_kind, int duration,
                                             int unsigned from_edge, int unsigned last_edge);
    outcome_t    result;
    bit          first;
    int unsigned began;
    int          d;
    int          w;
    int          target;

    result = '{0, 0, 0, 0};
    first  = 1;
    began  = 0;
    for (int unsigned n = from_edge; n <= last_edge && began == 0; n++) begin
      if (!synchronized_at(n)) continue;
      d = wrap_angle(angle_at(base, n) - start);
      w = window_at(partition, n);
      if (first && d >= w && d < HALF_TURN) begin
        result.missed       = n;
        result.missed_angle = angle_at(base, n);
      end
      first = 0;
      if (d < w) began = n;
    end
    if (began == 0) return result;

    result.rise = began + BASE_TO_CHANNEL;
    if (!end_kind) begin
      result.fall = result.rise + (duration > 2 ? duration : 2);
      return result;
    end
    target = angle_at(base, began) + (duration > 1 ? duration : 1);
    for (int unsigned n = began + 1; n <= last_edge; n++)
      if (!synchronized_at(n) || wrap_angle(angle_at(base, n) - target) < HALF_TURN) begin
        result.fall = n + BASE_TO_CHANNEL;
        break;
      end
    return result;
  endfunction

  typedef struct {
    int          partition;
    int          cell_number;
    string       name;
    int          base;
    int          start;
    bit          end_kind;
    int          duration;
    bit          late;
  } angle_cell_t;

  angle_cell_t angle_cells [$];

  function automatic void add_angle_cell(int partition, int cell_number, string name, int base, int start,
                                         bit end_kind, int duration, bit late = 0);
    angle_cells.push_back('{partition, cell_number, name, base, wrap_angle(start), end_kind, duration, late});
  endfunction

  task automatic load_angle_cells();
    foreach (angle_cells[i])
      load_cell(angle_cells[i].partition, angle_cells[i].cell_number,
                '{descriptor(angle_cells[i].start, angle_cells[i].duration, angle_cells[i].base,
                             angle_cells[i].cell_number, angle_cells[i].end_kind, 0)});
  endtask

  task automatic run_angle_cells(bit late);
    foreach (angle_cells[i])
      if (angle_cells[i].late == late) run_cell(angle_cells[i].partition, angle_cells[i].cell_number);
  endtask

  // A descriptor started ahead of the window and half a turn must wait for
  // its start, so that its first compare reports no missed start.
  function automatic void check_waiting(int index);
    int          d;
    int unsigned from_edge;
    from_edge = run_edge[angle_cells[index].partition][angle_cells[index].cell_number];
    if (!synchronized_at(from_edge)) return;
    d = wrap_angle(angle_at(angle_cells[index].base, from_edge) - angle_cells[index].start);
    if (d < HALF_TURN + WINDOW || d > ANGLE_STEPS - WINDOW)
      fail($sformatf("plan: %s of partition %0d started at distance %0d from its angle", angle_cells[index].name,
                     angle_cells[index].partition, d));
  endfunction

  // Expected pulses and events of every angle cell, the outcome of the named
  // cell in return for the run's own checks of its intent
  function automatic void expect_angle_cells(int unsigned last_edge);
    outcome_t outcome;
    foreach (angle_cells[i]) begin
      outcome = predict_angle(angle_cells[i].partition, angle_cells[i].base, angle_cells[i].start,
                              angle_cells[i].end_kind, angle_cells[i].duration,
                              run_edge[angle_cells[i].partition][angle_cells[i].cell_number], last_edge);
      if (outcome.rise != 0)
        expect_pulse(angle_cells[i].partition, angle_cells[i].cell_number, outcome.rise, outcome.fall,
                     angle_cells[i].name);
      if (outcome.missed != 0) expect_missed(angle_cells[i].partition, angle_cells[i].cell_number, outcome.missed_angle);
    end
  endfunction

  function automatic void show_angle_cells(int unsigned reference, int unsigned last_edge);
    outcome_t outcome;
    string    text;
    for (int p = 0; p < PARTITIONS; p++) begin
      text = $sformatf("  partition %0d:", p);
      foreach (angle_cells[i])
        if (angle_cells[i].partition == p) begin
          outcome = predict_angle(p, angle_cells[i].base, angle_cells[i].start, angle_cells[i].end_kind,
                                  angle_cells[i].duration, run_edge[p][angle_cells[i].cell_number], last_edge);
          if (outcome.rise != 0)
            text = {text, $sformatf(" %s %0d+%0d", angle_cells[i].name, int'(outcome.rise - reference),
                                    outcome.fall - outcome.rise)};
          else if (outcome.missed != 0) text = {text, $sformatf(" %s missed", angle_cells[i].name)};
          else text = {text, $sformatf(" %s none", angle_cells[i].name)};
        end
      $display("%s", text);
    end
  endfunction

  function automatic outcome_t outcome_of(int partition, string name, int unsigned last_edge);
    foreach (angle_cells[i])
      if (angle_cells[i].partition == partition && angle_cells[i].name == name)
        return predict_angle(partition, angle_cells[i].base, angle_cells[i].start, angle_cells[i].end_kind,
                             angle_cells[i].duration, run_edge[partition][angle_cells[i].cell_number], last_edge);
    $fatal(1, "no angle cell %s in partition %0d", name, partition);
  endfunction

  // ===========================================================================
  // Test: ANGLE_OFFSET writes
  // ===========================================================================

  // Each write keeps the offset's low byte at 0x64 and moves angle_base_1 by
  // a large step. The cells of every partition hold, on angle_base_1 unless
  // named:
  //   old      a start just ahead of the old angle, passed over by the step
  //   landed   a start just behind the new angle, inside the window
  //   after    starts just ahead of the new angle
  //   running  a pulse on at the write, with an angle end that the step passes
  //   timed    a pulse on at the write, with a time end
  //   base_0   a start on angle_base_0, which the write leaves alone
  localparam int OFFSET_PERIOD = 256;
  localparam int OFFSET_STEP   = OFFSET_PERIOD / 64;
  localparam int OFFSET_FIRST  = 100;
  localparam int OFFSET_CELLS  = 10;

  // Lead of the cell loads and of the run bits before a write's header
  localparam int LOAD_LEAD     = 1400;
  localparam int RUN_LEAD      = 500;

  // A write finishes 4 edges after its header when the stream takes the
  // payload at the second edge after the header. Only the choice of starts
  // uses this, and the checks use the finishing edge.
  localparam int WRITE_FINISH  = 4;

  task automatic offset_round(int round, int new_offset, int unsigned header_edge, bit landing);
    int          old_offset;
    int          step;
    int unsigned estimate;
    int          old_angle;
    int          new_angle;
    int          base_0;
    int unsigned written;
    int unsigned last_edge;
    outcome_t    outcome;
    string       name;

    // Angles at the planned write
    estimate   = header_edge + WRITE_FINISH + 1;
    old_offset = offset_at(estimate);
    base_0     = angle_0_at(estimate);
    old_angle  = wrap_angle(base_0 + old_offset);
    new_angle  = wrap_angle(base_0 + new_offset);
    step       = wrap_angle(new_offset - old_offset);
    name       = $sformatf("write %0d", round);
    $display("%s: offset %0d (%04x) to %0d (%04x), angle_base_1 %0d to %0d, step %0d%s", name, old_offset,
             old_offset, new_offset, new_offset, old_angle, new_angle, step,
             base_0 + new_offset >= ANGLE_STEPS ? ", wrapping" : "");

    // A step of half a turn puts the old angle half a turn from every start
    // near the new one, so the cells that start near the new angle are
    // started after the write there, and the landed cells are left out.
    start_round();
    event_partition = round % PARTITIONS;
    enable_events(event_partition);
    angle_cells.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      add_angle_cell(p, 0, "old", SELECT_ANGLE_1, old_angle + 12 + 2 * p, 0, 16);
      add_angle_cell(p, 1, "running", SELECT_ANGLE_1, old_angle - 40, 1, 80);
      add_angle_cell(p, 2, "timed", SELECT_ANGLE_1, old_angle - 30, 0, 400);
      add_angle_cell(p, 3, "base_0", SELECT_ANGLE_0, base_0 + 16 + 2 * p, 1, 8);
      if (landing) begin
        add_angle_cell(p, 4, "landed", SELECT_ANGLE_1, new_angle - 4, 0, 20);
        add_angle_cell(p, 5, "landed_end", SELECT_ANGLE_1, new_angle - 2, 1, 20);
        add_angle_cell(p, 6, "after", SELECT_ANGLE_1, new_angle + 10 + 3 * p, 0, 16);
        add_angle_cell(p, 7, "after_end", SELECT_ANGLE_1, new_angle + 30 + p, 1, 5 + p);
      end else begin
        add_angle_cell(p, 6, "after", SELECT_ANGLE_1, new_angle + 60 + 3 * p, 0, 16, 1);
        add_angle_cell(p, 7, "after_end", SELECT_ANGLE_1, new_angle + 80 + p, 1, 5 + p, 1);
      end
      add_angle_cell(p, 8, "next_step", SELECT_ANGLE_1, new_angle + (landing ? 1 : 50), 0, 12, !landing);
    end
    load_angle_cells();
    wait_planned(header_edge - RUN_LEAD, $sformatf("%s: run bits", name));
    run_angle_cells(0);
    foreach (angle_cells[i]) if (!angle_cells[i].late) check_waiting(i);

    // Write, then the late cells
    write_offset_at(header_edge, new_offset, written);
    $display("%s: header at edge %0d, finished at %0d", name, header_edge, written);
    run_angle_cells(1);
    foreach (angle_cells[i]) if (angle_cells[i].late) check_waiting(i);

    // Intent of each kind of cell
    last_edge = written + 1200;
    for (int p = 0; p < PARTITIONS; p++) begin
      outcome = outcome_of(p, "old", last_edge);
      if (outcome.rise != 0) fail($sformatf("plan: %s, the old start of partition %0d fires", name, p));
      outcome = outcome_of(p, "running", last_edge);
      if (outcome.rise == 0 || outcome.rise > written || outcome.fall != written + 1 + BASE_TO_CHANNEL)
        fail($sformatf("plan: %s, the running pulse of partition %0d does not end at the write", name, p));
      outcome = outcome_of(p, "timed", last_edge);
      if (outcome.rise == 0 || outcome.rise > written || outcome.fall <= written)
        fail($sformatf("plan: %s, the timed pulse of partition %0d is not on at the write", name, p));
      if (landing) begin
        outcome = outcome_of(p, "landed", last_edge);
        if (outcome.rise != written + 1 + BASE_TO_CHANNEL)
          fail($sformatf("plan: %s, the landed start of partition %0d does not fire at the write", name, p));
      end
      outcome = outcome_of(p, "after", last_edge);
      if (outcome.rise <= written + 1 + BASE_TO_CHANNEL)
        fail($sformatf("plan: %s, the start after the new angle of partition %0d fires at the write", name, p));
    end

    $display("%s: pulses from the finishing edge, and their widths:", name);
    show_angle_cells(written, last_edge);
    expect_angle_cells(last_edge);
    wait_edge(last_edge);
    check_round(name);
    stop_cells(OFFSET_CELLS);
  endtask

  task automatic test_offset_write();
    int unsigned header_edge;
    int          late_tooth;
    int unsigned hold_start;

    for (int p = 0; p < PARTITIONS; p++) partition_write(p, CHANNEL_ENABLE, 16'hFFFF);
    write_offset(OFFSET_FIRST);

    // Tooth 21 of revolution 0 comes 100 cycles late, and the angle waits at
    // its last step for those cycles.
    late_tooth = 20;
    wheel_start();
    plan_sync(cycle + 20, OFFSET_PERIOD);
    plan_teeth(late_tooth);
    hold_start = teeth[teeth.size() - 1].flag_edge + 63 * OFFSET_STEP;
    plan_late(100);
    plan_teeth(50);
    wait_edge(teeth[0].flag_edge + 2);
    check_flags(32'h1, "synchronized");
    check_angle("after synchronization");

    // Half a turn while the angle steps: 100 to 3,940
    header_edge = cycle + LOAD_LEAD;
    offset_round(1, 32'h0F64, header_edge, 0);
    check_angle("after the first write");

    // While the angle waits for the late tooth, with a wrap: 3,940 to 7,524
    header_edge = hold_start + 30 - WRITE_FINISH;
    if (header_edge < cycle + LOAD_LEAD) fail("plan: the late tooth comes before the second write can be loaded");
    offset_round(2, 32'h1D64, header_edge, 1);
    check_angle("after the second write");

    // While the angle steps: 7,524 to 100, past the wrap again
    header_edge = cycle + LOAD_LEAD;
    offset_round(3, 32'h0064, header_edge, 1);
    check_angle("after the third write");
    check_drops();
  endtask

  // ===========================================================================
  // Test: loss and return of synchronization
  // ===========================================================================

  // Synchronization is lost at a gap after tooth 10 of revolution 1, where
  // the angle waits at 4,543, and found again at the next gap with the cam,
  // at angle 0. Every partition holds one angle base in cells 0 to 11 and the
  // other in cells 12 and 13, named as below. Cells 8 to 11 and 13 start
  // while the generator is not synchronized.
  //   ended     an angle end past the held angle, ended by the loss
  //   timed     a time end across the loss
  //   skipped   starts between the held angle and the wrap, never reached
  //   next      starts just after angle 0
  //   window    starts just behind angle 0, inside the window at the return
  //   missed    starts behind angle 0 by more than the window, seen first at
  //             the return
  localparam int RESYNC_PERIOD = 128;
  localparam int RESYNC_OFFSET = 1000;
  localparam int LOSS_TOOTH    = 70;
  localparam int HELD_ANGLE    = LOSS_TOOTH * 64 + 63;

  function automatic void add_resync_cells(int p, int base, int other);
    add_angle_cell(p, 0, "ended", base, 4500, 1, 200);
    add_angle_cell(p, 1, "timed", base, 4520, 0, 300);
    add_angle_cell(p, 2, "skipped", base, 4603, 0, 20);
    add_angle_cell(p, 3, "skipped_next", base, HELD_ANGLE + 1, 0, 20);
    add_angle_cell(p, 4, "next", base, 24, 0, 20);
    add_angle_cell(p, 5, "next_end", base, 40, 1, 16);
    add_angle_cell(p, 6, "window_end", base, ANGLE_STEPS - 2, 1, 10);
    add_angle_cell(p, 7, "window", base, ANGLE_STEPS - 5, 0, 24);
    add_angle_cell(p, 8, "missed", base, ANGLE_STEPS - 100, 0, 20, 1);
    add_angle_cell(p, 9, "missed_held", base, HELD_ANGLE - 3, 0, 20, 1);
    add_angle_cell(p, 10, "window_late", base, ANGLE_STEPS - 1, 0, 24, 1);
    add_angle_cell(p, 11, "next_late", base, 30, 1, 12, 1);
    add_angle_cell(p, 12, "window_other", other, ANGLE_STEPS - 2, 1, 10);
    add_angle_cell(p, 13, "missed_other", other, ANGLE_STEPS - 100, 0, 20, 1);
  endfunction

  task automatic test_resync();
    int unsigned loss_edge;
    int unsigned return_edge;
    int unsigned run_from;
    int unsigned last_edge;
    int          base;
    outcome_t    outcome;

    for (int p = 0; p < PARTITIONS; p++) partition_write(p, CHANNEL_ENABLE, 16'hFFFF);
    write_offset(RESYNC_OFFSET);
    start_round();
    event_partition = 0;
    enable_events(event_partition);

    wheel_start();
    plan_sync(cycle + 20, RESYNC_PERIOD);
    plan_teeth(LOSS_TOOTH - 2);
    plan_loss();
    loss_edge = teeth[teeth.size() - 1].flag_edge;
    plan_resync();
    return_edge = teeth[teeth.size() - 1].flag_edge;
    plan_teeth(8);
    $display("loss at edge %0d, angle held at %0d; return at edge %0d", loss_edge, angle_0_at(loss_edge),
             return_edge);
    if (angle_0_at(loss_edge) != HELD_ANGLE) fail("plan: the angle is not held where planned");

    // Angle values are written for angle_base_0 and moved by the offset for
    // angle_base_1 cells.
    angle_cells.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      base = p % 2 ? SELECT_ANGLE_1 : SELECT_ANGLE_0;
      add_resync_cells(p, base, p % 2 ? SELECT_ANGLE_0 : SELECT_ANGLE_1);
    end
    foreach (angle_cells[i])
      if (angle_cells[i].base == SELECT_ANGLE_1) angle_cells[i].start = wrap_angle(angle_cells[i].start + RESYNC_OFFSET);
    load_angle_cells();

    // Early cells in revolution 1, half a turn past their starts after 0
    run_from = angle_edge(SELECT_ANGLE_0, HALF_TURN + 60, teeth[0].flag_edge);
    wait_planned(run_from, "run bits in revolution 1");
    run_angle_cells(0);
    foreach (angle_cells[i]) if (!angle_cells[i].late) check_waiting(i);
    check_angle("revolution 1");

    // Late cells while the generator is not synchronized
    wait_planned(loss_edge + 20, "run bits after the loss");
    check_flags(32'h8, "after the loss");
    check_angle("after the loss");
    run_angle_cells(1);
    if (cycle + 20 > return_edge) fail("plan: the late cells were not started before the return");

    // Intent of each kind of cell
    last_edge = return_edge + 400;
    for (int p = 0; p < PARTITIONS; p++) begin
      outcome = outcome_of(p, "ended", last_edge);
      if (outcome.fall != loss_edge + BASE_TO_CHANNEL)
        fail($sformatf("plan: the angle end of partition %0d does not end at the loss", p));
      outcome = outcome_of(p, "timed", last_edge);
      if (outcome.rise > loss_edge || outcome.fall <= loss_edge)
        fail($sformatf("plan: the time end of partition %0d is not on at the loss", p));
      outcome = outcome_of(p, "skipped", last_edge);
      if (outcome.rise != 0) fail($sformatf("plan: the skipped start of partition %0d fires", p));
      outcome = outcome_of(p, "window", last_edge);
      if (outcome.rise != return_edge + BASE_TO_CHANNEL)
        fail($sformatf("plan: the window start of partition %0d does not fire at the return", p));
      outcome = outcome_of(p, "missed_held", last_edge);
      if (outcome.missed != return_edge || outcome.rise != 0)
        fail($sformatf("plan: the start at the held angle of partition %0d is not missed at the return", p));
    end

    $display("pulses from the return, and their widths:");
    show_angle_cells(return_edge, last_edge);
    expect_angle_cells(last_edge);
    wait_edge(return_edge + 60);
    check_flags(32'h1, "after the return");
    check_angle("after the return");
    wait_edge(last_edge);
    check_round("resynchronization");
    stop_cells(COMPARE_CELLS);
    check_drops();
  endtask

  // ===========================================================================
  // Time model
  // ===========================================================================

  // PRESCALE 0 until the finishing edge of its one write
  bit          prescaled;
  int unsigned prescale_edge;
  int          prescale_value;

  function automatic int unsigned time_at(int base, int unsigned edge_number);
    if (base == 0 || !prescaled || edge_number < prescale_edge) return edge_number - 2;
    return prescale_edge - 2 + (edge_number - prescale_edge) / (prescale_value + 1);
  endfunction

  // First edge at which the base holds the value
  function automatic int unsigned time_edge(int base, int unsigned value);
    if (base == 0 || !prescaled || value + 2 < prescale_edge) return value + 2;
    return prescale_edge + (value - (prescale_edge - 2)) * (prescale_value + 1);
  endfunction

  // ===========================================================================
  // Test: time base carries
  // ===========================================================================

  // Cells of every partition around a carry to value C of the base, shifted
  // by the partition index p:
  //   0  time_base_0 from C + p, time end
  //   1  time_base_1 from C + 3 - p, base end
  //   2  time_base_0 from C - 6 - p, base end past C
  //   3  time_base_1 from C - 5 + p, time end across C
  //   4  time_base_0 from C - 16 - p, chained to a start at C + 2 + p
  //   5  time_base_1 from C - 18 + p, base end, chained 12 cycles after it
  //   6  time_base_1 from C
  //   7  time_base_0 from C - 1, base end at C + 9
  // With PRESCALE above 0 only the time_base_1 cells are loaded.
  localparam int CARRY_CELLS = 8;
  localparam int CARRY_LOAD  = 1600;

  typedef struct {
    string       name;
    bit          reached;
  } carry_t;

  carry_t      carries [$];
  int          carry_round;
  int          carry_prescale = 2;

  function automatic string carry_name(int base, int byte_index, bit after_prescale);
    string name;
    name = $sformatf("time_base_%0d byte %0d", base, byte_index);
    return after_prescale ? {name, $sformatf(", prescale %0d", carry_prescale)} : name;
  endfunction

  function automatic void list_carry(int base, int byte_index, bit after_prescale);
    carries.push_back('{carry_name(base, byte_index, after_prescale), 0});
  endfunction

  function automatic void mark_carry(int base, int byte_index, bit after_prescale, int unsigned edge_number);
    string name;
    name = carry_name(base, byte_index, after_prescale);
    foreach (carries[i])
      if (carries[i].name == name) begin
        carries[i].reached = 1;
        $display("carry %s at cycle %0d", name, edge_number);
      end
  endfunction

  // Expected pulses of an unchained time descriptor loaded before its start
  task automatic expect_time(int p, int c, int base, int unsigned start, bit end_kind, int duration, string name,
                             output int unsigned fall);
    int unsigned rise;
    rise = time_edge(base, start) + BASE_TO_CHANNEL;
    if (end_kind) fall = time_edge(base, start + (duration > 1 ? duration : 1)) + BASE_TO_CHANNEL;
    else fall = rise + (base == 0 ? (duration > 1 ? duration : 1) : (duration > 2 ? duration : 2));
    expect_pulse(p, c, rise, fall, name);
  endtask

  task automatic load_time(int p, int c, int base, int unsigned start, bit end_kind, int duration,
                           logic [63:0] chained [$]);
    logic [63:0] list [$];
    list = '{descriptor(start, duration, base, c, end_kind, chained.size() > 0)};
    foreach (chained[i]) list.push_back(chained[i]);
    load_cell(p, c, list);
  endtask

  // A TIME read of the base at the given header edge, or at the next ready
  // edge for 0, against the model. Returns the value read.
  task automatic read_time(int base, int unsigned header_edge, output logic [31:0] value, output bit matched);
    response_t   response;
    int unsigned expected;
    if (header_edge != 0) send_at(header_edge, '{{CONTROL_READ, 20'd0, 8'(base ? TIME_1 : TIME_0)}});
    else send('{{CONTROL_READ, 20'd0, 8'(base ? TIME_1 : TIME_0)}});
    next_response(response);
    value    = response.data;
    expected = time_at(base, first_accept + HEADER_FINISH - 1);
    matched  = value === expected;
    check(matched, $sformatf("TIME_%0d read with header at edge %0d: %08x, %08x expected", base,
                                        first_accept, value, expected));
  endtask

  // One carry of value C on the bases in the mask. The carry edge is that of
  // the first base listed.
  task automatic carry_round_at(int base_mask, int byte_index, int unsigned carry, bit after_prescale);
    int unsigned carry_edge;
    int unsigned fall_a;
    int unsigned fall_b;
    int unsigned last_fall;
    logic [31:0] earlier [2];
    logic [31:0] later [2];
    bit          earlier_matched [2];
    bit          later_matched [2];
    int          main_base;
    int          other_base;
    bit          both;
    int unsigned c;

    main_base  = base_mask[0] ? 0 : 1;
    other_base = 1 - main_base;
    both       = base_mask == 3;
    carry_edge = time_edge(main_base, carry);
    c          = carry;
    wait_planned(carry_edge - CARRY_LOAD, $sformatf("loads for the carry to %08x", carry));

    start_round();
    event_partition = carry_round % PARTITIONS;
    carry_round++;
    enable_events(event_partition);
    last_fall = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (base_mask[0]) begin
        load_time(p, 0, 0, c + p, 0, 10 + p, '{});
        expect_time(p, 0, 0, c + p, 0, 10 + p, "from C + p", fall_a);
        load_time(p, 2, 0, c - 6 - p, 1, 12 + p, '{});
        expect_time(p, 2, 0, c - 6 - p, 1, 12 + p, "end past C", fall_a);
        load_time(p, 4, 0, c - 16 - p, 0, 10, '{descriptor(8 + 2 * p, 10, 0, 4, 0, 0)});
        expect_time(p, 4, 0, c - 16 - p, 0, 10, "chain first", fall_a);
        expect_pulse(p, 4, fall_a + 8 + 2 * p, fall_a + 8 + 2 * p + 10, "chained across C");
        load_time(p, 7, 0, c - 1, 1, 10, '{});
        expect_time(p, 7, 0, c - 1, 1, 10, "from C - 1", fall_a);
      end
      if (base_mask[1]) begin
        load_time(p, 1, 1, c + 3 - p, 1, 12, '{});
        expect_time(p, 1, 1, c + 3 - p, 1, 12, "time_base_1 from C + 3 - p", fall_a);
        load_time(p, 3, 1, c - 5 + p, 0, 14, '{});
        expect_time(p, 3, 1, c - 5 + p, 0, 14, "time_base_1 across C", fall_a);
        load_time(p, 5, 1, c - 18 + p, 1, 10, '{descriptor(12, 10, 0, 5, 0, 0)});
        expect_time(p, 5, 1, c - 18 + p, 1, 10, "time_base_1 chain first", fall_b);
        expect_pulse(p, 5, fall_b + 12, fall_b + 22, "chained after time_base_1");
        load_time(p, 6, 1, c, 0, 10, '{});
        expect_time(p, 6, 1, c, 0, 10, "time_base_1 from C", fall_a);
      end
    end
    foreach (expected_pulses[i]) if (expected_pulses[i].fall > last_fall) last_fall = expected_pulses[i].fall;
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < CARRY_CELLS; k++)
        if (base_mask[0] && (k == 0 || k == 2 || k == 4 || k == 7) || base_mask[1] && (k == 1 || k == 3 || k == 5 || k == 6))
          run_cell(p, k);

    // Reads: the other base ahead, the carry base just before its carry, then
    // both at once after it
    read_time(other_base, carry_edge - 13, earlier[other_base], earlier_matched[other_base]);
    read_time(main_base, carry_edge - HEADER_FINISH, earlier[main_base], earlier_matched[main_base]);
    read_time(main_base, 0, later[main_base], later_matched[main_base]);
    read_time(other_base, 0, later[other_base], later_matched[other_base]);
    $display("carry to %08x at edge %0d: TIME_%0d %08x then %08x, TIME_%0d %08x then %08x", carry, carry_edge,
             main_base, earlier[main_base], later[main_base], other_base, earlier[other_base], later[other_base]);

    // A carry is reached when a read before it and one after it both match
    for (int b = 0; b < 2; b++)
      if (base_mask[b] && earlier_matched[b] && later_matched[b] && earlier[b] < carry && later[b] >= carry)
        mark_carry(b, byte_index, after_prescale, time_edge(b, carry));

    wait_edge(last_fall + 60);
    check_round($sformatf("carry to %08x", carry));
    stop_cells(CARRY_CELLS);
  endtask

  task automatic test_time_carry();
    int          last_byte;
    int unsigned carry;
    logic [31:0] value;
    bit          matched;

    if (!$value$plusargs("last_carry_byte=%d", last_byte)) last_byte = 3;
    for (int byte_index = 1; byte_index <= last_byte; byte_index++) begin
      list_carry(0, byte_index, 0);
      list_carry(1, byte_index, 0);
    end
    list_carry(1, 1, 1);
    list_carry(1, 2, 1);
    for (int p = 0; p < PARTITIONS; p++) partition_write(p, CHANNEL_ENABLE, 16'hFFFF);

    // PRESCALE 0: both bases carry together
    carry = ((cycle + CARRY_LOAD + 200) / 256 + 1) * 256;
    carry_round_at(3, 1, carry, 0);
    carry_round_at(3, 2, 32'h0001_0000, 0);
    if (last_byte >= 3) carry_round_at(3, 3, 32'h0100_0000, 0);

    // PRESCALE 2 from its finishing edge: time_base_1 steps every third edge
    control_write(PRESCALE, 2);
    prescale_edge  = finish_edge();
    prescale_value = 2;
    prescaled      = 1;
    read_time(1, 0, value, matched);
    read_time(0, 0, value, matched);
    carry = ((time_at(1, cycle) + (CARRY_LOAD + 600) / 3) / 256 + 1) * 256;
    if (carry % 65536 == 0) carry += 256;
    carry_round_at(2, 1, carry, 1);
    carry = (time_at(1, cycle) / 65536 + 1) * 65536;
    carry_round_at(2, 2, carry, 1);

    check_drops();
    foreach (carries[i]) check(carries[i].reached, $sformatf("carry %s not reached", carries[i].name));
  endtask

  // ===========================================================================
  // Test: byte 3 carries with a prescale
  // ===========================================================================

  // PRESCALE goes from 0 to 1 where both bases hold 0x00FF_E000, so that
  // time_base_0 carries into byte 3 at edge 16,777,218 and time_base_1, now
  // stepping at every second edge, at edge 16,785,406.
  localparam logic [31:0] PRESCALE_FROM = 32'h00FF_E000;

  task automatic test_prescale_carry();
    response_t   response;
    logic [31:0] value;
    bit          matched;

    carry_prescale = 1;
    list_carry(0, 3, 0);
    list_carry(1, 3, 1);
    for (int p = 0; p < PARTITIONS; p++) partition_write(p, CHANNEL_ENABLE, 16'hFFFF);

    send_at(time_edge(0, PRESCALE_FROM), '{{CONTROL_WRITE, 20'd0, 8'(PRESCALE)}, 32'd1});
    prescale_edge = finish_edge();
    next_response(response);
    prescale_value = 1;
    prescaled      = 1;
    read_time(1, 0, value, matched);
    read_time(0, 0, value, matched);

    carry_round_at(1, 3, 32'h0100_0000, 0);
    carry_round_at(2, 3, 32'h0100_0000, 1);

    check_drops();
    foreach (carries[i]) check(carries[i].reached, $sformatf("carry %s not reached", carries[i].name));
  endtask

  // ===========================================================================
  // Test: ANGLE_WINDOW writes between angle steps
  // ===========================================================================

  // The wheel turns slowly, so that the angle waits 256 cycles between two
  // steps, and every window write takes effect between the same two steps.
  // The first round widens every partition's window from 8 to 40, and the
  // second narrows it back. Each partition holds these cells on both angle
  // bases (suffix 0 or 1):
  //   widened   missed at its first compare, inside the new window at the write
  //   outside   missed at its first compare, outside both windows
  //   ahead     just ahead of the angle, reached by a step
  //   narrowed  started after the narrowing, inside the old window only
  localparam int WINDOW_PERIOD  = 16384;
  localparam int WINDOW_OFFSET  = 2000;
  localparam int WIDE_WINDOW    = 40;
  localparam int WINDOW_LOAD    = 800;

  // Edges from a window write's ACK to the first channel edge that the new
  // window decides. The interface bounds it by 6 after the ACK is offered,
  // and release 1.3 takes exactly this many.
  localparam int WINDOW_TO_CHANNEL = 4;

  // A run bit waits for the next step when a step would come before its
  // first compare, so that the compare sees the angle of its header edge.
  localparam int STEP_CLEARANCE = 32;

  function automatic int unsigned next_step(int unsigned from_edge);
    for (int unsigned n = from_edge + 1; n < from_edge + 100_000; n++)
      if (angle_0_at(n) != angle_0_at(n - 1)) return n;
    return 0;
  endfunction

  task automatic run_clear_of_steps(int partition, int cell_number);
    int unsigned step;
    step = next_step(cycle);
    if (step <= cycle + STEP_CLEARANCE) wait_edge(step + 2);
    run_cell(partition, cell_number);
  endtask

  task automatic write_windows(int value);
    response_t response;
    for (int p = 0; p < PARTITIONS; p++) begin
      command('{{PARTITION_WRITE, 2'd0, 2'(p), 8'(ANGLE_WINDOW), 16'(value)}}, response);
      windows.push_back('{p, response.edge_number + WINDOW_TO_CHANNEL - BASE_TO_CHANNEL, value});
    end
  endtask

  task automatic test_window_write();
    int unsigned run_step;
    int unsigned write_step;
    int unsigned narrow_step;
    int unsigned last_edge;
    int          base;
    int          angle;
    string       suffix;
    outcome_t    outcome;

    for (int p = 0; p < PARTITIONS; p++) partition_write(p, CHANNEL_ENABLE, 16'hFFFF);
    write_offset(WINDOW_OFFSET);
    wheel_start();
    plan_sync(cycle + 20, WINDOW_PERIOD);
    plan_teeth(2);
    wait_edge(teeth[0].flag_edge + 2);
    check_flags(32'h1, "synchronized");

    // Widening: run bits in the two steps before the writes
    start_round();
    event_partition = 0;
    enable_events(event_partition);
    run_step   = next_step(cycle + WINDOW_LOAD);
    write_step = next_step(next_step(run_step));
    angle_cells.delete();
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < 2; b++) begin
        base   = b ? SELECT_ANGLE_1 : SELECT_ANGLE_0;
        angle  = angle_at(base, write_step);
        suffix = $sformatf("_%0d", b);
        add_angle_cell(p, 3 * b, {"widened", suffix}, base, angle - 20 - 2 * p, 1, 3);
        add_angle_cell(p, 3 * b + 1, {"outside", suffix}, base, angle - 60, 0, 20);
        add_angle_cell(p, 3 * b + 2, {"ahead", suffix}, base, angle + 2 + p, 0, 16);
      end
    load_angle_cells();
    wait_planned(run_step + 2, "widening: run bits");
    foreach (angle_cells[i]) run_clear_of_steps(angle_cells[i].partition, angle_cells[i].cell_number);
    wait_planned(write_step + 2, "widening: window writes");
    write_windows(WIDE_WINDOW);
    if (windows[windows.size() - 1].first_edge + STEP_CLEARANCE > next_step(write_step))
      fail("plan: the widening writes meet a step");

    last_edge = write_step + 8 * WINDOW_PERIOD / 64;
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < 2; b++) begin
        suffix  = $sformatf("_%0d", b);
        outcome = outcome_of(p, {"widened", suffix}, last_edge);
        if (outcome.missed == 0 || outcome.rise != window_edge(p) + BASE_TO_CHANNEL)
          fail($sformatf("plan: the widened start of partition %0d does not fire at the write", p));
        outcome = outcome_of(p, {"outside", suffix}, last_edge);
        if (outcome.missed == 0 || outcome.rise != 0)
          fail($sformatf("plan: the outside start of partition %0d fires", p));
      end
    $display("widening: pulses from the step before the writes, and their widths:");
    show_angle_cells(write_step, last_edge);
    expect_angle_cells(last_edge);
    wait_edge(last_edge);
    check_round("widening");
    stop_cells(6);

    // Narrowing: run bits after the writes, before the next step
    start_round();
    event_partition = 1;
    enable_events(event_partition);
    narrow_step = next_step(cycle + WINDOW_LOAD);
    angle_cells.delete();
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < 2; b++) begin
        base = b ? SELECT_ANGLE_1 : SELECT_ANGLE_0;
        add_angle_cell(p, b, $sformatf("narrowed_%0d", b), base, angle_at(base, narrow_step) - 20 - 2 * p, 0, 20);
      end
    load_angle_cells();
    wait_planned(narrow_step + 2, "narrowing: window writes");
    write_windows(WINDOW);
    foreach (angle_cells[i]) run_cell(angle_cells[i].partition, angle_cells[i].cell_number);
    if (cycle + STEP_CLEARANCE > next_step(narrow_step)) fail("plan: the narrowed cells meet a step");

    last_edge = cycle + 4 * WINDOW_PERIOD / 64;
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < 2; b++) begin
        outcome = outcome_of(p, $sformatf("narrowed_%0d", b), last_edge);
        if (outcome.missed == 0 || outcome.rise != 0)
          fail($sformatf("plan: the narrowed start of partition %0d is not missed", p));
      end
    expect_angle_cells(last_edge);
    wait_edge(last_edge);
    check_round("narrowing");
    stop_cells(2);
    check_drops();
  endtask

  // Last window edge of the partition
  function automatic int unsigned window_edge(int partition);
    int unsigned found;
    found = 0;
    foreach (windows[i]) if (windows[i].partition == partition) found = windows[i].first_edge;
    return found;
  endfunction

  // ===========================================================================
  // Test: generator disable
  // ===========================================================================

  // GENERATOR_CONTROL.enable is cleared while the angle waits for a late
  // tooth, so that no step meets the loss. The control register is written
  // at the command's finishing edge w, the generator's period and
  // synchronized registers clear at w + 1, and the generator register shows
  // the loss after w + 2. Each partition holds, on angle_base_0 in
  // partitions 0 and 2 and on angle_base_1 in 1 and 3:
  //   ended    an angle end past the held angle, ended by the loss
  //   waiting  a start just ahead of the held angle, never reached
  //   timed    a time_base_0 pulse across the disable, which keeps its length
  // With the angle held, ANGLE_OFFSET is cleared and then written again.
  localparam int DISABLE_PERIOD = 256;
  localparam int DISABLE_OFFSET = 1000;
  localparam int DISABLE_TOOTH  = 12;
  localparam int DISABLE_LATE   = 120;

  // TOOTH_PERIOD against the wheel period, or 0 from the edge that clears it
  task automatic check_period(int unsigned cleared_edge, string when);
    logic [31:0] value;
    int unsigned held;
    int          expected;
    control_read(TOOTH_PERIOD, value);
    held     = first_accept + HEADER_FINISH - 1;
    expected = cleared_edge != 0 && held >= cleared_edge ? 0 : wheel_period;
    check(value === 32'(expected), $sformatf("%s: TOOTH_PERIOD reads %0d, %0d expected", when, value, expected));
  endtask

  task automatic test_period_disable();
    int unsigned hold_start;
    int unsigned header_edge;
    int unsigned written;
    int unsigned loss_edge;
    int unsigned last_edge;
    int unsigned timed_start;
    int unsigned fall;
    int          base;
    tooth_t      late;
    response_t   response;
    outcome_t    outcome;

    for (int p = 0; p < PARTITIONS; p++) partition_write(p, CHANNEL_ENABLE, 16'hFFFF);
    write_offset(DISABLE_OFFSET);
    wheel_start();
    plan_sync(cycle + 20, DISABLE_PERIOD);
    plan_teeth(DISABLE_TOOTH);
    hold_start = teeth[teeth.size() - 1].flag_edge + 63 * (DISABLE_PERIOD / 64);
    plan_late(DISABLE_LATE);
    header_edge = hold_start + 20;
    timed_start = header_edge - 40;

    start_round();
    event_partition = 2;
    enable_events(event_partition);
    angle_cells.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      base = p % 2 ? SELECT_ANGLE_1 : SELECT_ANGLE_0;
      add_angle_cell(p, 0, "ended", base, angle_at(base, hold_start) - 30 - p, 1, 200);
      add_angle_cell(p, 1, "waiting", base, angle_at(base, hold_start) + 2, 0, 20);
      load_time(p, 2, 0, timed_start, 0, 100, '{});
      expect_time(p, 2, 0, timed_start, 0, 100, "timed", fall);
    end
    load_angle_cells();
    wait_planned(hold_start - 3 * DISABLE_PERIOD, "run bits");
    run_angle_cells(0);
    for (int p = 0; p < PARTITIONS; p++) run_cell(p, 2);
    foreach (angle_cells[i]) check_waiting(i);
    check_period(0, "before the disable");
    check_flags(32'h1, "before the disable");

    // Disable, and the loss in the model in place of the late tooth
    send_at(header_edge, '{{CONTROL_WRITE, 20'd0, 8'(GENERATOR_CONTROL)}, {16'd0, 8'(FILTER_LENGTH), 8'h00}});
    written   = finish_edge();
    loss_edge = written + 2;
    next_response(response);
    late = teeth.pop_back();
    if (late.flag_edge <= loss_edge) fail("plan: the late tooth comes before the disable");
    teeth.push_back('{loss_edge, 0, 1, 63, 0});

    check_period(written + 1, "after the disable");
    check_flags(32'h8, "after the disable");
    check_flags(32'h0, "at the second read");
    check_angle("after the disable");
    write_offset(0);
    check_angle("after ANGLE_OFFSET cleared");
    write_offset(DISABLE_OFFSET);
    check_angle("after ANGLE_OFFSET written again");

    last_edge = loss_edge + 400;
    for (int p = 0; p < PARTITIONS; p++) begin
      outcome = outcome_of(p, "ended", last_edge);
      if (outcome.rise == 0 || outcome.fall != loss_edge + BASE_TO_CHANNEL)
        fail($sformatf("plan: the angle end of partition %0d does not end at the loss", p));
      outcome = outcome_of(p, "waiting", last_edge);
      if (outcome.rise != 0) fail($sformatf("plan: the waiting start of partition %0d fires", p));
    end
    expect_angle_cells(last_edge);
    wait_edge(last_edge);
    check_round("disable");
    stop_cells(3);
    check_drops();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int unsigned limit;
    int          last_byte;
    if (!$value$plusargs("test=%s", test_name)) test_name = "offset_write";
    if (!$value$plusargs("last_carry_byte=%d", last_byte)) last_byte = 3;
    if (test_name == "time_carry") limit = (last_byte >= 3 ? 2**24 : 0) + 600_000;
    else if (test_name == "prescale_carry") limit = 2**24 + 600_000;
    else limit = WATCHDOG_CYCLES;
    fork
      begin
        #(limit * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", limit, test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("test %s, period %0.2f ns", test_name, period_ns);
    wait_edge(5);

    case (test_name)
      "offset_write":   test_offset_write();
      "resync":         test_resync();
      "time_carry":     test_time_carry();
      "prescale_carry": test_prescale_carry();
      "window_write":   test_window_write();
      "period_disable": test_period_disable();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    $display("%0d cycles, %0d checks", cycle, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first shown above", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
