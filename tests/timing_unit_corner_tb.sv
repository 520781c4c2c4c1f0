// -----------------------------------------------------------------------------
// timing_unit_corner_tb.sv
// Stall timeout run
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
  localparam logic [3:0] QUEUE_RUN        = 4'h5;
  localparam logic [3:0] PARTITION_WRITE  = 4'h6;
  localparam logic [3:0] CONTROL_WRITE    = 4'h8;
  localparam logic [3:0] CONTROL_READ     = 4'h9;

  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;

  // Control and partition registers
  localparam int GENERATOR_CONTROL = 8'h00;
  localparam int STATUS            = 8'h03;
  localparam int TOOTH_PERIOD      = 8'h04;
  localparam int ANGLE             = 8'h05;
  localparam int CHANNEL_ENABLE    = 8'h00;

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

  // ===========================================================================
  // Host command stream
  // ===========================================================================

  // Word transfers are decided at the falling edge, where valid and ready
  // hold their values for the coming rising edge.
  task automatic send(input logic [31:0] words [$], output int unsigned last_edge);
    @(negedge clk);
    foreach (words[i]) begin
      host_cmd_valid = 1'b1;
      host_cmd_data  = words[i];
      while (host_cmd_ready !== 1'b1) @(negedge clk);
      last_edge = cycle + 1;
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

  task automatic control_write(int address, logic [31:0] data);
    response_t response;
    command('{{CONTROL_WRITE, 20'd0, 8'(address)}, data}, response);
  endtask

  task automatic control_read(int address, output logic [31:0] data);
    response_t response;
    command('{{CONTROL_READ, 20'd0, 8'(address)}}, response);
    data = response.data[0];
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
      "stall": test_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The run ends with a reset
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
