// -----------------------------------------------------------------------------
// timing_unit_corner_tb.sv
// Stall timeout and exact-cycle collision runs
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module timing_unit_corner_tb;

  import timing_unit_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Opcodes and response kinds
  localparam logic [3:0] DESCRIPTOR_WRITE = 4'h1;
  localparam logic [3:0] DESCRIPTOR_READ  = 4'h2;
  localparam logic [3:0] QUEUE_WRITE      = 4'h3;
  localparam logic [3:0] QUEUE_READ       = 4'h4;
  localparam logic [3:0] QUEUE_RUN        = 4'h5;
  localparam logic [3:0] PARTITION_WRITE  = 4'h6;
  localparam logic [3:0] PARTITION_READ   = 4'h7;
  localparam logic [3:0] CONTROL_WRITE    = 4'h8;
  localparam logic [3:0] CONTROL_READ     = 4'h9;

  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;

  // Control and partition registers
  localparam int GENERATOR_CONTROL = 8'h00;
  localparam int STATUS            = 8'h03;
  localparam int TOOTH_PERIOD      = 8'h04;
  localparam int ANGLE             = 8'h05;
  localparam int EVENT_DROPS       = 8'h08;
  localparam int CHANNEL_ENABLE    = 8'h00;
  localparam int CHANNEL_POLARITY  = 8'h01;
  localparam int ANGLE_WINDOW      = 8'h04;
  localparam int EVENT_ENABLE      = 8'h05;
  localparam int PARTITION_DROPS   = 8'h06;
  localparam int CELL_STATUS       = 8'h20;

  // Generator
  localparam int STALL_CYCLES      = 2**24 - 1;
  localparam int FILTER_LENGTH     = 4;
  localparam int TOOTH_FLAG_DELAY  = FILTER_LENGTH + 2;
  localparam int BASE_TO_CHANNEL   = 8;

  // Cycles the bench may take beyond its own waits before the watchdog ends it
  localparam int WATCHDOG_MARGIN   = 400_000;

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

  // Returns at the falling edge after edge target. A long wait is a single
  // delay, not a wake-up every cycle.
  task automatic wait_edge(int unsigned target);
    if (cycle + 2 < target) #((target - cycle - 2) * period_ns);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic cycles(int count);
    wait_edge(cycle + count);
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

  function automatic int count_between(int unsigned list [$], int unsigned first, int unsigned last);
    int count;
    foreach (list[i]) if (list[i] >= first && list[i] <= last) count++;
    return count;
  endfunction

  // ===========================================================================
  // Host command stream
  // ===========================================================================

  // Word transfers are decided at the falling edge, where valid and ready
  // hold their values for the coming rising edge.
  int unsigned first_accept;

  // Sends a packet whose header is taken at the given edge, if the stream is ready
  task automatic send_at(int unsigned header_edge, input logic [31:0] words [$], output int unsigned last_edge);
    wait_edge(header_edge - 2);
    send(words, last_edge);
    if (first_accept != header_edge)
      fail($sformatf("header %08x taken at edge %0d, planned for %0d", words[0], first_accept, header_edge));
  endtask

  task automatic send(input logic [31:0] words [$], output int unsigned last_edge);
    @(negedge clk);
    foreach (words[i]) begin
      host_cmd_valid = 1'b1;
      host_cmd_data  = words[i];
      while (host_cmd_ready !== 1'b1) @(negedge clk);
      last_edge = cycle + 1;
      if (i == 0) first_accept = last_edge;
      @(negedge clk);
    end
    host_cmd_valid = 1'b0;
    host_cmd_data  = '0;
  endtask

  // ===========================================================================
  // Response stream
  // ===========================================================================

  typedef struct {
    logic [31:0] header;
    logic [31:0] data [2];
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
  int          data_index;

  always @(negedge clk) begin
    logic [31:0] word;
    if (rst_n && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      word = host_rsp_data;
      if (data_left > 0) begin
        building.data[data_index] = word;
        data_index++;
        data_left--;
        if (data_left == 0) responses.push_back(building);
      end else if (word[31:28] == RESPONSE_EVENT) begin
        events.push_back('{word, cycle + 1});
      end else begin
        building.header      = word;
        building.edge_number = cycle + 1;
        building.data        = '{default: 'x};
        data_index           = 0;
        data_left            = word[31:28] != RESPONSE_READ ? 0 : word[27:24] == DESCRIPTOR_READ ? 2 : 1;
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
    int unsigned last_edge;
    send(words, last_edge);
    next_response(response);
    if (response.header[27:24] !== words[0][31:28] || response.header[31:28] === 4'hF)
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
    data = response.data[0][15:0];
  endtask

  task automatic control_write(int address, logic [31:0] data);
    response_t response;
    command('{{CONTROL_WRITE, 20'd0, 8'(address)}, data}, response);
  endtask

  task automatic control_read(int address, output logic [31:0] data);
    response_t response;
    command('{{CONTROL_READ, 20'd0, 8'(address)}}, response);
    data = response.data[0];
  endtask

  // Setting the run bit alone leaves the index where the last refill put it
  // in this RTL, where section 5.2 of the interface specification has it
  // return to 0. Every restart therefore writes the queue entry first.
  task automatic restart(int partition, int cell_number, int bank, int base, int last);
    queue_write(partition, cell_number, bank, base, last);
    queue_run(partition, cell_number, 1);
  endtask

  task automatic load_queue(int partition, int cell_number, int bank, int base, logic [63:0] list [$]);
    foreach (list[i]) descriptor_write(bank, (base + i) % 256, list[i]);
    queue_write(partition, cell_number, bank, base, list.size() - 1);
  endtask

  // ===========================================================================
  // Crank and cam wheel
  // ===========================================================================

  // 60-2 wheel: a tooth rises at the start of its position and is high for
  // half a period. Cam 0 is high over positions 44 to 50 of revolution 1, so
  // the gap after it starts revolution 0.
  bit          wheel_on;
  int          wheel_period;
  int          wheel_position;
  int          wheel_revolution;
  int          wheel_count;
  int unsigned last_crank_sample;

  always @(negedge clk) begin
    if (wheel_on) begin
      crank_in  = wheel_position <= 57 && wheel_count < wheel_period / 2;
      cam_in[0] = wheel_revolution == 1 && wheel_position >= 44 && wheel_position <= 50;
      if (wheel_position <= 57 && wheel_count == 0) last_crank_sample = cycle + 1;
      if (++wheel_count == wheel_period) begin
        wheel_count = 0;
        if (++wheel_position == 60) begin
          wheel_position   = 0;
          wheel_revolution ^= 1;
        end
      end
    end
  end

  function automatic void wheel_start(int period, int revolution, int position);
    wheel_period     = period;
    wheel_revolution = revolution;
    wheel_position   = position;
    wheel_count      = 0;
    wheel_on         = 1;
  endfunction

  // Stops the wheel with the crank low once the current tooth has fallen
  task automatic wheel_stop();
    while (wheel_on && wheel_count < wheel_period / 2) @(negedge clk);
    wheel_on = 0;
    crank_in = 1'b0;
    cam_in   = 2'b00;
  endtask

  // ===========================================================================
  // Test: stall timeout
  // ===========================================================================

  // Tooth 20 of revolution 0 is the last before the stall, so the angle waits
  // at 20 x 64 + 63. Cell 0 of partition 0 holds an angle pulse with an angle
  // end across that point, and cell 1 waits for an angle past it.
  localparam int STALL_PERIOD = 400;
  localparam int LAST_TOOTH   = 20;
  localparam int HELD_ANGLE   = LAST_TOOTH * 64 + 63;
  localparam int HELD_START   = 19 * 64 + 10;
  localparam int LATE_START   = 25 * 64;

  // The tooth that ends the stall is placed 301 cycles past the timeout, so
  // a counter that leaves saturation shows a period other than 2^24 - 1.
  localparam int RESUME_DELAY = STALL_CYCLES + 301;

  task automatic test_stall();
    logic [31:0]  value;
    logic [31:0]  angle_before;
    int unsigned  tooth_sample;
    int unsigned  tooth_flag;
    int unsigned  stall_edge;
    int unsigned  fall_expected;
    bit           end_event;

    partition_write(0, CHANNEL_ENABLE, 16'h0003);
    load_queue(0, 0, 0, 0, '{descriptor(HELD_START, 3000, 2, 0, 1, 0)});
    load_queue(0, 1, 0, 1, '{descriptor(LATE_START, 10, 2, 1, 0, 0)});
    queue_run(0, 0, 1);
    queue_run(0, 1, 1);

    // Synchronize at the first gap, then run up to the last tooth
    control_write(GENERATOR_CONTROL, {16'd0, 8'(FILTER_LENGTH), 8'h01});
    cycles(2 * STALL_PERIOD);
    wheel_start(STALL_PERIOD, 1, 38);
    do begin
      cycles(STALL_PERIOD);
      control_read(STATUS, value);
    end while (!value[0] && cycle < 200_000);
    if (!value[0]) fail("generator did not synchronize");
    while (!(wheel_revolution == 0 && wheel_position == LAST_TOOTH && wheel_count > 0)) @(negedge clk);
    tooth_sample = last_crank_sample;
    wheel_stop();
    tooth_flag = tooth_sample + TOOTH_FLAG_DELAY;
    stall_edge = tooth_flag + STALL_CYCLES;
    fall_expected = stall_edge + BASE_TO_CHANNEL;
    $display("last tooth sampled at edge %0d, stall due in the generator register after edge %0d",
             tooth_sample, stall_edge);
    if (channel_out[0] !== 1'b1) fail("angle pulse of cell 0 is not on when the wheel stops");

    // Shortly before the timeout: still synchronized, angle held
    wait_edge(stall_edge - 300);
    control_read(STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("STATUS %08x before the timeout, synchronized expected", value));
    control_read(ANGLE, angle_before);
    if (angle_before[12:0] !== HELD_ANGLE)
      fail($sformatf("ANGLE %0d before the timeout, %0d expected", angle_before[12:0], HELD_ANGLE));

    // Timeout: stalled, synchronization lost, angle pulse ended
    wait_edge(stall_edge + 50);
    control_read(STATUS, value);
    $display("STATUS after the timeout: %08x", value);
    if (value[1:0] !== 2'b10) fail($sformatf("STATUS %08x after the timeout, stalled and not synchronized expected",
                                             value));
    control_read(ANGLE, value);
    if (value !== angle_before) fail($sformatf("ANGLE moved from %08x to %08x in the stall", angle_before, value));
    if (falls[0].size() != 1 || falls[0][0] != fall_expected)
      fail($sformatf("angle pulse ended after edge %0d, expected %0d",
                     falls[0].size() ? falls[0][0] : 0, fall_expected));
    if (rises[1].size() != 0) fail("angle start past the held angle fired in the stall");
    end_event = 0;
    foreach (events[i])
      if (events[i].word[27:26] == 2'd0 && events[i].word[25:24] == 2'd1 && events[i].word[20:16] == 5'd0) begin
        end_event = 1;
        if (events[i].word[15:0] != 16'(fall_expected - 10))
          fail($sformatf("pulse end event of cell 0 carries %04x, %04x expected", events[i].word[15:0],
                         16'(fall_expected - 10)));
      end
    if (!end_event) fail("no pulse end event for the angle pulse ended by the stall");

    // One tooth ends the stall and starts the count again
    wait_edge(tooth_sample + RESUME_DELAY - 2);
    @(posedge clk);
    wheel_start(STALL_PERIOD, 1, 38);
    cycles(TOOTH_FLAG_DELAY + 2);
    control_read(STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS %08x after the next tooth, neither flag expected", value));
    control_read(TOOTH_PERIOD, value);
    if (value !== 32'h00FF_FFFF)
      fail($sformatf("TOOTH_PERIOD %08x after the stall, the saturated count 00ffffff expected", value));
    if (last_crank_sample != tooth_sample + RESUME_DELAY) fail("tooth after the stall was not sampled where planned");

    // Synchronized again at the next gap with the cam, and the late start fires once
    do begin
      cycles(STALL_PERIOD);
      control_read(STATUS, value);
    end while (!value[0] && cycle < last_crank_sample + 100_000);
    if (!value[0]) fail("generator did not synchronize again after the stall");
    if (rises[0].size() != 1 || rises[1].size() != 0) fail("a channel rose between the stall and the new gap");
    cycles(30 * STALL_PERIOD);
    if (rises[1].size() != 1) fail($sformatf("late angle start fired %0d times after the stall, once expected",
                                             rises[1].size()));
    wheel_stop();
  endtask

  // ===========================================================================
  // Pulse sequences
  // ===========================================================================

  // A sequence is three chained pulses of one cell: A at an absolute start,
  // X chained to it, and a third descriptor, whose refill is raised when X
  // becomes active at the end of A. The collision runs move a host command
  // across a window of issue edges around that refill, one edge a round.
  localparam int LEAD          = 120;
  localparam int A_WIDTH       = 4;
  localparam int X_OFFSET      = 2;
  localparam int X_WIDTH       = 20;
  localparam int A_RISE        = 10;
  localparam int A_FALL        = A_RISE + A_WIDTH;
  localparam int X_RISE        = A_FALL + X_OFFSET;
  localparam int X_FALL        = X_RISE + X_WIDTH;

  typedef struct {
    int unsigned rise;
    int unsigned width;
  } pulse_t;

  // Pulses of one channel bit since the channels were last cleared
  function automatic void pulses_of(int bit_index, output pulse_t list [$]);
    list = {};
    foreach (rises[bit_index][i])
      list.push_back('{rises[bit_index][i], i < falls[bit_index].size() ? falls[bit_index][i] - rises[bit_index][i] : 0});
  endfunction

  function automatic logic [63:0] first_of(int unsigned start, int channel);
    return descriptor(start, A_WIDTH, 0, channel, 0, 1);
  endfunction

  function automatic logic [63:0] second_of(int channel);
    return descriptor(X_OFFSET, X_WIDTH, 0, channel, 0, 1);
  endfunction

  // Checks A and X of a sequence that started at the given time
  function automatic void check_start(pulse_t list [$], int unsigned start, string name);
    if (list.size() < 2 || list[0].rise != start + A_RISE || list[0].width != A_WIDTH ||
        list[1].rise != start + X_RISE || list[1].width != X_WIDTH)
      fail($sformatf("%s: the first two pulses are not A and X as planned", name));
  endfunction

  function automatic string describe(pulse_t list [$], int unsigned start);
    string text;
    foreach (list[i]) text = {text, $sformatf(" %0d+%0d", list[i].rise - start, list[i].width)};
    return text;
  endfunction

  task automatic queue_read(int partition, int cell_number, output logic [31:0] data);
    response_t response;
    command('{queue_header(QUEUE_READ, partition, cell_number)}, response);
    data = response.data[0];
  endtask

  task automatic descriptor_read(int bank, int address, output logic [63:0] data);
    response_t response;
    command('{{DESCRIPTOR_READ, 18'd0, 2'(bank), 8'(address)}}, response);
    data = {response.data[1], response.data[0]};
  endtask

  // ===========================================================================
  // Test: host descriptor write against the refill of the same word
  // ===========================================================================

  // The write's header moves from 8 edges before to 6 after the edge at which
  // its port access meets the refill read of the third descriptor.
  localparam int WRITE_NOMINAL = 11;

  task automatic test_host_write();
    localparam int PARTITION = 0;
    localparam int CELL      = 3;
    localparam int BANK      = 1;
    localparam int BASE      = 40;
    localparam int BIT       = 16 * PARTITION + CELL;
    logic [63:0]  old_word;
    logic [63:0]  new_word;
    logic [63:0]  value;
    int unsigned  start;
    int unsigned  last;
    response_t    response;
    pulse_t       list [$];
    int           latency [int];
    int           acknowledged [int];
    bit           fresh [int];
    int           shortest;
    int           held;
    int           longer;

    old_word = descriptor(3, 5, 0, CELL, 0, 0);
    new_word = descriptor(6, 9, 0, CELL, 0, 0);
    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
    partition_write(PARTITION, EVENT_ENABLE, 0);
    descriptor_write(BANK, BASE + 1, second_of(CELL));

    $display("offset  header  ACK latency  third pulse");
    for (int offset = -8; offset <= 6; offset++) begin
      descriptor_write(BANK, BASE + 2, old_word);
      start = cycle + LEAD;
      descriptor_write(BANK, BASE, first_of(start, CELL));
      clear_channels();
      restart(PARTITION, CELL, BANK, BASE, 2);

      send_at(start + WRITE_NOMINAL + offset, '{{DESCRIPTOR_WRITE, 18'd0, 2'(BANK), 8'(BASE + 2)}, new_word[31:0],
                                                new_word[63:32]}, last);
      next_response(response);
      latency[offset]      = response.edge_number - last;
      acknowledged[offset] = response.edge_number - start;

      wait_edge(start + 70);
      pulses_of(BIT, list);
      check_start(list, start, $sformatf("offset %0d", offset));
      if (list.size() == 3 && list[2].rise == start + X_FALL + 3 && list[2].width == 5) fresh[offset] = 0;
      else if (list.size() == 3 && list[2].rise == start + X_FALL + 6 && list[2].width == 9) fresh[offset] = 1;
      else fail($sformatf("offset %0d: pulses%s are neither the old nor the new third descriptor", offset,
                          describe(list, start)));
      $display("%6d  %6d  %11d  %s", offset, WRITE_NOMINAL + offset, latency[offset], fresh[offset] ? "new" : "old");

      queue_run(PARTITION, CELL, 0);
      descriptor_read(BANK, BASE + 2, value);
      if (value !== new_word) fail($sformatf("offset %0d: word reads %016x after the write", offset, value));
    end

    // The held write is the one round whose ACK came a cycle late
    shortest = latency[0];
    foreach (latency[offset]) if (latency[offset] < shortest) shortest = latency[offset];
    held   = 99;
    longer = 0;
    foreach (latency[offset]) begin
      if (latency[offset] == shortest + 1) begin
        held = offset;
        longer++;
      end else if (latency[offset] != shortest) begin
        fail($sformatf("offset %0d: ACK latency %0d", offset, latency[offset]));
      end
    end
    if (longer != 1) fail($sformatf("%0d rounds with a held write, exactly 1 expected", longer));
    else if (fresh[held]) fail($sformatf("held write at offset %0d, but the refill returned the new word", held));
    else $display("write held at offset %0d, refill returned the old word", held);

    // A refill issued after the ACK returns the new word
    foreach (acknowledged[offset])
      if (acknowledged[offset] <= A_FALL && !fresh[offset])
        fail($sformatf("offset %0d: ACK at start + %0d, before the refill, but the old word came back", offset,
                       acknowledged[offset]));
  endtask

  // ===========================================================================
  // Test: queue table write against the refill of the same entry
  // ===========================================================================

  // The QUEUE_WRITE header moves from 7 edges before to 7 after the edge at
  // which the table write meets the index advance of the third refill.
  localparam int ENTRY_NOMINAL = 13;

  task automatic test_queue_write();
    localparam int PARTITION = 1;
    localparam int CELL      = 5;
    localparam int BANK      = 2;
    localparam int OLD_BASE  = 60;
    localparam int NEW_BASE  = 70;
    localparam int BIT       = 16 * PARTITION + CELL;
    int unsigned  start;
    int unsigned  last;
    int unsigned  tail;
    response_t    response;
    pulse_t       list [$];
    bit           old_seen;
    bit           old_entry;

    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
    partition_write(PARTITION, EVENT_ENABLE, 0);
    descriptor_write(BANK, OLD_BASE + 1, second_of(CELL));
    descriptor_write(BANK, OLD_BASE + 2, descriptor(3, 5, 0, CELL, 0, 1));
    descriptor_write(BANK, NEW_BASE, descriptor(4, 7, 0, CELL, 0, 1));
    descriptor_write(BANK, NEW_BASE + 1, descriptor(5, 11, 0, CELL, 0, 0));

    $display("offset  header  pulses after X");
    for (int offset = -7; offset <= 7; offset++) begin
      start = cycle + LEAD;
      descriptor_write(BANK, OLD_BASE, first_of(start, CELL));
      clear_channels();
      restart(PARTITION, CELL, BANK, OLD_BASE, 2);

      send_at(start + ENTRY_NOMINAL + offset, '{queue_header(QUEUE_WRITE, PARTITION, CELL),
                                                {14'd0, 2'(BANK), 8'd1, 8'(NEW_BASE)}}, last);
      next_response(response);

      // Either the old third entry and then the new queue from index 0, or
      // the new queue from index 0 at once
      wait_edge(start + 120);
      pulses_of(BIT, list);
      check_start(list, start, $sformatf("offset %0d", offset));
      tail = start + X_FALL;
      old_entry = list.size() == 5 && list[2].rise == tail + 3 && list[2].width == 5;
      if (old_entry) tail += 3 + 5;
      if (list.size() != (old_entry ? 5 : 4) ||
          list[list.size() - 2].rise != tail + 4 || list[list.size() - 2].width != 7 ||
          list[list.size() - 1].rise != tail + 4 + 7 + 5 || list[list.size() - 1].width != 11)
        fail($sformatf("offset %0d: pulses%s do not follow the new queue from index 0", offset,
                       describe(list, start)));
      if (old_seen && !old_entry) fail($sformatf("offset %0d: a later write let the refill read the new entry", offset));
      old_seen |= old_entry;
      $display("%6d  %6d  %s", offset, ENTRY_NOMINAL + offset, old_entry ? "old entry, then new index 0" : "new index 0");
      queue_run(PARTITION, CELL, 0);
    end
    if (!old_seen) fail("no round had its refill read the old entry");
  endtask

  // ===========================================================================
  // Test: run bit cleared around a refill
  // ===========================================================================

  // The QUEUE_RUN header moves over the refill of the third descriptor: its
  // request, its issue, its SRAM read and its crossbar register.
  localparam int STOP_NOMINAL = 12;

  task automatic test_run_clear();
    localparam int PARTITION = 2;
    localparam int CELL      = 7;
    localparam int BANK      = 3;
    localparam int BASE      = 80;
    localparam int BIT       = 16 * PARTITION + CELL;
    int unsigned  start;
    int unsigned  last;
    int unsigned  stopped;
    response_t    response;
    pulse_t       list [$];
    logic [15:0]  status;
    logic [31:0]  index_before;
    logic [31:0]  index_after;

    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
    partition_write(PARTITION, EVENT_ENABLE, 3);
    descriptor_write(BANK, BASE + 1, second_of(CELL));
    descriptor_write(BANK, BASE + 2, descriptor(3, 5, 0, CELL, 0, 0));
    queue_write(PARTITION, CELL, BANK, BASE, 2);

    $display("offset  header  ACK  pulses before the flush");
    for (int offset = -6; offset <= 6; offset++) begin
      start = cycle + LEAD;
      descriptor_write(BANK, BASE, first_of(start, CELL));
      clear_channels();
      events.delete();
      restart(PARTITION, CELL, BANK, BASE, 2);

      send_at(start + STOP_NOMINAL + offset, '{queue_header(QUEUE_RUN, PARTITION, CELL)}, last);
      next_response(response);
      stopped = response.edge_number;
      queue_read(PARTITION, CELL, index_before);
      wait_edge(start + 80);

      // Nothing starts after the flush. The flush reaches the channel at the
      // edge at which the ACK is taken, so a pulse that fell before that edge
      // has its end event, and one that fell at it was ended by the flush.
      pulses_of(BIT, list);
      $display("%6d  %6d  %3d %s", offset, STOP_NOMINAL + offset, stopped - start, describe(list, start));
      foreach (list[i]) begin
        if (list[i].rise >= stopped) fail($sformatf("offset %0d: pulse rose after the flush", offset));
        if (list[i].width == 0 || list[i].rise + list[i].width > stopped + 1)
          fail($sformatf("offset %0d: pulse outlived the flush", offset));
      end
      if (list.size() > 2) fail($sformatf("offset %0d: the third descriptor pulsed after the run bit cleared", offset));
      foreach (list[i]) begin
        int ended;
        ended = 0;
        foreach (events[k])
          if (events[k].word[25:24] == 2'd1 && events[k].word[15:0] == 16'(list[i].rise + list[i].width - 10)) ended++;
        if (ended != (list[i].rise + list[i].width < stopped))
          fail($sformatf("offset %0d: pulse at start + %0d has %0d end events", offset, list[i].rise - start, ended));
      end

      // The cell is empty and its queue does not move
      partition_read(PARTITION, CELL_STATUS + CELL, status);
      if (status !== 16'h0000) fail($sformatf("offset %0d: CELL_STATUS %04x after the flush", offset, status));
      queue_read(PARTITION, CELL, index_after);
      if (index_after !== index_before) fail($sformatf("offset %0d: queue index moved while stopped", offset));

      // Restarted, the queue plays from its first entry
      start = cycle + LEAD;
      descriptor_write(BANK, BASE, first_of(start, CELL));
      clear_channels();
      restart(PARTITION, CELL, BANK, BASE, 2);
      wait_edge(start + 70);
      pulses_of(BIT, list);
      check_start(list, start, $sformatf("restart after offset %0d", offset));
      if (list.size() != 3 || list[2].rise != start + X_FALL + 3 || list[2].width != 5)
        fail($sformatf("restart after offset %0d: pulses%s", offset, describe(list, start)));
      queue_run(PARTITION, CELL, 0);
    end
  endtask

  // ===========================================================================
  // Test: two partitions on one bank
  // ===========================================================================

  // Four cells in each of partitions 0 and 1, all queues in bank 0. X is one
  // cycle long, so the cell is idle when the third descriptor comes, and its
  // start, chained to the past, rises at the first compare. The rise of the
  // third pulse therefore tells when its refill was served.
  localparam int SHARED_CELLS = 4;

  task automatic test_shared_bank();
    int unsigned  start;
    int unsigned  lag [2];
    int           first [2];
    int           leader;
    int           reference;
    pulse_t       list [$];
    int unsigned  third [2][SHARED_CELLS];
    int unsigned  seen [int unsigned];
    int           deltas [$];

    for (int p = 0; p < 2; p++) begin
      partition_write(p, CHANNEL_ENABLE, 16'hFFFF);
      partition_write(p, EVENT_ENABLE, 0);
      for (int c = 0; c < SHARED_CELLS; c++) begin
        descriptor_write(0, 32 * p + 4 * c + 1, descriptor(1, 1, 0, c, 0, 1));
        descriptor_write(0, 32 * p + 4 * c + 2, descriptor(0, 6, 0, c, 0, 0));
      end
    end

    // The first round staggers the partitions to take the uncontended delay
    deltas = '{40, -2, -1, 0, 1, 2, 0, 0};
    reference = 0;
    foreach (deltas[round]) begin
      start = cycle + 4 * LEAD;
      lag = '{0, deltas[round] > 0 ? deltas[round] : 0};
      if (deltas[round] < 0) lag[0] = -deltas[round];
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < SHARED_CELLS; c++)
          descriptor_write(0, 32 * p + 4 * c, descriptor(start + lag[p], A_WIDTH, 0, c, 0, 1));
      clear_channels();
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < SHARED_CELLS; c++) restart(p, c, 0, 32 * p + 4 * c, 2);
      wait_edge(start + 120);

      seen.delete();
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < SHARED_CELLS; c++) begin
          pulses_of(16 * p + c, list);
          if (list.size() != 3) begin
            fail($sformatf("round %0d: partition %0d cell %0d gave %0d pulses", round, p, c, list.size()));
            continue;
          end
          third[p][c] = list[2].rise - (start + lag[p]);
          if (seen.exists(list[2].rise)) fail($sformatf("round %0d: two refills of bank 0 served together", round));
          seen[list[2].rise] = 1;
        end

        // Served in round-robin order from the first cell served, each
        // within 3 cycles of the one before
        leader = 0;
        for (int c = 1; c < SHARED_CELLS; c++) if (third[p][c] < third[p][leader]) leader = c;
        first[p] = third[p][leader];
        $display("round %0d, lag %0d: partition %0d third pulses at %0d %0d %0d %0d", round, deltas[round], p,
                 third[p][0], third[p][1], third[p][2], third[p][3]);
        for (int k = 1; k < SHARED_CELLS; k++) begin
          int unsigned next;
          int unsigned earlier;
          earlier = third[p][(leader + k - 1) % SHARED_CELLS];
          next   = third[p][(leader + k) % SHARED_CELLS];
          if (next <= earlier || next > earlier + 3)
            fail($sformatf("round %0d: partition %0d served out of round-robin order or late", round, p));
        end
      end

      if (round == 0) begin
        reference = first[0] < first[1] ? first[0] : first[1];
        if (first[0] != first[1]) fail("uncontended partitions took different refill times");
      end else begin
        for (int p = 0; p < 2; p++)
          if (first[p] > reference + 3)
            fail($sformatf("round %0d: partition %0d first served %0d cycles late", round, p, first[p] - reference));
      end

      for (int p = 0; p < 2; p++)
        for (int c = 0; c < SHARED_CELLS; c++) queue_run(p, c, 0);
    end
  endtask

  // ===========================================================================
  // Test: configuration words against a full return bus
  // ===========================================================================

  localparam int STREAM_CELLS  = 10;
  localparam int STREAM_LENGTH = 8;
  localparam int SPARE_CHANNEL = 15;

  task automatic test_return_bus();
    localparam int PARTITION = 2;
    localparam int BANK      = 2;
    int unsigned  last;
    int unsigned  offered;
    int           reference;
    int           latency;
    logic [15:0]  polarity;
    response_t    response;
    int unsigned  sweep_end;

    partition_write(PARTITION, CHANNEL_ENABLE, 16'h03FF);
    partition_write(PARTITION, EVENT_ENABLE, 0);
    for (int c = 0; c < STREAM_CELLS; c++) begin
      for (int i = 0; i < STREAM_LENGTH; i++)
        descriptor_write(BANK, c * STREAM_LENGTH + i, descriptor(1 + i % 2, 1 + i, 0, c, 0, 1));
      queue_write(PARTITION, c, BANK, c * STREAM_LENGTH, STREAM_LENGTH - 1);
    end

    // Latency on an idle return bus
    polarity = 0;
    reference = 0;
    for (int round = 0; round < 4; round++) begin
      polarity ^= 16'(1 << SPARE_CHANNEL);
      send('{{PARTITION_WRITE, 2'd0, 2'(PARTITION), 8'(CHANNEL_POLARITY), polarity}}, last);
      next_response(response);
      latency = response.edge_number - last;
      if (round > 0 && latency != reference) fail("PARTITION_WRITE latency varies on an idle bus");
      reference = latency;
    end
    $display("PARTITION_WRITE ACK latency on an idle return bus: %0d", reference);

    for (int c = 0; c < STREAM_CELLS; c++) queue_run(PARTITION, c, 1);
    cycles(200);

    // Writes at every phase of the refill stream
    for (int gap = 0; gap < 16; gap++) begin
      cycles(gap);
      polarity ^= 16'(1 << SPARE_CHANNEL);
      send('{{PARTITION_WRITE, 2'd0, 2'(PARTITION), 8'(CHANNEL_POLARITY), polarity}}, last);
      next_response(response);
      latency = response.edge_number - last;
      offered = response.edge_number - 1;
      if (latency > reference + 4)
        fail($sformatf("PARTITION_WRITE waited %0d cycles behind refills, at most 4 allowed", latency - reference));
      wait_edge(offered + 6);
      if (channel_out[16 * PARTITION + SPARE_CHANNEL] !== polarity[SPARE_CHANNEL])
        fail("polarity write not at channel_out 6 cycles after its ACK");
    end
    sweep_end = cycle;

    // No refill was lost: every stream still runs
    cycles(100);
    for (int c = 0; c < STREAM_CELLS; c++)
      if (count_between(rises[16 * PARTITION + c], sweep_end, cycle) == 0)
        fail($sformatf("stream of cell %0d stopped", c));
    for (int c = 0; c < STREAM_CELLS; c++) queue_run(PARTITION, c, 0);
  endtask

  // ===========================================================================
  // Test: read data and events on the event bus and response stream
  // ===========================================================================

  localparam int EVENT_CELLS   = 4;
  localparam int READ_NOMINAL  = 4;
  localparam int DUMP_NOMINAL  = 8;
  localparam logic [63:0] KNOWN_WORD = 64'h0123_4567_89AB_CDEF;

  task automatic test_event_bus();
    localparam int PARTITION = 1;
    localparam int BANK      = 1;
    localparam int BASE      = 100;
    int unsigned  start;
    int unsigned  last;
    int unsigned  planned;
    response_t    response;
    logic [15:0]  drops;
    logic [31:0]  top_drops;
    logic [EVENT_CELLS-1:0] cells_seen;

    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
    partition_write(PARTITION, EVENT_ENABLE, 1);
    partition_write(PARTITION, ANGLE_WINDOW, 16'h0123);
    descriptor_write(3, 250, KNOWN_WORD);

    // Sweep a PARTITION_READ, then a DESCRIPTOR_READ, over the start events
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        start = cycle + LEAD;
        for (int c = 0; c < EVENT_CELLS; c++) descriptor_write(BANK, BASE + c, descriptor(start, 5, 0, c, 0, 0));
        events.delete();
        for (int c = 0; c < EVENT_CELLS; c++) restart(PARTITION, c, BANK, BASE + c, 0);

        planned = start + (kind ? DUMP_NOMINAL : READ_NOMINAL) + offset;
        if (kind == 0) send_at(planned, '{{PARTITION_READ, 2'd0, 2'(PARTITION), 8'(ANGLE_WINDOW), 16'd0}}, last);
        else send_at(planned, '{{DESCRIPTOR_READ, 18'd0, 2'd3, 8'd250}}, last);
        next_response(response);
        if (kind == 0 && response.data[0] !== 32'h0000_0123)
          fail($sformatf("offset %0d: PARTITION_READ returned %08x", offset, response.data[0]));
        if (kind == 1 && {response.data[1], response.data[0]} !== KNOWN_WORD)
          fail($sformatf("offset %0d: DESCRIPTOR_READ returned %08x %08x", offset, response.data[0],
                         response.data[1]));

        // Every start event arrives whole, after the read or not
        wait_edge(start + 60);
        if (events.size() != EVENT_CELLS)
          fail($sformatf("%s offset %0d: %0d start events, %0d expected", kind ? "descriptor read" : "partition read",
                         offset, events.size(), EVENT_CELLS));
        cells_seen = 0;
        foreach (events[i]) begin
          if (events[i].word[27:26] != 2'(PARTITION) || events[i].word[25:24] != 2'd0 ||
              events[i].word[15:0] != 16'(start) || events[i].word[20:16] >= EVENT_CELLS)
            fail($sformatf("offset %0d: event %08x", offset, events[i].word));
          else cells_seen[events[i].word[20:16]] = 1;
        end
        if (cells_seen != '1) fail($sformatf("offset %0d: start events from cells %b only", offset, cells_seen));
        for (int c = 0; c < EVENT_CELLS; c++) queue_run(PARTITION, c, 0);
      end
    end

    partition_read(PARTITION, PARTITION_DROPS, drops);
    control_read(EVENT_DROPS, top_drops);
    if (drops !== 0 || top_drops !== 0) fail($sformatf("events dropped: %0d in the partition, %0d at the top", drops,
                                                       top_drops));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int unsigned limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "stall";
    limit = test_name == "stall" ? STALL_CYCLES + WATCHDOG_MARGIN : WATCHDOG_MARGIN;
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
      "stall":       test_stall();
      "host_write":  test_host_write();
      "queue_write": test_queue_write();
      "run_clear":   test_run_clear();
      "shared_bank": test_shared_bank();
      "return_bus":  test_return_bus();
      "event_bus":   test_event_bus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The reset ends the run and has the cover points report
    cycles(50);
    $display("%0d cycles", cycle);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first shown above", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
