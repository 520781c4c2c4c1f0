// =============================================================================
// timing_unit_tb.sv
// Self-checking top-level testbench of the timing unit
// =============================================================================
`timescale 1ns/1ps

module timing_unit_tb;

  import timing_unit_pkg::*;
  import timing_unit_model_pkg::*;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        host_cmd_valid;
  logic        host_cmd_ready;
  logic [31:0] host_cmd_data;
  logic        host_rsp_valid;
  logic        host_rsp_ready;
  logic [31:0] host_rsp_data;
  logic        crank_in;
  logic [1:0]  cam_in;
  logic [63:0] channel_out;
  logic        scan_en;
  logic [9:0]  scan_in;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  real              period_ns;
  string            test_name;
  int               seed;
  random_source     random;
  timing_unit_model model;

  bit [31:0]        edge_count;
  int               bench_errors;
  bit               reset_acted;
  bit               finished;

  // Command driver
  command_record    packets [$];
  command_record    sending;
  int               next_word;
  int               command_gap_percent;

  // Response driver
  bit               response_hold_low;
  int               response_stall_percent;

  // Values driven for the coming edge, and the outputs seen before it
  bit               drive_valid;
  bit [31:0]        drive_data;
  bit               drive_ready;
  bit               drive_crank;
  bit [1:0]         drive_cam;
  bit               seen_cmd_ready;
  bit               seen_rsp_valid;
  logic [31:0]      seen_rsp_data;
  bit [63:0]        seen_channel;

  // Channel transitions, edge numbers per channel bit
  bit [31:0]        rises [64][$];
  bit [31:0]        falls [64][$];

  // Longest command latency allowed under refill traffic
  int               latency_limit;

  // ===========================================================================
  // Clock, reset and edge count
  // ===========================================================================

  initial begin
    string text;
    clk = 0;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    else period_ns = 10.0;
    if (period_ns <= 0.0) period_ns = 10.0;
    #(period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) edge_count <= 0;
    else edge_count <= edge_count + 1;
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  task automatic finish_test();
    int required;
    int optional;
    int unchecked;
    drain();
    model.check_delivered(4000);
    model.pending_events(required, optional, unchecked);
    $display("summary: %0d channel bit-cycles checked, %0d left open, %0d cells unchecked, %0d events received",
             model.checked_bits, model.unknown_bits, unchecked, model.events_received);
    $display("FIGURE cycles %0d", edge_count);
    finished = 1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first shown above", total_errors());
      $error("%0d errors", total_errors());
    end
    $finish;
  endtask

  // ===========================================================================
  // Per-cycle monitor, model step and drivers
  // ===========================================================================

  // Inputs change at the falling edge. Outputs sampled here are the values
  // after the rising edge just passed, and the handshakes decided here
  // complete at the next rising edge.
  bit [31:0] monitor_edge;
  bit [63:0] monitor_expected;
  bit [63:0] monitor_known;
  bit        command_taken;
  bit        valid_before;
  bit        ready_before;

  always @(negedge clk) begin
    monitor_edge  = edge_count;
    command_taken = rst_n && reset_acted && monitor_edge >= 1 && drive_valid && seen_cmd_ready;

    if (!rst_n) begin
      if (reset_acted) begin
        if (host_cmd_ready !== 1'b0 || host_rsp_valid !== 1'b0 || channel_out !== 64'b0)
          fail("outputs not cleared while rst_n is low");
      end
    end else if (reset_acted && monitor_edge >= 1) begin
      monitor(monitor_edge);
    end

    // Values for the next edge
    seen_cmd_ready = (host_cmd_ready === 1'b1);
    seen_rsp_valid = (host_rsp_valid === 1'b1);
    seen_rsp_data  = host_rsp_data;
    seen_channel   = channel_out;
    drive_inputs();
    valid_before = host_rsp_valid;
    ready_before = host_cmd_ready;
  end

  // Ready and valid must not follow the other side within a cycle
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (rst_n && reset_acted && monitor_edge >= 1 &&
        (host_cmd_ready !== ready_before || host_rsp_valid !== valid_before))
      fail("host_cmd_ready or host_rsp_valid changed between clock edges");
  end

  function automatic void monitor(bit [31:0] n);
    bit [63:0] wrong;

    // Transfers at edge n
    if (command_taken) word_accepted(n);
    if (seen_rsp_valid && drive_ready) model.response_word(seen_rsp_data, n);

    // Unknown outputs after reset
    if ($isunknown(host_cmd_ready) || $isunknown(host_rsp_valid) || $isunknown(channel_out))
      fail("control output unknown after reset");
    // Read data of a word never written is the SRAM's own unknown content
    if (host_rsp_valid === 1'b1 && $isunknown(host_rsp_data) &&
        !(model.data_remaining > 0 && model.current.opcode == OP_DESCRIPTOR_READ &&
          !model.memory_known[model.current.words[0][9:8]][model.current.words[0][7:0]]))
      fail("response word unknown while valid");

    // Handshake rules
    if (n <= 3 && (host_cmd_ready !== 1'b0 || host_rsp_valid !== 1'b0))
      fail($sformatf("host_cmd_ready %b host_rsp_valid %b after edge %0d, before edge 4",
                     host_cmd_ready, host_rsp_valid, n));
    if (seen_rsp_valid && !drive_ready && n > 1 &&
        (host_rsp_valid !== 1'b1 || host_rsp_data !== seen_rsp_data))
      fail("response word changed or withdrawn before it was taken");

    // Response latency
    if (host_rsp_valid === 1'b1 && model.data_remaining == 0 &&
        host_rsp_data[31:28] != RESPONSE_EVENT && model.commands.size() > 0)
      if (model.commands[0].offered_edge == 0) model.commands[0].offered_edge = n;

    // Channel outputs against the model
    model.clock(n, drive_crank, drive_cam, channel_out, monitor_expected, monitor_known);
    wrong = (channel_out ^ monitor_expected) & monitor_known;
    if (wrong != 0)
      fail($sformatf("channel_out 0x%016x, expected 0x%016x on bits 0x%016x", channel_out,
                     monitor_expected, monitor_known));
    if (channel_out !== seen_channel)
      for (int i = 0; i < 64; i++) begin
        if (channel_out[i] && !seen_channel[i]) rises[i].push_back(n);
        if (!channel_out[i] && seen_channel[i]) falls[i].push_back(n);
      end
  endfunction

  function automatic void word_accepted(bit [31:0] n);
    if (sending == null) return;
    if (next_word == 0) sending.first_accept = n;
    sending.words_accepted++;
    next_word++;
    if (next_word == sending.words.size()) begin
      model.command_accepted(sending, n);
      sending = null;
    end
  endfunction

  function automatic void drive_inputs();
    // Command stream: a word once offered stays until taken
    if (!drive_valid || command_taken) begin
      drive_valid = 0;
      if (sending == null && packets.size() > 0) begin
        sending   = packets.pop_front();
        next_word = 0;
      end
      if (sending != null && !random.chance(command_gap_percent)) begin
        drive_valid = 1;
        drive_data  = sending.words[next_word];
      end
    end
    host_cmd_valid <= drive_valid;
    host_cmd_data  <= drive_valid ? drive_data : random.next();

    // Response stream
    if (response_hold_low) drive_ready = 0;
    else drive_ready = !random.chance(response_stall_percent);
    host_rsp_ready <= drive_ready;

    // Crank and cam wheel
    wheel_next(drive_crank, drive_cam);
    crank_in <= drive_crank;
    cam_in   <= drive_cam;
  endfunction

  // ===========================================================================
  // Host commands
  // ===========================================================================

  function automatic command_record issue(bit [31:0] words [$]);
    command_record record;
    record = model.new_command(words);
    packets.push_back(record);
    return record;
  endfunction

  function automatic bit [31:0] queue_header(int opcode, int partition, int cell_number);
    return {opcode[3:0], 5'b0, partition[1:0], cell_number[4:0], 16'b0};
  endfunction

  function automatic command_record descriptor_write(int bank, int address, descriptor_t descriptor);
    bit [31:0] words [$];
    words.delete();
    words.push_back({4'h1, 18'b0, bank[1:0], address[7:0]});
    words.push_back(descriptor[31:0]);
    words.push_back(descriptor[63:32]);
    return issue(words);
  endfunction

  function automatic command_record descriptor_read(int bank, int address);
    bit [31:0] words [$];
    words.delete();
    words.push_back({4'h2, 18'b0, bank[1:0], address[7:0]});
    return issue(words);
  endfunction

  function automatic command_record queue_write(int partition, int cell_number, int base, int last, int bank);
    bit [31:0] words [$];
    words.delete();
    words.push_back(queue_header(OP_QUEUE_WRITE, partition, cell_number));
    words.push_back({14'b0, bank[1:0], last[7:0], base[7:0]});
    return issue(words);
  endfunction

  function automatic command_record queue_read(int partition, int cell_number);
    bit [31:0] words [$];
    words.delete();
    words.push_back(queue_header(OP_QUEUE_READ, partition, cell_number));
    return issue(words);
  endfunction

  function automatic command_record queue_run(int partition, int cell_number, bit run);
    bit [31:0] words [$];
    words.delete();
    words.push_back(queue_header(OP_QUEUE_RUN, partition, cell_number) | run);
    return issue(words);
  endfunction

  function automatic command_record partition_write(int partition, int address, int data);
    bit [31:0] words [$];
    words.delete();
    words.push_back({4'h6, 2'b0, partition[1:0], address[7:0], data[15:0]});
    return issue(words);
  endfunction

  function automatic command_record partition_read(int partition, int address);
    bit [31:0] words [$];
    words.delete();
    words.push_back({4'h7, 2'b0, partition[1:0], address[7:0], 16'b0});
    return issue(words);
  endfunction

  function automatic command_record control_write(int address, bit [31:0] data);
    bit [31:0] words [$];
    words.delete();
    words.push_back({4'h8, 20'b0, address[7:0]});
    words.push_back(data);
    return issue(words);
  endfunction

  function automatic command_record control_read(int address);
    bit [31:0] words [$];
    words.delete();
    words.push_back({4'h9, 20'b0, address[7:0]});
    return issue(words);
  endfunction

  task automatic wait_done(command_record record);
    while (!record.finished) @(posedge clk);
  endtask

  task automatic drain();
    while (packets.size() > 0 || sending != null || model.commands_outstanding()) @(posedge clk);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit [31:0] time_now();
    return time_0_at(edge_count);
  endfunction

  // ===========================================================================
  // Crank and cam wheel
  // ===========================================================================

  // 60-2 wheel. A tooth rises at the start of its position and stays high for
  // half a period. Cam 0 is high over positions 44 to 50 of revolution 1 and
  // cam 1 over the same positions of revolution 0.
  bit        wheel_on;
  int        wheel_period;
  int        wheel_target;
  int        wheel_ramp;
  int        wheel_position;
  int        wheel_revolution;
  int        wheel_count;
  int        wheel_late_position;
  int        wheel_late_extra;
  bit        wheel_fill_gap;
  bit        wheel_filling;
  int        wheel_glitch_position;
  int        wheel_glitch_length;

  function automatic void wheel_reset();
    wheel_on              = 0;
    wheel_period          = 160;
    wheel_target          = 160;
    wheel_ramp            = 0;
    wheel_position        = 0;
    wheel_revolution      = 0;
    wheel_count           = 0;
    wheel_late_position   = -1;
    wheel_late_extra      = 0;
    wheel_fill_gap        = 0;
    wheel_filling         = 0;
    wheel_glitch_position = -1;
    wheel_glitch_length   = 0;
  endfunction

  function automatic void wheel_next(output bit crank, output bit [1:0] cam);
    int length;
    int key;
    bit present;
    crank = 0;
    cam   = 0;
    if (!wheel_on) return;
    key     = wheel_revolution * 60 + wheel_position;
    length  = wheel_period + ((key == wheel_late_position) ? wheel_late_extra : 0);
    present = (wheel_position <= 57) || wheel_filling;
    crank   = present && (wheel_count < wheel_period / 2);
    if (key == wheel_glitch_position && wheel_count >= (3 * wheel_period) / 4 &&
        wheel_count < (3 * wheel_period) / 4 + wheel_glitch_length)
      crank = 1;
    cam[0] = (wheel_revolution == 1) && (wheel_position >= 44) && (wheel_position <= 50);
    cam[1] = (wheel_revolution == 0) && (wheel_position >= 44) && (wheel_position <= 50);
    wheel_count++;
    if (wheel_count >= length) begin
      wheel_count = 0;
      if (key == wheel_late_position) wheel_late_position = -1;
      if (key == wheel_glitch_position) wheel_glitch_position = -1;
      wheel_position++;
      if (wheel_position == 58 && wheel_fill_gap) begin
        wheel_filling  = 1;
        wheel_fill_gap = 0;
      end
      if (wheel_position == 60) begin
        wheel_position   = 0;
        wheel_revolution ^= 1;
        wheel_filling    = 0;
      end
      if (wheel_period < wheel_target) wheel_period = (wheel_period + wheel_ramp > wheel_target) ?
                                                       wheel_target : wheel_period + wheel_ramp;
      if (wheel_period > wheel_target) wheel_period = (wheel_period - wheel_ramp < wheel_target) ?
                                                       wheel_target : wheel_period - wheel_ramp;
    end
  endfunction

  function automatic void wheel_start(int period, int revolution, int position);
    wheel_period     = period;
    wheel_target     = period;
    wheel_revolution = revolution;
    wheel_position   = position;
    wheel_count      = 0;
    wheel_on         = 1;
  endfunction

  // ===========================================================================
  // Common sequences
  // ===========================================================================

  task automatic apply_reset(int low_edges);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    reset_now();
    repeat (low_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  // Everything in flight is lost with the reset
  function automatic void reset_now();
    reset_acted = 1;
    packets.delete();
    sending     = null;
    drive_valid = 0;
    model.reset();
    for (int i = 0; i < 64; i++) begin
      rises[i].delete();
      falls[i].delete();
    end
  endfunction

  task automatic wait_after_reset();
    while (edge_count < 4) @(posedge clk);
  endtask

  task automatic enable_generator(int filter_length, bit cam_select);
    command_record record;
    record = control_write(CONTROL_GENERATOR, {16'b0, filter_length[7:0], 6'b0, cam_select, 1'b1});
    wait_done(record);
  endtask

  // Enables the generator with the crank at rest, then starts the wheel a
  // little before the cam window so that the first gap synchronizes.
  task automatic synchronize(int period, int filter_length = 4, bit cam_select = 0);
    enable_generator(filter_length, cam_select);
    cycles(2 * period);
    wheel_start(period, cam_select ? 0 : 1, 38);
    while (!model.generator.synchronized) @(posedge clk);
  endtask

  task automatic wait_angle(int low, int high);
    while (!(model.generator.synchronized && model.generator.angle_0 >= low &&
             model.generator.angle_0 <= high)) @(posedge clk);
  endtask

  task automatic configure(int partition, bit [15:0] enable, bit [15:0] polarity, bit [15:0] force_enable,
                           bit [15:0] force_level, int window, int event_enable);
    void'(partition_write(partition, REG_ENABLE, enable));
    void'(partition_write(partition, REG_POLARITY, polarity));
    void'(partition_write(partition, REG_FORCE_ENABLE, force_enable));
    void'(partition_write(partition, REG_FORCE_LEVEL, force_level));
    void'(partition_write(partition, REG_WINDOW, window));
    void'(partition_write(partition, REG_EVENT_ENABLE, event_enable));
  endtask

  task automatic load_queue(int partition, int cell_number, int bank, int base, descriptor_t list [$]);
    for (int i = 0; i < list.size(); i++) void'(descriptor_write(bank, (base + i) % 256, list[i]));
    void'(queue_write(partition, cell_number, base, list.size() - 1, bank));
  endtask

  // Reads every drop counter and settles the event records against them
  task automatic account_events();
    command_record top;
    command_record counters [PARTITIONS];
    int dropped;
    drain();
    top = control_read(CONTROL_DROPS);
    for (int p = 0; p < PARTITIONS; p++) counters[p] = partition_read(p, REG_DROPS);
    drain();
    dropped = top.data[0];
    for (int p = 0; p < PARTITIONS; p++) dropped += counters[p].data[0][15:0];
    if (counters[0].data[0][15:0] == 16'hFFFF || counters[1].data[0][15:0] == 16'hFFFF ||
        counters[2].data[0][15:0] == 16'hFFFF || counters[3].data[0][15:0] == 16'hFFFF)
      fail("a partition drop counter saturated, the accounting cannot close");
    model.settle_events(dropped);
    $display("events: %0d dropped at the top, %0d in the partitions", top.data[0], dropped - top.data[0]);
    void'(control_write(CONTROL_DROPS, 0));
    for (int p = 0; p < PARTITIONS; p++) void'(partition_write(p, REG_DROPS, 0));
    drain();
  endtask

  // Stops recording events everywhere, so that the drop counters can be closed
  task automatic events_off();
    for (int p = 0; p < PARTITIONS; p++) void'(partition_write(p, REG_EVENT_ENABLE, 0));
    drain();
    cycles(300);
  endtask

  // Clears every run bit that is set, and waits for the flushes
  task automatic stop_all();
    for (int q = 0; q < CELL_COUNT; q++)
      if (model.queue_run[q]) void'(queue_run(q / COMPARE_CELLS, q % COMPARE_CELLS, 0));
    drain();
    cycles(100);
  endtask

  // Waits until every time-based schedule has ended and the events are out
  task automatic wait_settled(int limit);
    int waited;
    waited = 0;
    while (!model.settled(edge_count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("schedules did not settle in time");
    cycles(300);
    drain();
  endtask

  function automatic int count_rises(int bit_index, bit [31:0] first, bit [31:0] last);
    int count;
    count = 0;
    for (int i = 0; i < rises[bit_index].size(); i++)
      if (rises[bit_index][i] >= first && rises[bit_index][i] <= last) count++;
    return count;
  endfunction

  function automatic void clear_transitions();
    for (int i = 0; i < 64; i++) begin
      rises[i].delete();
      falls[i].delete();
    end
  endfunction

  // Starving chained stream of one cell: every descriptor is chained, so the
  // queue runs for ever, one pulse for each refill.
  function automatic void stream_queue(output descriptor_t list [$], input int channel, input int length,
                                       input int width_base);
    list.delete();
    for (int i = 0; i < length; i++)
      list.push_back(make_descriptor(1 + (i % 2), width_base + i, 0, channel, 0, 1));
  endfunction

  // ===========================================================================
  // Test: basic operation of each unit
  // ===========================================================================

  task automatic test_basic();
    command_record record;
    command_record reads [$];
    descriptor_t   list [$];
    descriptor_t   value;
    bit [31:0]     start;
    bit [31:0]     start_1;
    int            bank;
    int            addresses [$];

    wait_after_reset();

    // Control registers at reset, then written and read back
    for (int a = 0; a <= 9; a++) void'(control_read(a));
    void'(control_read(8'h7F));
    void'(control_write(CONTROL_PRESCALE, 3));
    void'(control_write(CONTROL_OFFSET, 1234));
    void'(control_write(CONTROL_STATUS, 32'hFFFF_FFFF));
    void'(control_write(CONTROL_TIME_0, 32'h1234_5678));
    void'(control_write(8'h40, 32'hFFFF_FFFF));
    for (int a = 0; a <= 9; a++) void'(control_read(a));
    void'(control_read(8'h40));

    // Partition registers at reset, then patterns
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a <= 8; a++) void'(partition_read(p, a));
      for (int c = 0; c < COMPARE_CELLS; c++) void'(partition_read(p, REG_CELL_STATUS + c));
      void'(partition_read(p, REG_CELL_STATUS + COMPARE_CELLS));
      void'(partition_read(p, 8'hFF));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      void'(partition_write(p, REG_POLARITY, 16'hA5A5 ^ p));
      void'(partition_write(p, REG_FORCE_LEVEL, 16'h5A5A ^ p));
      void'(partition_write(p, REG_WINDOW, 13'h1FFF));
      void'(partition_write(p, REG_LEVEL, 16'hFFFF));
      void'(partition_write(p, 8'h30, 16'hFFFF));
      for (int a = 0; a <= 7; a++) void'(partition_read(p, a));
      void'(partition_read(p, 8'h30));
    end
    drain();
    for (int p = 0; p < PARTITIONS; p++) configure(p, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 8, 0);

    // Descriptor store
    for (int i = 0; i < 48; i++) begin
      value = {random.next(), random.next()};
      addresses.push_back(random.range(0, 1023));
      void'(descriptor_write(addresses[i] / 256, addresses[i] % 256, value));
    end
    void'(descriptor_write(3, 255, 64'hFFFF_FFFF_FFFF_FFFF));
    void'(descriptor_write(0, 0, 64'h0123_4567_89AB_CDEF));
    for (int i = 47; i >= 24; i--) void'(descriptor_read(addresses[i] / 256, addresses[i] % 256));
    void'(descriptor_read(3, 255));
    void'(descriptor_read(0, 0));

    // Queue table, and errors for cells past the last and for illegal opcodes
    void'(queue_write(0, 3, 17, 5, 2));
    void'(queue_write(3, COMPARE_CELLS - 1, 250, 9, 3));
    void'(queue_read(0, 3));
    void'(queue_read(3, COMPARE_CELLS - 1));
    void'(queue_read(2, 7));
    void'(queue_write(1, COMPARE_CELLS, 1, 1, 1));
    void'(queue_read(1, 31));
    void'(queue_run(2, COMPARE_CELLS + 3, 1));
    void'(queue_read(1, 0));
    for (int op = 10; op <= 15; op++) void'(issue('{{op[3:0], 28'h0ABCDEF}}));
    void'(issue('{32'h0000_1234}));
    void'(control_read(CONTROL_TIME_0));
    drain();

    // Time pulses: the same start in every partition. Channel 3 is inverted,
    // 13 is forced high and 14 is disabled.
    for (int p = 0; p < PARTITIONS; p++)
      configure(p, 16'hBFFF, 16'h0008, 16'h2000, 16'h2000 | (p << 14), 8, 7);
    drain();
    model.drops_allowed = 1;
    clear_transitions();
    start   = time_now() + 3500;
    start_1 = model.generator.time_1 + 1000;
    for (int p = 0; p < PARTITIONS; p++) begin
      bank = p;
      list = '{make_descriptor(start, 20, 0, 0, 0, 0)};
      load_queue(p, 0, bank, 0, list);
      list = '{make_descriptor(start, 0, 0, 1, 0, 0)};
      load_queue(p, 1, bank, 1, list);
      list = '{make_descriptor(start, 1, 0, 2, 0, 0)};
      load_queue(p, 2, bank, 2, list);
      list = '{make_descriptor(start + p, 7 + p, 0, 3, 0, 0)};
      load_queue(p, 3, bank, 3, list);
      list = '{make_descriptor(start, 5, 0, 4, 0, 1), make_descriptor(0, 3, 0, 4, 0, 1),
               make_descriptor(1, 2, 0, 4, 0, 1), make_descriptor(6, 4, 0, 4, 0, 0)};
      load_queue(p, 4, bank, 4, list);
      list = '{make_descriptor(start, 10, 0, 6, 0, 0)};
      load_queue(p, 5, bank, 8, list);
      list = '{make_descriptor(start + 5, 10, 0, 6, 0, 0)};
      load_queue(p, 6, bank, 9, list);
      list = '{make_descriptor(start_1, 10, 1, 7, 0, 0)};
      load_queue(p, 7, bank, 10, list);
      list = '{make_descriptor(start_1 + 100, 5, 1, 8, 1, 0)};
      load_queue(p, 8, bank, 11, list);
      list = '{make_descriptor(start + 40, 15, 0, 9, 1, 1), make_descriptor(2, 6, 1, 9, 0, 0)};
      load_queue(p, 9, bank, 12, list);
      list = '{make_descriptor(start + 100 + 50 * p, 300, 0, 10, 0, 0)};
      load_queue(p, 10, bank, 14, list);
      list = '{make_descriptor(start + 600, 50, 0, 11, 0, 0)};
      load_queue(p, 11, bank, 15, list);
      list = '{make_descriptor(start + 20, 30, 0, 14, 0, 0)};
      load_queue(p, 12, bank, 16, list);
      list = '{make_descriptor(time_now() - 5, 12, 0, 15, 0, 0)};
      load_queue(p, 13, bank, 19, list);
    end
    drain();
    if (time_now() + 1200 > start) fail("loading took too long for the schedule");
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < 13; c++) void'(queue_run(p, c, 1));
    drain();
    for (int p = 0; p < PARTITIONS; p++) void'(queue_run(p, 13, 1));
    drain();

    // Polarity change in the middle of the long pulse on channel 10
    while (time_now() < start + 250) @(posedge clk);
    void'(partition_write(1, REG_POLARITY, 16'h0408));
    void'(partition_write(2, REG_FORCE_ENABLE, 16'h2400));
    void'(partition_write(2, REG_FORCE_LEVEL, 16'h0400));
    drain();
    while (time_now() < start + 800) @(posedge clk);

    // One-shot cells halt with their replay prefetched
    for (int p = 0; p < PARTITIONS; p++) reads.push_back(partition_read(p, REG_CELL_STATUS + 11));
    for (int p = 0; p < PARTITIONS; p++) reads.push_back(partition_read(p, REG_LEVEL));
    for (int p = 0; p < PARTITIONS; p++) reads.push_back(queue_read(p, 11));
    drain();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (reads[p].data[0][1:0] != PHASE_HALT)
        fail($sformatf("partition %0d cell 11 not halted after its one pulse: 0x%04x", p, reads[p].data[0]));
      if (count_rises(16 * p + 11, 0, edge_count) != 1)
        fail($sformatf("partition %0d channel 11 pulsed %0d times, once expected", p,
                       count_rises(16 * p + 11, 0, edge_count)));
    end
    wait_settled(20000);
    for (int p = 0; p < PARTITIONS; p++)
      if (rises[16 * p + 0].size() != 1 || rises[16 * p + 0][0] != start + 10)
        fail($sformatf("partition %0d channel 0 rose at %p, expected edge %0d only", p, rises[16 * p + 0],
                       start + 10));
    account_events();

    // Staggered pulses with events and no drops allowed
    model.drops_allowed = 0;
    for (int p = 0; p < PARTITIONS; p++) configure(p, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 8, 7);
    stop_all();
    cycles(50);
    start = time_now() + 1500;
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        list = '{make_descriptor(start + 40 * (c * 4 + p), 5 + c, 0, c, 0, c[0]),
                 make_descriptor(3 + p, 4, 0, c, 0, 0)};
        load_queue(p, c, (p + c) % 4, 64 + 2 * c + 32 * p, list);
      end
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 1));
    drain();
    wait_settled(20000);
    account_events();

    channel_sweep();
    late_chains();
  endtask

  // Every cell pulses once on every channel of its partition, in a slot of
  // its own so that a pulse on any other channel shows. Each pass reads the
  // queues from another bank, and ends on a time_base_1 pulse of end kind 1.
  // PRESCALE is 0 here, because the phase of the prescale counter after a
  // write is not known, and with it the length of that pulse.
  task automatic channel_sweep();
    localparam int SPACING = 8;
    localparam int WIDTH   = 3;
    localparam int PERIOD  = SPACING * COMPARE_CELLS;
    localparam int BASE    = 160;
    descriptor_t value;
    bit [31:0] start;
    bit [31:0] first;
    int channel;

    for (int p = 0; p < PARTITIONS; p++) configure(p, 16'hFFFF, 0, 0, 0, 8, 0);
    void'(control_write(CONTROL_PRESCALE, 0));
    stop_all();
    first = edge_count;
    for (int pass = 0; pass < 4; pass++) begin
      for (int c = 0; c < COMPARE_CELLS; c++)
        for (int k = 1; k < 4; k++) begin
          channel = (c + 4 * pass + k) % CHANNELS;
          if (k < 3) value = make_descriptor(PERIOD - WIDTH, WIDTH, 0, channel, 0, 1);
          else value = make_descriptor(PERIOD - WIDTH, 1, 1, channel, 1, 0);
          for (int b = 0; b < 4; b++) void'(descriptor_write(b, BASE + 4 * c + k, value));
        end
      drain();

      start = time_now() + 1000;
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        value = make_descriptor(start + SPACING * c, WIDTH, 0, (c + 4 * pass) % CHANNELS, 0, 1);
        for (int b = 0; b < 4; b++) void'(descriptor_write(b, BASE + 4 * c, value));
      end
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_write(p, c, BASE + 4 * c, 3, (p + pass) % 4));
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 1));
      drain();
      if (time_now() + 20 > start) fail("channel sweep loaded too late for its schedule");
      while (time_now() < start + 4 * PERIOD + 100) @(posedge clk);
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 0));
      drain();
    end

    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < CHANNELS; i++)
        if (count_rises(16 * p + i, first, edge_count) != COMPARE_CELLS)
          fail($sformatf("partition %0d channel %0d pulsed %0d times in the sweep, once for each cell expected",
                         p, i, count_rises(16 * p + i, first, edge_count)));
  endtask

  // A chained descriptor that arrives after the pulse before it has ended
  // still starts its offset after that end.
  task automatic late_chains();
    localparam int OFFSET = 40;
    descriptor_t list [$];
    bit [31:0] first;
    int pulse_widths [$];
    bit [31:0] starts [$];
    bit [31:0] ends [$];

    stop_all();
    first = edge_count;
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        list = '{make_descriptor(time_now() - 10, 1, 0, c, 0, 1), make_descriptor(OFFSET, 3, 0, c, 0, 0)};
        load_queue(p, c, (p + c) % 4, 100 + 2 * c + 28 * p, list);
      end
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 1));
    drain();
    wait_settled(5000);

    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        widths(16 * p + c, first, pulse_widths, starts, ends);
        if (starts.size() != 2 || starts[1] - ends[0] != OFFSET)
          fail($sformatf("partition %0d cell %0d: %0d pulses, the chained one not %0d cycles after the first fell",
                         p, c, starts.size(), OFFSET));
      end
    stop_all();
  endtask

  // ===========================================================================
  // Test: angle generator at constant and changing speed
  // ===========================================================================

  task automatic test_angle();
    descriptor_t list [$];
    int angle;
    int missed_start;
    bit [31:0] cycle_start;
    command_record status;

    wait_after_reset();
    model.drops_allowed = 1;
    for (int p = 0; p < 3; p++) configure(p, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 1, 7);
    configure(3, 16'hFFFF, 16'h0000, 16'h0000, 16'h0000, 8, 7);
    drain();

    // Single steps around the missing teeth and the tooth after the gap
    for (int c = 0; c < 14; c++) begin
      list = '{make_descriptor(3704 + c, 1, 2, c, 1, 0)};
      load_queue(0, c, 0, c, list);
      list = '{make_descriptor(3768 + c, 1, 2, c, 1, 0)};
      load_queue(1, c, 1, c, list);
      list = '{make_descriptor(3832 + c, 1, 2, c, 1, 0)};
      load_queue(2, c, 2, c, list);
    end

    // Wrap at the cycle start, and the directed angle cases
    for (int c = 0; c < 8; c++) begin
      list = '{make_descriptor((7676 + c) % ANGLE_STEPS, 1, 2, c, 1, 0)};
      load_queue(3, c, 3, c, list);
    end
    list = '{make_descriptor(1000, 3, 2, 8, 1, 0)};
    load_queue(3, 8, 3, 8, list);
    list = '{make_descriptor(2000, 50, 2, 9, 0, 1), make_descriptor(30, 20, 0, 9, 0, 0)};
    load_queue(3, 9, 3, 10, list);
    list = '{make_descriptor(2500, 5, 2, 10, 1, 0), make_descriptor(32'h8000_0000 + 10000, 40, 0, 10, 0, 0)};
    load_queue(3, 10, 3, 12, list);
    list = '{make_descriptor(5119, 1, 2, 12, 1, 0)};
    load_queue(3, 12, 3, 14, list);
    list = '{make_descriptor(3600, 600, 2, 13, 1, 0)};
    load_queue(3, 13, 3, 15, list);
    drain();

    // Synchronize; a short glitch on the crank must be filtered out
    wheel_glitch_position = 60 + 42;
    wheel_glitch_length   = 2;
    synchronize(160);
    void'(control_read(CONTROL_STATUS));
    void'(control_read(CONTROL_PERIOD));
    void'(control_read(CONTROL_ANGLE));
    wait_angle(200, 400);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < 14; c++)
        if (!(p == 3 && c == 11)) void'(queue_run(p, c, 1));
    drain();

    // Missed start: a start 300 steps behind the angle when the cell loads
    angle        = model.generator.angle_0;
    missed_start = (angle + ANGLE_STEPS - 300) % ANGLE_STEPS;
    list = '{make_descriptor(missed_start, 2, 2, 11, 1, 0)};
    load_queue(3, 11, 3, 20, list);
    void'(queue_run(3, 11, 1));
    drain();

    // Two engine cycles at constant speed, with status reads on the way
    cycle_start = edge_count;
    while (edge_count < cycle_start + 2 * 120 * 160) begin
      cycles(1500);
      void'(control_read(CONTROL_ANGLE));
      void'(control_read(CONTROL_STATUS));
      void'(partition_read(3, REG_CELL_STATUS + 10));
    end
    drain();

    // Every single-step cell fired once a cycle, and through the missing teeth
    // the steps came exactly one interval apart.
    for (int p = 0; p < 3; p++)
      for (int c = 0; c < 14; c++)
        if (count_rises(16 * p + c, cycle_start, edge_count) != 2)
          fail($sformatf("step %0d fired %0d times in two engine cycles", 3704 + 64 * p + c,
                         count_rises(16 * p + c, cycle_start, edge_count)));
    for (int k = 0; k < 2; k++)
      for (int c = 1; c < 14; c++)
        if (rises[16 + c].size() > k && rises[16 + c - 1].size() > k &&
            rises[16 + c][k] - rises[16 + c - 1][k] != 2)
          fail($sformatf("steps %0d and %0d were %0d cycles apart in the missing teeth, 2 expected",
                         3768 + c - 1, 3768 + c, rises[16 + c][k] - rises[16 + c - 1][k]));
    if (count_rises(3 * 16 + 8, cycle_start, edge_count) != 2)
      fail($sformatf("angle replay at 1000 fired %0d times in two engine cycles",
                     count_rises(3 * 16 + 8, cycle_start, edge_count)));
    if (rises[3 * 16 + 10].size() != 1)
      fail($sformatf("angle to far time change: channel 10 pulsed %0d times, 1 angle pulse expected",
                     rises[3 * 16 + 10].size()));

    // Late tooth at 5120 and a speed change in revolution 1
    wait_angle(3900, 4000);
    wheel_late_position = 60 + 20;
    wheel_late_extra    = 60;
    wait_angle(5400, 5500);
    wheel_target = 224;
    wheel_ramp   = 64;
    wait_angle(6400, 6500);
    wheel_target = 160;
    wait_angle(7200, 7300);
    void'(control_read(CONTROL_PERIOD));

    // Lose synchronization at the next missing teeth, then find it again
    wait_angle(100, 200);
    wheel_fill_gap = 1;
    wait_angle(3700, 3710);
    while (model.generator.synchronized) @(posedge clk);
    cycles(500);
    status = control_read(CONTROL_STATUS);
    wait_done(status);
    if (status.data[0][0]) fail("STATUS still synchronized after a tooth where the gap should be");
    while (!model.generator.synchronized) @(posedge clk);
    wait_angle(1100, 1200);
    void'(control_read(CONTROL_STATUS));
    drain();
    events_off();
    account_events();
  endtask

  // ===========================================================================
  // Test: angle starts, ends and chained starts across the wrap
  // ===========================================================================

  task automatic test_wrap();
    descriptor_t list [$];
    bit [31:0] cycle_start;
    int offset;
    int base;
    int spare_from [PARTITIONS];

    wait_after_reset();
    model.drops_allowed = 1;
    spare_from = '{9, 9, 2, 1};
    offset = 5000;
    void'(control_write(CONTROL_OFFSET, offset));
    configure(0, 16'hFFFF, 0, 0, 0, 16, 7);
    configure(1, 16'hFFFF, 0, 0, 0, 16, 7);
    configure(2, 16'hFFFF, 0, 0, 0, 16, 7);
    configure(3, 16'hFFFF, 0, 0, 0, 3839, 7);
    drain();

    // Same schedule on angle_base_0 in partition 0 and angle_base_1 in partition 1
    for (int p = 0; p < 2; p++) begin
      base = 2 + p;
      list = '{make_descriptor(7600, 160, base, 0, 1, 0)};
      load_queue(p, 0, p, 0, list);
      list = '{make_descriptor(7670, 60, base, 3, 0, 1), make_descriptor(100, 20, 0, 3, 0, 0)};
      load_queue(p, 3, p, 4, list);
      list = '{make_descriptor(7675, 10, base, 4, 1, 0)};
      load_queue(p, 4, p, 6, list);
      list = '{make_descriptor(7650, 20, base, 5, 0, 1), make_descriptor(10, 30, base, 5, 1, 0)};
      load_queue(p, 5, p, 8, list);
      list = '{make_descriptor(7679, 1, base, 6, 1, 0)};
      load_queue(p, 6, p, 10, list);
      list = '{make_descriptor(0, 1, base, 7, 1, 0)};
      load_queue(p, 7, p, 11, list);
      list = '{make_descriptor(3830, 20, base, 8, 1, 0)};
      load_queue(p, 8, p, 12, list);
    end

    // The remaining cells each replay one short angle pulse, once a cycle
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = spare_from[p]; c < COMPARE_CELLS; c++) begin
        base = 2 + c % 2;
        list = '{make_descriptor((1000 + 200 * c + (base == 3 ? offset : 0)) % ANGLE_STEPS, 2 + c % 3, base, c,
                                 c % 4 < 2, 0)};
        load_queue(p, c, p, 32 + c, list);
      end
    drain();

    synchronize(96, 2, 1);
    wait_angle(100, 300);
    for (int p = 0; p < 2; p++)
      for (int c = 3; c <= 8; c++) void'(queue_run(p, c, 1));
    void'(queue_run(0, 0, 1));
    void'(queue_run(1, 0, 1));
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = spare_from[p]; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 1));
    drain();

    // Start 200 loaded at 7000 must wait for the next cycle, in both bases
    wait_angle(6990, 7010);
    list = '{make_descriptor(200, 4, 2, 1, 1, 0)};
    load_queue(0, 1, 0, 20, list);
    list = '{make_descriptor((200 + offset) % ANGLE_STEPS, 4, 3, 1, 1, 0)};
    load_queue(1, 1, 1, 20, list);
    void'(queue_run(0, 1, 1));
    void'(queue_run(1, 1, 1));
    drain();

    // Start 1000 loaded at 1200 is a missed start and fires one cycle later
    wait_angle(1190, 1210);
    list = '{make_descriptor(1000, 4, 2, 2, 1, 0)};
    load_queue(0, 2, 0, 21, list);
    list = '{make_descriptor((1000 + offset) % ANGLE_STEPS, 4, 3, 2, 1, 0)};
    load_queue(1, 2, 1, 21, list);
    void'(queue_run(0, 2, 1));
    void'(queue_run(1, 2, 1));
    drain();

    // Missed start across the wrap, and a start just past the wrap loaded before it
    wait_angle(20, 40);
    list = '{make_descriptor(7670, 4, 2, 0, 1, 0)};
    load_queue(2, 0, 2, 0, list);
    void'(queue_run(2, 0, 1));
    drain();
    wait_angle(7500, 7520);
    list = '{make_descriptor(50, 4, 2, 1, 1, 0)};
    load_queue(2, 1, 2, 1, list);
    void'(queue_run(2, 1, 1));

    // Widest window: a start 1000 steps behind fires at once, then once a cycle
    list = '{make_descriptor((model.generator.angle_0 + ANGLE_STEPS - 1000) % ANGLE_STEPS, 8, 2, 0, 1, 0)};
    load_queue(3, 0, 3, 0, list);
    void'(queue_run(3, 0, 1));
    drain();

    cycle_start = edge_count;
    cycles(2 * 120 * 96 + 500);
    for (int p = 0; p < 2; p++) begin
      if (count_rises(16 * p + 1, cycle_start, edge_count) < 2)
        fail($sformatf("partition %0d: start 200 loaded at 7000 fired %0d times in two cycles", p,
                       count_rises(16 * p + 1, cycle_start, edge_count)));
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = spare_from[p]; c < COMPARE_CELLS; c++)
        if (count_rises(16 * p + c, cycle_start, edge_count) != 2)
          fail($sformatf("partition %0d cell %0d: angle replay fired %0d times in two cycles", p, c,
                         count_rises(16 * p + c, cycle_start, edge_count)));
    void'(control_read(CONTROL_ANGLE));
    drain();
    stop_all();
    account_events();

    window_edges();
    events_off();
    account_events();
  endtask

  // With the crank at rest the angle stands at the last step before the
  // next tooth, so a start exactly W - 1 or W steps behind it meets the
  // first compare of a descriptor. Each cell gets two descriptors. The first
  // fires at once, and the second, prefetched during the first pulse, either
  // fires at once or is a missed start. The held angle is odd, and so is the
  // angle less the window in partitions 0 and 2.
  task automatic window_edges();
    descriptor_t list [$];
    int window [PARTITIONS];
    int angle;
    int distance;
    int base;
    int expected;

    window = '{8, 5, 100, 3839};
    for (int p = 0; p < PARTITIONS; p++) void'(partition_write(p, REG_WINDOW, window[p]));
    model.drops_allowed = 0;
    wheel_on = 0;
    model.generator.crank_low_until = '1;
    while (model.generator.steps < model.generator.step_limit) @(posedge clk);
    cycles(50);
    drain();

    clear_transitions();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        base     = 2 + (c + p) % 2;
        angle    = model.generator.angle_0;
        if (base == 3) angle = (angle + model.generator.angle_offset) % ANGLE_STEPS;
        distance = (c % 3 == 2) ? window[p] - 1 : window[p];
        list = '{make_descriptor((angle + ANGLE_STEPS - window[p] + 1) % ANGLE_STEPS, 20, base, c, 0, 0),
                 make_descriptor((angle + ANGLE_STEPS - distance) % ANGLE_STEPS, 6, base, c, 0, 0)};
        load_queue(p, c, (p + c) % 4, 2 * c + 32 * p, list);
      end
    drain();

    // Runs spaced out, so that no event is dropped
    for (int c = 0; c < COMPARE_CELLS; c++)
      for (int p = 0; p < PARTITIONS; p++) begin
        wait_done(queue_run(p, c, 1));
        cycles(8);
      end
    cycles(200);
    drain();

    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        expected = (c % 3 == 2) ? 2 : 1;
        if (rises[16 * p + c].size() != expected)
          fail($sformatf("partition %0d cell %0d: %0d pulses at a held angle, %0d expected", p, c,
                         rises[16 * p + c].size(), expected));
      end
    stop_all();
    account_events();
  endtask

  // ===========================================================================
  // Test: the collision and ordering cases
  // ===========================================================================

  // Pulse widths on one channel, in order
  function automatic void widths(input int bit_index, input bit [31:0] first, output int list [$],
                                 output bit [31:0] starts [$], output bit [31:0] ends [$]);
    list.delete();
    starts.delete();
    ends.delete();
    for (int i = 0; i < rises[bit_index].size(); i++) begin
      if (rises[bit_index][i] < first) continue;
      for (int j = 0; j < falls[bit_index].size(); j++)
        if (falls[bit_index][j] > rises[bit_index][i]) begin
          list.push_back(falls[bit_index][j] - rises[bit_index][i]);
          starts.push_back(rises[bit_index][i]);
          ends.push_back(falls[bit_index][j]);
          break;
        end
    end
  endfunction

  task automatic test_collision();
    descriptor_t list [$];
    descriptor_t fresh [$];
    command_record writes [$];
    command_record record;
    command_record index_read;
    command_record index_again;
    bit [31:0] first;
    bit [31:0] acknowledged;
    int count [PARTITIONS];
    int pulse_widths [$];
    bit [31:0] starts [$];
    bit [31:0] ends [$];
    int expected;
    int position;
    bit switched;
    int banks [PARTITIONS];
    int last_cells [PARTITIONS];
    bit [COMPARE_CELLS-1:0] groups [PARTITIONS];

    wait_after_reset();
    model.drops_allowed = 1;
    for (int p = 0; p < PARTITIONS; p++) configure(p, 16'hFFFF, 0, 0, 0, 8, 0);
    drain();

    // Two partitions on one bank: partitions 0 and 1 share bank 0, 8 cells each
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 8; c++) begin
        stream_queue(list, c, 4, 1);
        load_queue(p, c, 0, 32 * p + 4 * c, list);
      end
    drain();
    for (int c = 0; c < 8; c++) begin
      void'(queue_run(0, c, 1));
      void'(queue_run(1, c, 1));
    end
    drain();
    cycles(300);
    first = edge_count;
    cycles(1000);
    for (int p = 0; p < 2; p++) begin
      count[p] = 0;
      for (int c = 0; c < 8; c++) count[p] += count_rises(16 * p + c, first, first + 999);
    end
    $display("shared bank: partition 0 %0d refills, partition 1 %0d refills in 1000 cycles", count[0], count[1]);
    if (count[0] + count[1] < 990)
      fail($sformatf("shared bank served %0d refills in 1000 cycles, a bank gives one a cycle",
                     count[0] + count[1]));
    if (count[0] < 480 || count[1] < 480)
      fail("round robin on the shared bank is not fair");
    for (int c = 0; c < 8; c++) begin
      void'(queue_run(0, c, 0));
      void'(queue_run(1, c, 0));
    end
    drain();

    // Run bit cleared with a refill in flight, then requests while clear
    stream_queue(list, 2, 4, 2);
    load_queue(2, 2, 2, 0, list);
    void'(queue_run(2, 2, 1));
    drain();
    cycles(200);
    record = queue_run(2, 2, 0);
    wait_done(record);
    cycles(20);
    index_read = queue_read(2, 2);
    drain();
    first = edge_count;
    cycles(300);
    index_again = queue_read(2, 2);
    void'(partition_read(2, REG_CELL_STATUS + 2));
    drain();
    if (count_rises(16 * 2 + 2, first, edge_count) != 0) fail("cell pulsed after its run bit was cleared");
    if (index_read.data[0] != index_again.data[0]) fail("queue index moved while the run bit was clear");
    load_queue(2, 2, 2, 0, list);
    void'(queue_run(2, 2, 1));
    cycles(300);
    void'(queue_run(2, 2, 0));
    drain();

    // Host descriptor writes during refills: widths tell old from new
    stream_queue(list, 5, 4, 2);
    load_queue(3, 5, 3, 100, list);
    void'(queue_run(3, 5, 1));
    drain();
    cycles(200);
    clear_transitions();
    first = edge_count;
    model.quiet = 1;
    stream_queue(fresh, 5, 4, 10);
    for (int i = 0; i < 4; i++) writes.push_back(descriptor_write(3, 100 + i, fresh[i]));
    drain();
    acknowledged = writes[3].response_edge;
    cycles(300);
    widths(16 * 3 + 5, first, pulse_widths, starts, ends);
    for (int k = 0; k < pulse_widths.size(); k++) begin
      position = -1;
      for (int i = 0; i < 4; i++) if (pulse_widths[k] == list[i].duration || pulse_widths[k] == fresh[i].duration)
        position = i;
      if (position < 0) fail($sformatf("pulse of width %0d matches no descriptor", pulse_widths[k]));
      if (k >= 2 && ends[k - 2] > acknowledged + 1 && pulse_widths[k] < 10)
        fail($sformatf("refill requested after the write's ACK returned the old descriptor (pulse at %0d)",
                       starts[k]));
    end
    $display("descriptor rewrite: %0d pulses checked, ACK at edge %0d", pulse_widths.size(), acknowledged);
    if (pulse_widths.size() < 10) fail("too few pulses around the descriptor rewrite");
    void'(queue_run(3, 5, 0));
    drain();

    // Queue table write while refilling: the new queue starts at index 0
    stream_queue(list, 6, 4, 2);
    stream_queue(fresh, 6, 4, 20);
    load_queue(3, 6, 3, 120, list);
    for (int i = 0; i < 4; i++) void'(descriptor_write(3, 140 + i, fresh[i]));
    void'(queue_run(3, 6, 1));
    drain();
    cycles(200);
    clear_transitions();
    first  = edge_count;
    record = queue_write(3, 6, 140, 3, 3);
    wait_done(record);
    cycles(400);
    widths(16 * 3 + 6, first, pulse_widths, starts, ends);
    switched = 0;
    expected = 0;
    for (int k = 0; k < pulse_widths.size(); k++) begin
      if (pulse_widths[k] >= 20) begin
        if (!switched && pulse_widths[k] != 20)
          fail($sformatf("first pulse from the new queue has width %0d, index 0 has 20", pulse_widths[k]));
        if (switched && pulse_widths[k] != 20 + expected)
          fail($sformatf("new queue out of order: width %0d, expected %0d", pulse_widths[k], 20 + expected));
        switched = 1;
        expected = (pulse_widths[k] - 20 + 1) % 4;
      end else begin
        if (switched) fail("old queue read after the new one had started");
        if (k >= 2 && ends[k - 2] > record.response_edge + 1)
          fail($sformatf("refill requested after the ACK read the old queue (pulse at %0d)", starts[k]));
      end
    end
    if (!switched) fail("the queue never switched to its new base");
    $display("queue rewrite: %0d pulses checked, ACK at edge %0d", pulse_widths.size(), record.response_edge);
    void'(queue_run(3, 6, 0));
    drain();
    model.quiet = 0;

    // Refill requests of one cycle, each partition on its own bank
    banks      = '{0, 1, 2, 3};
    last_cells = '{13, 13, 4, 13};
    groups     = '{14'h2100, 14'h3021, 14'h2212, 14'h3086};
    refill_burst(banks, last_cells, groups, 1);

    // The same with every partition on bank 0. Partition 3 then holds its
    // pick of cell 13 while the bank serves the others, and cells 2 and 12
    // queue up behind it.
    banks      = '{0, 0, 0, 0};
    last_cells = '{13, 13, 13, 12};
    groups     = '{14'h203F, 14'h203F, 14'h203F, 14'h3004};
    refill_burst(banks, last_cells, groups, 0);
  endtask

  // Every cell of a group runs the same three chained pulses, and the group
  // asks for refills in one cycle as the first pulses end. The third
  // descriptor arrives after its cell has gone idle, so the third pulses rise
  // in the order of service, which is round robin from the cell after the
  // last one served. The last cell of each partition is started last, so it
  // is served last before the burst.
  task automatic refill_burst(int bank [PARTITIONS], int last_cell [PARTITIONS],
                              bit [COMPARE_CELLS-1:0] group [PARTITIONS], bit in_order);
    descriptor_t list [$];
    bit [31:0] start;
    bit [31:0] first;
    bit [31:0] previous;
    int cell_number;
    int pulse_widths [$];
    bit [31:0] starts [$];
    bit [31:0] ends [$];

    start = time_now() + 1500;
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        if (group[p][c]) begin
          list = '{make_descriptor(start, 10, 0, c, 0, 1), make_descriptor(1, 1, 0, c, 0, 1),
                   make_descriptor(1, 4, 0, c, 0, 0)};
          load_queue(p, c, bank[p], 3 * c + 48 * p, list);
        end
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        if (group[p][c] && c != last_cell[p]) void'(queue_run(p, c, 1));
    drain();
    cycles(60);
    for (int p = 0; p < PARTITIONS; p++) void'(queue_run(p, last_cell[p], 1));
    drain();
    cycles(60);
    if (time_now() + 20 > start) fail("refill burst loaded too late for its schedule");
    first = edge_count;
    while (time_now() < start + 300) @(posedge clk);

    for (int p = 0; p < PARTITIONS; p++) begin
      previous = 0;
      for (int k = 1; k <= COMPARE_CELLS; k++) begin
        cell_number = (last_cell[p] + k) % COMPARE_CELLS;
        if (!group[p][cell_number]) continue;
        widths(16 * p + cell_number, first, pulse_widths, starts, ends);
        if (starts.size() != 3) begin
          fail($sformatf("partition %0d cell %0d: %0d pulses in the refill burst, 3 expected", p, cell_number,
                         starts.size()));
        end else if (in_order) begin
          if (starts[2] <= previous)
            fail($sformatf("partition %0d cell %0d served out of round-robin order after cell %0d", p,
                           cell_number, last_cell[p]));
          previous = starts[2];
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        if (group[p][c]) void'(queue_run(p, c, 0));
    drain();
  endtask

  // ===========================================================================
  // Test: sustained workload and refill rate
  // ===========================================================================

  // Every cell of every partition runs its own endless chain of short
  // time_base_0 pulses on its own channel, with each partition's queues in its
  // own bank. Each cell is starved (its pulses take a few cycles, and a refill
  // reaches it once for every cell of the partition), so every refill becomes
  // exactly one pulse. Refills are therefore counted as rising edges on the
  // partition's channels.
  task automatic workload_setup(int length);
    descriptor_t list [$];
    for (int p = 0; p < PARTITIONS; p++) configure(p, 16'hFFFF, 0, 0, 0, 8, 7);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        stream_queue(list, c, length, 1 + (c % 2));
        load_queue(p, c, p, length * c, list);
      end
    drain();
    for (int c = 0; c < COMPARE_CELLS; c++)
      for (int p = 0; p < PARTITIONS; p++) void'(queue_run(p, c, 1));
    drain();
  endtask

  task automatic test_workload();
    bit [31:0] first;
    int count;
    int lowest;
    int cell_count;
    int fewest;
    int most;
    real rate;

    wait_after_reset();
    model.drops_allowed = 1;
    model.quiet         = 1;
    workload_setup(4);
    cycles(300);

    // Measured window: no host words at all
    first  = edge_count + 1;
    cycles(1000);
    lowest = 1000000;
    for (int p = 0; p < PARTITIONS; p++) begin
      count  = 0;
      fewest = 1000000;
      most   = 0;
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        cell_count = count_rises(16 * p + c, first, first + 999);
        count += cell_count;
        if (cell_count < fewest) fewest = cell_count;
        if (cell_count > most) most = cell_count;
      end
      $display("partition %0d: %0d refills in 1000 cycles, %0d to %0d a cell", p, count, fewest, most);
      if (most - fewest > 2) fail($sformatf("partition %0d: round robin over cells is uneven", p));
      if (count < lowest) lowest = count;
    end
    rate = lowest / 1000.0;
    $display("FIGURE refill_rate %0.3f", rate);
    if (rate < 1.0) fail($sformatf("refill rate %0.3f a cycle, at least 1.0 required", rate));

    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 0));
    drain();
    cycles(50);
  endtask

  // ===========================================================================
  // Test: partition reads while events saturate the response stream
  // ===========================================================================

  task automatic test_saturate();
    descriptor_t list [$];
    command_record reads [$];
    command_record record;
    bit [31:0] start;
    int value;

    wait_after_reset();
    model.drops_allowed = 1;
    for (int p = 0; p < PARTITIONS; p++) configure(p, 16'hFFFF, 16'h0F0F, 0, 0, 20 + p, 7);
    drain();

    // Every cell runs 12 short chained pulses once, then halts
    start = time_now() + 2500;
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        list.delete();
        list.push_back(make_descriptor(start + 100 * c + 7 * p, 2, 0, c, 0, 1));
        for (int i = 1; i < 12; i++) list.push_back(make_descriptor(2, 1 + (i % 3), 0, c, 0, i < 11));
        load_queue(p, c, p, 12 * c, list);
      end
    drain();
    for (int c = 0; c < COMPARE_CELLS; c++)
      for (int p = 0; p < PARTITIONS; p++) void'(queue_run(p, c, 1));
    drain();
    while (time_now() < start - 20) @(posedge clk);

    // Response stream held low for long stretches while reads are queued
    for (int round = 0; round < 6; round++) begin
      response_hold_low = 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        reads.push_back(partition_read(p, REG_WINDOW));
        reads.push_back(partition_read(p, REG_POLARITY));
      end
      cycles(250);
      response_hold_low = 0;
      cycles(40);
    end
    drain();
    foreach (reads[i]) begin
      if (!reads[i].finished) fail("a partition read never completed");
      value = reads[i].data[0];
      if (i % 2 == 0 && value != 20 + (i / 2) % 4) fail($sformatf("ANGLE_WINDOW read 0x%04x", value));
      if (i % 2 == 1 && value != 16'h0F0F) fail($sformatf("CHANNEL_POLARITY read 0x%04x", value));
    end
    wait_settled(20000);
    account_events();
  endtask

  // ===========================================================================
  // Test: host accesses during full refill traffic
  // ===========================================================================

  // Descriptor accesses use the host port of the SRAMs and control accesses
  // stay at the top, so refills cannot delay them, and their latency may grow
  // only by the one event word that may be in flight on the response stream. A
  // configuration word waits at most 4 cycles for its return bus, so partition
  // accesses may take 4 cycles more, and queue reads get the same allowance.
  // Idle latencies are measured first, and no command may take over 32 cycles.
  task automatic measure(output int latency [10]);
    command_record records [$];
    records.delete();
    records.push_back(descriptor_read(1, 7));
    records.push_back(descriptor_write(3, 250, 64'h1234_5678_9ABC_DEF0));
    records.push_back(control_read(CONTROL_TIME_0));
    records.push_back(control_write(CONTROL_PRESCALE, 0));
    records.push_back(partition_read(0, REG_WINDOW));
    records.push_back(partition_read(3, REG_EVENT_ENABLE));
    records.push_back(partition_write(1, REG_FORCE_LEVEL, 16'h0000));
    records.push_back(partition_write(2, REG_WINDOW, 8));
    records.push_back(queue_read(1, 5));
    records.push_back(partition_read(2, REG_CELL_STATUS + 4));
    for (int i = 0; i < 10; i++) begin
      wait_done(records[i]);
      latency[i] = records[i].offered_edge - records[i].last_accept;
    end
  endtask

  task automatic test_starve();
    int idle [10];
    int busy [10];
    int allowance;

    wait_after_reset();
    model.drops_allowed = 1;
    model.quiet         = 1;
    command_gap_percent = 0;
    measure(idle);
    workload_setup(4);
    cycles(300);
    for (int round = 0; round < 8; round++) begin
      measure(busy);
      for (int i = 0; i < 10; i++) begin
        allowance = (i >= 4 && i != 8) ? 5 : 1;
        if (busy[i] > idle[i] + allowance || busy[i] > latency_limit)
          fail($sformatf("command %0d took %0d cycles under refill traffic, %0d when idle", i, busy[i], idle[i]));
      end
      cycles(random.range(0, 20));
    end
    $display("latency idle %p, under traffic %p", idle, busy);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) void'(queue_run(p, c, 0));
    drain();
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  task automatic test_reset();
    descriptor_t list [$];
    descriptor_t contents [64];
    command_record reads [$];
    command_record record;
    bit [31:0] start;

    wait_after_reset();

    // Random descriptors in every bank, and an immediate pulse at bank 0 word 0
    for (int i = 0; i < 64; i++) begin
      contents[i] = {random.next(), random.next()};
      if (i == 0) contents[i] = make_descriptor(0, 500, 0, 0, 0, 0);
      void'(descriptor_write(i % 4, i / 4, contents[i]));
    end
    drain();

    // Partition registers away from their reset values
    for (int p = 0; p < PARTITIONS; p++)
      configure(p, 16'h5A5A ^ p, 16'hC3C3 ^ p, 16'h0F00 ^ p, 16'h0A00 ^ p, 1000 + p, p % 2 ? 2 : 0);
    drain();

    // Minimum reset: every register back to its reset value, and nothing
    // loads before a run bit is set. Only CHANNEL_ENABLE is written, so the
    // events below rely on the reset value of EVENT_ENABLE.
    apply_reset(2);
    wait_after_reset();
    for (int p = 0; p < PARTITIONS; p++)
      for (int a = 0; a <= REG_LEVEL; a++) void'(partition_read(p, a));
    drain();
    for (int p = 0; p < PARTITIONS; p++) void'(partition_write(p, REG_ENABLE, 16'hFFFF));
    for (int i = 0; i < 64; i++) reads.push_back(descriptor_read(i % 4, i / 4));
    for (int q = 0; q < CELL_COUNT; q++) reads.push_back(queue_read(q / COMPARE_CELLS, q % COMPARE_CELLS));
    for (int q = 0; q < CELL_COUNT; q++)
      reads.push_back(partition_read(q / COMPARE_CELLS, REG_CELL_STATUS + q % COMPARE_CELLS));
    drain();
    for (int i = 0; i < 64; i++)
      if ({reads[i].data[1], reads[i].data[0]} != contents[i])
        fail($sformatf("SRAM word %0d of bank %0d lost through reset", i / 4, i % 4));
    for (int i = 64; i < reads.size(); i++)
      if (reads[i].data[0] != 0) fail($sformatf("queue or cell register 0x%08x after reset", reads[i].data[0]));
    cycles(500);
    if (channel_out != 0) fail("channel output before any run bit");

    // A run bit starts bank 0 word 0 at once; clearing it stops the pulse
    void'(queue_run(0, 4, 1));
    drain();
    cycles(60);
    record = queue_run(0, 4, 0);
    wait_done(record);
    cycles(FLUSH_LAG + 2);
    if (channel_out[0]) fail("pulse still on after its run bit was cleared");
    void'(partition_read(0, REG_CELL_STATUS + 4));
    drain();

    // Mid-traffic reset: long pulses on and a command half sent
    start = time_now() + 600;
    for (int c = 0; c < 8; c++) begin
      list = '{make_descriptor(start + c, 2000, 0, c, 0, 0)};
      load_queue(c % 4, c, 1, 40 + c, list);
    end
    for (int c = 0; c < 8; c++) void'(queue_run(c % 4, c, 1));
    drain();
    while (time_now() < start + 100) @(posedge clk);
    if (channel_out == 0) fail("no pulse on before the mid-traffic reset");
    account_events();
    void'(descriptor_write(2, 9, 64'hDEAD_BEEF_0BAD_F00D));
    void'(partition_read(1, REG_ENABLE));
    void'(control_read(CONTROL_TIME_0));
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    reset_now();
    #(period_ns * 0.1);
    if (channel_out !== 64'b0) fail("channel_out not cleared at once by rst_n");
    repeat (2) @(posedge clk);

    // A command waits from the first cycle after the release
    record = control_read(CONTROL_GENERATOR);
    void'(partition_read(0, REG_ENABLE));
    void'(partition_read(2, REG_EVENT_ENABLE));
    void'(partition_read(3, REG_WINDOW));
    void'(queue_read(0, 4));
    @(negedge clk);
    rst_n = 1;
    drain();
    if (record.first_accept < 5 || record.first_accept > 12)
      fail($sformatf("first command after reset taken at edge %0d, expected from edge 5 on", record.first_accept));

    // A glitch shorter than the minimum clears the outputs, then a proper reset
    configure(2, 16'hFFFF, 0, 16'hFFFF, 16'hFFFF, 8, 7);
    drain();
    cycles(10);
    if (channel_out[47:32] != 16'hFFFF) fail("forced channels not high");
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    reset_now();
    #(period_ns * 0.2);
    if (channel_out !== 64'b0) fail("a short reset pulse did not clear channel_out");
    reset_acted = 0;
    rst_n = 1;
    apply_reset(2);
    void'(partition_read(2, REG_FORCE_ENABLE));
    void'(control_read(CONTROL_STATUS));
    drain();

    // Normal operation after the last reset
    configure(1, 16'hFFFF, 0, 0, 0, 8, 7);
    start = time_now() + 800;
    list = '{make_descriptor(start, 30, 0, 9, 0, 1), make_descriptor(4, 6, 0, 9, 0, 0)};
    load_queue(1, 9, 2, 200, list);
    void'(queue_run(1, 9, 1));
    drain();
    wait_settled(5000);
    if (rises[16 + 9].size() != 2) fail("pulses after reset not as scheduled");
  endtask

  // ===========================================================================
  // Test: random traffic against the model
  // ===========================================================================

  function automatic descriptor_t random_descriptor(int channel, bit chained, bit last, bit time_sequence);
    descriptor_t value;
    int select;
    if (chained) begin
      select = random.chance(20) ? random.range(1, 3) : 0;
      value  = make_descriptor(random.range(0, 40), random.range(0, 30), select, channel,
                               select == 0 ? random.chance(30) : 0, !last);
    end else if (time_sequence) begin
      select = random.chance(20) ? 1 : 0;
      value  = make_descriptor(0, random.range(0, 60), select, channel, random.chance(30), !last);
    end else begin
      value  = make_descriptor(random.range(0, ANGLE_STEPS - 1), random.range(0, 40), random.range(2, 3),
                               channel, random.chance(50), !last);
    end
    return value;
  endfunction

  // A new schedule for one cell, written while its run bit is clear
  task automatic random_schedule(int partition, int cell_number);
    descriptor_t list [$];
    int length;
    int channel;
    bit time_sequence;
    int angle;
    int distance;
    list.delete();
    length        = random.range(1, 4);
    channel       = random.chance(90) ? cell_number : random.range(0, 15);
    time_sequence = !model.generator.synchronized || random.chance(60);
    for (int i = 0; i < length; i++)
      list.push_back(random_descriptor(channel, i > 0, i == length - 1, time_sequence));
    if (time_sequence) begin
      if (list[0].select == 1) list[0].start = model.generator.time_1 + random.range(400, 3000);
      else if (random.chance(10)) list[0].start = time_now() - random.range(0, 100);
      else list[0].start = time_now() + random.range(400, 3000);
    end else begin
      angle = model.generator.angle_0;
      if (list[0].select == 3) angle = (angle + model.generator.angle_offset) % ANGLE_STEPS;
      distance = random.chance(25) ? random.range(150, 2500) : ANGLE_STEPS - random.range(150, 3000);
      list[0].start = (angle + ANGLE_STEPS - distance) % ANGLE_STEPS;
    end
    load_queue(partition, cell_number, (partition + cell_number) % 4, 16 * (cell_number % 16) + 4 * partition, list);
    void'(queue_run(partition, cell_number, 1));
  endtask

  task automatic test_random();
    bit running [CELL_COUNT];
    command_record stopping [CELL_COUNT];
    int queue;
    int choice;
    int partition;
    int rounds;

    wait_after_reset();
    model.drops_allowed    = 1;
    command_gap_percent    = 30;
    response_stall_percent = 20;
    void'(control_write(CONTROL_OFFSET, random.range(0, ANGLE_STEPS - 1)));
    for (int p = 0; p < PARTITIONS; p++)
      configure(p, 16'hFFFF, random.next() & random.next(), 0, 0, random.range(4, 64), 7);
    drain();
    enable_generator(random.range(1, 6), 0);
    cycles(400);
    wheel_start(160, 1, 38);
    foreach (running[i]) begin
      running[i]  = 0;
      stopping[i] = null;
    end

    rounds = 0;
    while (rounds < 500) begin
      rounds++;
      choice = random.range(0, 99);
      queue  = random.range(0, CELL_COUNT - 1);
      partition = queue / COMPARE_CELLS;
      if (choice < 35) begin
        if (running[queue]) begin
          stopping[queue] = queue_run(partition, queue % COMPARE_CELLS, 0);
          running[queue]  = 0;
        end else if ((stopping[queue] == null || stopping[queue].finished) && !model.cells[queue].flushing) begin
          random_schedule(partition, queue % COMPARE_CELLS);
          running[queue] = 1;
        end
      end else if (choice < 45) begin
        void'(partition_write(partition, REG_POLARITY, random.next()));
      end else if (choice < 50) begin
        void'(partition_write(partition, random.chance(50) ? REG_FORCE_LEVEL : REG_FORCE_ENABLE,
                              random.next() & 32'hF000));
      end else if (choice < 53) begin
        void'(partition_write(partition, REG_ENABLE, 16'hFFFF & ~(random.next() & 32'hF000)));
      end else if (choice < 55) begin
        void'(partition_write(partition, REG_EVENT_ENABLE, random.chance(70) ? 7 : random.range(0, 7)));
      end else if (choice < 75) begin
        void'(partition_read(partition, random.chance(50) ? random.range(0, 7) :
                                        REG_CELL_STATUS + random.range(0, COMPARE_CELLS - 1)));
      end else if (choice < 85) begin
        void'(queue_read(partition, queue % COMPARE_CELLS));
      end else if (choice < 92) begin
        void'(control_read(random.range(0, 9)));
      end else begin
        void'(descriptor_read(random.range(0, 3), random.range(0, 255)));
      end
      cycles(random.range(5, 120));
      if (packets.size() > 8) drain();
    end

    events_off();
    account_events();
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 400000;
    repeat (limit) @(posedge clk);
    if (!finished) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", limit, test_name);
      $finish;
    end
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int traced;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    model  = new();
    if ($value$plusargs("trace=%d", traced)) model.trace_queue = traced;
    bench_errors           = 0;
    reset_acted            = 0;
    finished               = 0;
    sending                = null;
    next_word              = 0;
    command_gap_percent    = 10;
    response_hold_low      = 0;
    response_stall_percent = 0;
    latency_limit          = 32;
    drive_valid            = 0;
    drive_data             = 0;
    drive_ready            = 1;
    drive_crank            = 0;
    drive_cam              = 0;
    seen_cmd_ready         = 0;
    seen_rsp_valid         = 0;
    seen_rsp_data          = 0;
    seen_channel           = 0;
    wheel_reset();

    rst_n          = 1;
    host_cmd_valid = 0;
    host_cmd_data  = 0;
    host_rsp_ready = 1;
    crank_in       = 0;
    cam_in         = 0;
    scan_en        = 0;
    scan_in        = 0;

    // Reset from whatever state the design starts in. The falling edge
    // clears every register at once, as the asynchronous reset does.
    #(period_ns * 0.2);
    rst_n = 0;
    reset_now();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    $display("test %s, seed %0d, period %0.2f ns", test_name, seed, period_ns);
    case (test_name)
      "basic":     test_basic();
      "angle":     test_angle();
      "wrap":      test_wrap();
      "collision": test_collision();
      "workload":  test_workload();
      "saturate":  test_saturate();
      "starve":    test_starve();
      "reset":     test_reset();
      "random":    test_random();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
