// -----------------------------------------------------------------------------
// event_kind_tb.sv
// Missed-start events of every compare cell
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module event_kind_tb;

  import timing_unit_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Opcodes and response kinds
  localparam logic [3:0] DESCRIPTOR_WRITE = 4'h1;
  localparam logic [3:0] DESCRIPTOR_READ  = 4'h2;
  localparam logic [3:0] QUEUE_WRITE      = 4'h3;
  localparam logic [3:0] QUEUE_RUN        = 4'h5;
  localparam logic [3:0] CONTROL_WRITE    = 4'h8;
  localparam logic [3:0] CONTROL_READ     = 4'h9;

  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;

  // Event kinds of the response word
  localparam logic [1:0] KIND_MISSED      = 2'd2;

  // Control registers
  localparam int GENERATOR_CONTROL = 8'h00;
  localparam int STATUS            = 8'h03;
  localparam int ANGLE             = 8'h05;

  // Generator
  localparam int FILTER_LENGTH     = 4;
  localparam int HALF_TURN         = ANGLE_STEPS / 2;

  // Cycles the bench may take beyond its own waits before the watchdog ends it
  localparam int WATCHDOG_MARGIN   = 100_000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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

  // Returns at the falling edge after edge target
  task automatic wait_edge(int unsigned target);
    while (cycle < target) @(negedge clk);
  endtask

  // ===========================================================================
  // Crank wheel
  // ===========================================================================

  // 60-2 wheel: a tooth rises at the start of its position and is high for
  // half a period. Cam 0 is high over positions 44 to 50 of revolution 1, so
  // the gap after it starts revolution 0.
  bit wheel_on;
  int wheel_period;
  int wheel_position;
  int wheel_revolution;
  int wheel_count;

  always @(negedge clk) begin
    if (wheel_on) begin
      crank_in  = wheel_position <= 57 && wheel_count < wheel_period / 2;
      cam_in[0] = wheel_revolution == 1 && wheel_position >= 44 && wheel_position <= 50;
      if (++wheel_count == wheel_period) begin
        wheel_count = 0;
        if (++wheel_position == 60) begin
          wheel_position   = 0;
          wheel_revolution ^= 1;
        end
      end
    end
  end

  // ===========================================================================
  // Host streams
  // ===========================================================================

  // Word transfers are decided at the falling edge, where valid and ready
  // hold their values for the coming rising edge.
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

  typedef struct {
    logic [31:0] header;
    logic [31:0] data [2];
  } response_t;

  response_t   responses [$];
  logic [31:0] events [$];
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
        events.push_back(word);
      end else begin
        building.header = word;
        building.data   = '{default: 'x};
        data_index      = 0;
        data_left       = word[31:28] != RESPONSE_READ ? 0 : word[27:24] == DESCRIPTOR_READ ? 2 : 1;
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

  task automatic command(input logic [31:0] words [$], output response_t response);
    send(words);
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

  // One pulse of the given length on angle_base_0, not chained
  function automatic logic [63:0] angle_descriptor(int start, int duration, int channel);
    return {1'b0, 1'b0, 4'(channel), 2'd2, 24'(duration), 32'(start)};
  endfunction

  task automatic descriptor_write(int bank, int address, logic [63:0] value);
    response_t response;
    command('{{DESCRIPTOR_WRITE, 18'd0, 2'(bank), 8'(address)}, value[31:0], value[63:32]}, response);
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

  // A queue entry written and then run starts at its first entry
  task automatic restart(int partition, int cell_number, int bank, int base, int last);
    response_t response;
    command('{queue_header(QUEUE_WRITE, partition, cell_number), {14'd0, 2'(bank), 8'(last), 8'(base)}},
            response);
    command('{queue_header(QUEUE_RUN, partition, cell_number) | 32'd1}, response);
  endtask

  // ===========================================================================
  // Test: a missed start in every cell
  // ===========================================================================

  // Every queue of every partition runs one angle descriptor whose start lies
  // MISS_LAG steps behind the angle. At its first compare d is MISS_LAG plus
  // the steps taken since, which stays under half a turn while the queues
  // are started, so each cell reports exactly one missed start, of kind 2,
  // with the angle of that compare. The start comes round again only after
  // the run has ended.
  localparam int WHEEL_PERIOD = 128;
  localparam int SYNC_LIMIT   = 40 * WHEEL_PERIOD;
  localparam int MISS_LAG     = 1000;
  localparam int WINDOW       = 8;    // ANGLE_WINDOW at reset
  localparam int BANK         = 0;
  localparam int ADDRESS      = 0;
  localparam int SETTLED      = 200;

  task automatic test_missed_start();
    logic [31:0] value;
    int          start_angle;
    int          angle;
    int          distance;
    int          partition;
    int          cell_number;
    int          missed [PARTITIONS][COMPARE_CELLS];

    control_write(GENERATOR_CONTROL, {16'd0, 8'(FILTER_LENGTH), 8'h01});
    wheel_period     = WHEEL_PERIOD;
    wheel_revolution = 1;
    wheel_position   = 38;
    wheel_on         = 1;
    do begin
      wait_edge(cycle + WHEEL_PERIOD);
      control_read(STATUS, value);
    end while (!value[0] && cycle < SYNC_LIMIT);
    if (!value[0]) begin
      fail("generator did not synchronize");
      return;
    end

    control_read(ANGLE, value);
    start_angle = (int'(value[12:0]) + ANGLE_STEPS - MISS_LAG) % ANGLE_STEPS;
    descriptor_write(BANK, ADDRESS, angle_descriptor(start_angle, 4, 0));
    events.delete();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        restart(p, c, BANK, ADDRESS, 0);
    wait_edge(cycle + SETTLED);

    foreach (missed[p, c]) missed[p][c] = 0;
    foreach (events[i]) begin
      partition   = events[i][27:26];
      cell_number = events[i][20:16];
      angle       = events[i][15:0];
      distance    = (angle + ANGLE_STEPS - start_angle) % ANGLE_STEPS;
      if (events[i][25:24] != KIND_MISSED || cell_number >= COMPARE_CELLS)
        fail($sformatf("event %08x is not a missed start of cells 0 to %0d", events[i], COMPARE_CELLS - 1));
      else if (angle >= ANGLE_STEPS || distance < WINDOW || distance >= HALF_TURN)
        fail($sformatf("event %08x: angle %0d is not past the start %0d", events[i], angle, start_angle));
      else
        missed[partition][cell_number]++;
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        if (missed[p][c] != 1)
          fail($sformatf("partition %0d cell %0d: %0d missed-start events, 1 expected", p, c, missed[p][c]));
    $display("start %0d: %0d events from %0d cells", start_angle, events.size(), PARTITIONS * COMPARE_CELLS);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "missed_start";
    fork
      begin
        #(WATCHDOG_MARGIN * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", WATCHDOG_MARGIN, test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    // The reset falls after time 0, so that every asynchronous reset sees an
    // edge whatever state the simulator starts the registers in
    #(period_ns / 10.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("test %s, period %0.2f ns", test_name, period_ns);
    wait_edge(5);

    case (test_name)
      "missed_start": test_missed_start();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_edge(cycle + 20);
    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first shown above", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
