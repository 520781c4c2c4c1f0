// -----------------------------------------------------------------------------
// time_wrap_tb.sv
// Time starts half the time range away
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module time_wrap_tb;

  import timing_unit_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Opcodes and response kinds
  localparam logic [3:0] DESCRIPTOR_WRITE = 4'h1;
  localparam logic [3:0] QUEUE_WRITE      = 4'h3;
  localparam logic [3:0] QUEUE_RUN        = 4'h5;
  localparam logic [3:0] PARTITION_WRITE  = 4'h6;

  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;

  // Partition registers
  localparam int CHANNEL_ENABLE = 8'h00;
  localparam int EVENT_ENABLE   = 8'h05;

  // Start values one half of the time range from the base
  localparam logic [31:0] HALF_RANGE = 32'h8000_0000;

  // Pulse length, the lead of a start counted as past, and the offset of a
  // chained start beyond the half range
  localparam int DURATION     = 12;
  localparam int PAST_LEAD    = 1000;
  localparam int CHAIN_BEYOND = 100;

  // A start that counts as past rises at the cell's first compare, 10 edges
  // after the run bit's header on time_base_0 and 11 on time_base_1, whose
  // first compare is lost to the change of base. The bound leaves room for
  // a refill that waits for its bank.
  localparam int AT_ONCE = 40;

  // Cycles after the last run bit in which every channel is watched
  localparam int SETTLE = 4 * PAST_LEAD;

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

  // Returns at the falling edge after edge target
  task automatic wait_edge(int unsigned target);
    while (cycle < target) @(negedge clk);
  endtask

  // time_base_0 after edge n, and time_base_1 with PRESCALE 0
  function automatic logic [31:0] time_now();
    return cycle - 2;
  endfunction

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

  function automatic string edges_text(int unsigned list [$]);
    string text;
    text = "";
    foreach (list[i]) text = {text, $sformatf(" %0d", list[i])};
    return list.size() ? text : " none";
  endfunction

  // ===========================================================================
  // Host command stream
  // ===========================================================================

  // Word transfers are decided at the falling edge, where valid and ready
  // hold their values for the coming rising edge.
  int unsigned first_accept;

  task automatic send(input logic [31:0] words [$]);
    @(negedge clk);
    foreach (words[i]) begin
      host_cmd_valid = 1'b1;
      host_cmd_data  = words[i];
      while (host_cmd_ready !== 1'b1) @(negedge clk);
      if (i == 0) first_accept = cycle + 1;
      @(negedge clk);
    end
    host_cmd_valid = 1'b0;
    host_cmd_data  = '0;
  endtask

  // ===========================================================================
  // Response stream
  // ===========================================================================

  int          responses;
  int          data_left;
  logic [31:0] last_header;

  always @(negedge clk) begin
    logic [31:0] word;
    if (rst_n && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      word = host_rsp_data;
      if (data_left > 0) begin
        data_left--;
        if (data_left == 0) responses++;
      end else if (word[31:28] != RESPONSE_EVENT) begin
        last_header = word;
        data_left   = word[31:28] == RESPONSE_READ ? 1 : 0;
        if (data_left == 0) responses++;
      end
    end
  end

  // Sends a packet and waits for its ACK
  task automatic command(input logic [31:0] words [$]);
    int waited;
    int answered;
    answered = responses;
    send(words);
    while (responses == answered) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("command %08x: no response within 2000 cycles", words[0]));
        return;
      end
    end
    if (last_header[27:24] !== words[0][31:28] || last_header[31:28] === 4'hF)
      fail($sformatf("command %08x answered with %08x", words[0], last_header));
  endtask

  // ===========================================================================
  // Packets
  // ===========================================================================

  function automatic logic [31:0] queue_header(logic [3:0] opcode, int partition, int cell_number);
    return {opcode, 5'd0, 2'(partition), 5'(cell_number), 16'd0};
  endfunction

  function automatic logic [63:0] descriptor(logic [31:0] start, int base, int channel, bit chain);
    return {chain, 1'b0, 4'(channel), 2'(base), 24'(DURATION), start};
  endfunction

  task automatic partition_write(int partition, int address, int data);
    command('{{PARTITION_WRITE, 2'd0, 2'(partition), 8'(address), 16'(data)}});
  endtask

  task automatic queue_run(int partition, int cell_number, bit run);
    command('{queue_header(QUEUE_RUN, partition, cell_number) | 32'(run)});
  endtask

  // Queues of partition p lie in bank p, sixteen entries to a cell
  task automatic load_cell(int partition, int cell_number, logic [63:0] list [$]);
    foreach (list[i])
      command('{{DESCRIPTOR_WRITE, 18'd0, 2'(partition), 8'(16 * cell_number + i)}, list[i][31:0], list[i][63:32]});
    command('{queue_header(QUEUE_WRITE, partition, cell_number),
              {14'd0, 2'(partition), 8'(16 * cell_number + list.size() - 1), 8'(16 * cell_number)}});
  endtask

  task automatic stop_cells();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) queue_run(p, c, 0);
  endtask

  // ===========================================================================
  // Test: starts half the time range away
  // ===========================================================================

  // Every cell of every partition, on time_base_0 in even cells and
  // time_base_1 in odd ones. In the first round each cell holds a start
  // 2^31 ticks beyond the base at its load, which stays ahead for the whole
  // run, so no channel may rise. In the second round each cell holds three
  // descriptors:
  //   past    a start 2^31 + PAST_LEAD ticks beyond the base at its load,
  //           which counts as past and rises at the first compare
  //   beyond  chained, offset 2^31 + CHAIN_BEYOND, past as well, so it rises
  //           one cycle after the first pulse falls
  //   ahead   chained, offset 2^31 - 1, which never rises in the run
  // A compare that judges the low 31 bits alone starts the first round's
  // cells at once, the past start PAST_LEAD cycles late, the beyond start
  // CHAIN_BEYOND cycles late, and the ahead start at once.
  int unsigned run_edge [PARTITIONS][COMPARE_CELLS];

  task automatic run_all();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        queue_run(p, c, 1);
        run_edge[p][c] = first_accept;
      end
  endtask

  task automatic round_ahead();
    clear_channels();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        load_cell(p, c, '{descriptor(time_now() + HALF_RANGE, c % 2, c, 0)});
    run_all();
    wait_edge(cycle + SETTLE);

    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++)
        check(rises[16 * p + c].size() == 0,
              $sformatf("ahead: partition %0d cell %0d rose at%s, run at %0d", p, c,
                        edges_text(rises[16 * p + c]), run_edge[p][c]));
    stop_cells();
  endtask

  task automatic round_past();
    int          i;
    int unsigned first_fall;

    clear_channels();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        load_cell(p, c, '{descriptor(time_now() + HALF_RANGE + PAST_LEAD, c % 2, c, 1),
                          descriptor(HALF_RANGE + CHAIN_BEYOND, c % 2, c, 1),
                          descriptor(HALF_RANGE - 1, c % 2, c, 0)});
        queue_run(p, c, 1);
        run_edge[p][c] = first_accept;
      end
    wait_edge(cycle + SETTLE);

    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        i = 16 * p + c;
        checks++;
        if (rises[i].size() != 2 || falls[i].size() != 2) begin
          fail($sformatf("past: partition %0d cell %0d rose at%s and fell at%s, run at %0d", p, c,
                         edges_text(rises[i]), edges_text(falls[i]), run_edge[p][c]));
          continue;
        end
        first_fall = rises[i][0] + DURATION;
        check(rises[i][0] > run_edge[p][c] && rises[i][0] <= run_edge[p][c] + AT_ONCE,
              $sformatf("past: partition %0d cell %0d rose at %0d, run at %0d", p, c, rises[i][0],
                        run_edge[p][c]));
        check(falls[i][0] == first_fall && rises[i][1] == first_fall + 1 &&
              falls[i][1] == first_fall + 1 + DURATION,
              $sformatf("past: partition %0d cell %0d rose at%s and fell at%s", p, c, edges_text(rises[i]),
                        edges_text(falls[i])));
      end
    stop_cells();
  endtask

  task automatic test_half_range();
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_write(p, CHANNEL_ENABLE, 16'hFFFF);
      partition_write(p, EVENT_ENABLE, 0);
    end
    round_ahead();
    round_past();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "half_range";
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", WATCHDOG_CYCLES, test_name);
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
      "half_range": test_half_range();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_edge(cycle + 20);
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
