// -----------------------------------------------------------------------------
// drop_clear_tb.sv
// Partition drop count cleared during a burst of drops
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module drop_clear_tb;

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
  localparam logic [3:0] PARTITION_READ   = 4'h7;

  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;

  // Partition registers
  localparam int CHANNEL_ENABLE  = 8'h00;
  localparam int EVENT_ENABLE    = 8'h05;
  localparam int PARTITION_DROPS = 8'h06;

  // Cycles the bench may take beyond its own waits before the watchdog ends it
  localparam int WATCHDOG_MARGIN = 200_000;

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
    .crank_in       (1'b0),
    .cam_in         (2'b00),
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
  // Host command stream
  // ===========================================================================

  // Word transfers are decided at the falling edge, where valid and ready
  // hold their values for the coming rising edge.
  int unsigned first_accept;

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

  // Sends a packet whose header is taken at the given edge
  task automatic send_at(int unsigned header_edge, input logic [31:0] words [$], output int unsigned last_edge);
    wait_edge(header_edge - 2);
    send(words, last_edge);
    if (first_accept != header_edge)
      fail($sformatf("header %08x taken at edge %0d, planned for %0d", words[0], first_accept, header_edge));
  endtask

  // ===========================================================================
  // Response stream
  // ===========================================================================

  typedef struct {
    logic [31:0] header;
    logic [31:0] data [2];
    int unsigned edge_number;
  } response_t;

  response_t responses [$];
  response_t building;
  int        data_left;
  int        data_index;

  always @(negedge clk) begin
    logic [31:0] word;
    if (rst_n && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      word = host_rsp_data;
      if (data_left > 0) begin
        building.data[data_index] = word;
        data_index++;
        data_left--;
        if (data_left == 0) responses.push_back(building);
      end else if (word[31:28] != RESPONSE_EVENT) begin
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

  function automatic logic [31:0] write_header(int bank, int address);
    return {DESCRIPTOR_WRITE, 18'd0, 2'(bank), 8'(address)};
  endfunction

  function automatic logic [63:0] descriptor(logic [31:0] start, int duration, int channel, bit chain);
    return {chain, 1'b0, 4'(channel), 2'd0, 24'(duration), start};
  endfunction

  task automatic descriptor_write(int bank, int address, logic [63:0] value);
    response_t response;
    command('{write_header(bank, address), value[31:0], value[63:32]}, response);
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

  task automatic queue_run(int partition, int cell_number, bit run);
    response_t response;
    command('{queue_header(QUEUE_RUN, partition, cell_number) | 32'(run)}, response);
  endtask

  task automatic restart(int partition, int cell_number, int bank, int base, int last);
    response_t response;
    command('{queue_header(QUEUE_WRITE, partition, cell_number), {14'd0, 2'(bank), 8'(last), 8'(base)}},
            response);
    queue_run(partition, cell_number, 1);
  endtask

  // ===========================================================================
  // Test: drop count cleared across a burst
  // ===========================================================================

  // CELLS cells of partition 0 start a pulse of one tick at the same time,
  // each with a start and an end event. The arbiter takes one slot a cycle,
  // so the end events of the cells still waiting, all but one, are dropped
  // together. The clear's header moves one edge a round across that burst.
  // A clear counts the drops of its own cycle, so the count read afterwards
  // holds the whole burst up to a header at start + CLEAR_NOMINAL, as on
  // release 2.0, and is zero after it.
  localparam int PARTITION     = 0;
  localparam int CELLS         = 8;
  localparam int BURST         = CELLS - 1;
  localparam int BASE          = 100;
  localparam int LEAD          = 700;
  localparam int CLEAR_NOMINAL = 6;
  localparam int SETTLED       = 200;

  task automatic test_drop_clear();
    int unsigned start;
    int unsigned last;
    response_t   response;
    logic [15:0] count;
    int          expected;

    partition_write(PARTITION, CHANNEL_ENABLE, 16'hFFFF);
    partition_write(PARTITION, EVENT_ENABLE, 3);
    for (int offset = -3; offset <= 3; offset++) begin
      start = cycle + LEAD;
      for (int c = 0; c < CELLS; c++) begin
        descriptor_write(c % 4, BASE + c, descriptor(start, 1, c, 0));
        restart(PARTITION, c, c % 4, BASE + c, 0);
      end

      send_at(start + CLEAR_NOMINAL + offset, '{{PARTITION_WRITE, 2'd0, 2'(PARTITION), 8'(PARTITION_DROPS), 16'd0}},
              last);
      next_response(response);

      wait_edge(start + SETTLED);
      partition_read(PARTITION, PARTITION_DROPS, count);
      expected = offset <= 0 ? BURST : 0;
      if (count !== 16'(expected))
        fail($sformatf("offset %0d: drop count %0d after the clear, %0d expected", offset, count, expected));
      $display("offset %2d  clear header at start + %0d  drop count %0d", offset, CLEAR_NOMINAL + offset, count);

      for (int c = 0; c < CELLS; c++) queue_run(PARTITION, c, 0);
      partition_write(PARTITION, PARTITION_DROPS, 0);
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "drop_clear";
    fork
      begin
        #(WATCHDOG_MARGIN * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", WATCHDOG_MARGIN, test_name);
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
      "drop_clear": test_drop_clear();
      default:      fail($sformatf("unknown test %s", test_name));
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
