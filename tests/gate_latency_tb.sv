// -----------------------------------------------------------------------------
// gate_latency_tb.sv
// Base-bus and refill latency on the gate netlists
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gate_latency_tb;

  // Cycles of the Timing Unit Specification
  localparam int BASE_LATENCY   = 6;
  localparam int REFILL_CYCLES  = 7;
  localparam int REFILL_LIMIT   = 14;

  // Checks each compare register must pass, and a cell to refill in every
  // partition, whose queue lies in the partition's own bank
  localparam int LEAST_CHECKS   = 100;
  localparam int REFILL_CELL    = 5;
  localparam int REFILL_ADDRESS = 16;
  localparam int SETTLE_CYCLES  = 40;

  // ===========================================================================
  // Clock, reset and ports
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_cmd_valid = 1'b0;
  logic [31:0] host_cmd_data = '0;
  logic        host_cmd_ready;
  logic        host_rsp_valid;
  logic        host_rsp_ready = 1'b1;
  logic [31:0] host_rsp_data;
  logic [63:0] channel_out;
  logic [9:0]  scan_out;

  always #5 clk = ~clk;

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

  `include "probes.svh"
  `include "host_commands.svh"

  // ===========================================================================
  // Base bus latency
  // ===========================================================================

  // Cycle n is the time after edge n, counted from the release of rst_n, and
  // every register is sampled at the falling edge that follows.
  int          cycle;
  logic [31:0] generator_history [$];
  int          base_checks [PROBE_PARTITIONS][PROBE_CELLS];
  int          base_errors [PROBE_PARTITIONS][PROBE_CELLS];

  always @(negedge clk) begin
    if (rst_n) begin
      generator_history.push_back(generator_time);
      if (generator_history.size() > BASE_LATENCY) begin
        for (int partition = 0; partition < PROBE_PARTITIONS; partition++) begin
          for (int cell_number = 0; cell_number < PROBE_CELLS; cell_number++) begin
            logic [31:0] expected;
            expected = generator_history[generator_history.size() - 1 - BASE_LATENCY];
            if (compare_tag[partition][cell_number] === 2'd0 && !$isunknown(expected)) begin
              base_checks[partition][cell_number]++;
              if (compare_value[partition][cell_number] !== expected) begin
                base_errors[partition][cell_number]++;
                if (base_errors[partition][cell_number] == 1) begin
                  $display("cycle %0d: partition %0d cell %0d compare register %h, generator %0d cycles earlier %h",
                           cycle, partition, cell_number, compare_value[partition][cell_number], BASE_LATENCY, expected);
                end
              end
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Refill latency
  // ===========================================================================

  int   flag_cycle  [PROBE_PARTITIONS][PROBE_CELLS];
  int   load_cycle  [PROBE_PARTITIONS][PROBE_CELLS];
  logic last_flag   [PROBE_PARTITIONS][PROBE_CELLS];
  logic last_loaded [PROBE_PARTITIONS][PROBE_CELLS];

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    for (int partition = 0; partition < PROBE_PARTITIONS; partition++) begin
      for (int cell_number = 0; cell_number < PROBE_CELLS; cell_number++) begin
        if (refill_flag[partition][cell_number] === 1'b1 && last_flag[partition][cell_number] !== 1'b1) begin
          flag_cycle[partition][cell_number] = cycle;
        end
        if (prefetch_valid[partition][cell_number] === 1'b1 && last_loaded[partition][cell_number] !== 1'b1) begin
          load_cycle[partition][cell_number] = cycle;
        end
        last_flag[partition][cell_number]   = refill_flag[partition][cell_number];
        last_loaded[partition][cell_number] = prefetch_valid[partition][cell_number];
      end
    end
  end

  // ===========================================================================
  // Test
  // ===========================================================================

  int    summary;
  int    failures;
  string summary_file;

  task automatic report(input string status, input string name, input string figure);
    string line;
    line = $sformatf("%-4s  %-16s  %s", status, name, figure);
    if (status == "FAIL") begin
      failures++;
    end
    $display("%s", line);
    if (summary) begin
      $fdisplay(summary, "%s", line);
    end
  endtask

  initial begin
    logic [63:0] first;
    logic [63:0] second;
    int          latency;
    int          least;
    int          errors;
    int          refill_failures;
    string       figures;
    string       mismatches;

    if ($value$plusargs("summary=%s", summary_file)) begin
      summary = $fopen(summary_file, "w");
    end

    // Reset over three edges, with every input known
    cycle = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    for (int partition = 0; partition < PROBE_PARTITIONS; partition++) begin
      partition_write(partition, 8'h00, 16'hffff);
    end

    // One refill at a time, so that none meets contention. The first
    // descriptor waits for a start far ahead, so the second one stays in the
    // prefetch register.
    figures = "";
    refill_failures = 0;
    for (int partition = 0; partition < PROBE_PARTITIONS; partition++) begin
      first  = descriptor_of(32'h4000_0000, 24'd16, 2'd0, 4'(REFILL_CELL));
      second = descriptor_of(32'h4000_0100 + partition, 24'd16, 2'd0, 4'(REFILL_CELL));
      descriptor_write(partition, REFILL_ADDRESS, first);
      descriptor_write(partition, REFILL_ADDRESS + 1, second);
      queue_write(partition, REFILL_CELL, partition, REFILL_ADDRESS, 1);
      flag_cycle[partition][REFILL_CELL] = -1;
      load_cycle[partition][REFILL_CELL] = -1;
      queue_run(partition, REFILL_CELL, 1'b1);
      repeat (SETTLE_CYCLES) @(posedge clk);

      latency = load_cycle[partition][REFILL_CELL] - flag_cycle[partition][REFILL_CELL];
      if (flag_cycle[partition][REFILL_CELL] < 0 || load_cycle[partition][REFILL_CELL] < 0) begin
        refill_failures++;
        figures = {figures, $sformatf(" P%0d none", partition)};
      end else begin
        figures = {figures, $sformatf(" P%0d %0d", partition, latency)};
        if (latency > REFILL_LIMIT || latency != REFILL_CYCLES || prefetch[partition][REFILL_CELL] !== second) begin
          refill_failures++;
        end
        if (prefetch[partition][REFILL_CELL] !== second) begin
          $display("partition %0d cell %0d prefetch register %h, expected %h",
                   partition, REFILL_CELL, prefetch[partition][REFILL_CELL], second);
        end
      end
    end

    repeat (SETTLE_CYCLES) @(posedge clk);

    // Results
    least  = -1;
    errors = 0;
    for (int partition = 0; partition < PROBE_PARTITIONS; partition++) begin
      for (int cell_number = 0; cell_number < PROBE_CELLS; cell_number++) begin
        errors += base_errors[partition][cell_number];
        if (least < 0 || base_checks[partition][cell_number] < least) begin
          least = base_checks[partition][cell_number];
        end
      end
    end
    mismatches = "";
    for (int partition = 0; partition < PROBE_PARTITIONS; partition++) begin
      int count;
      count = 0;
      for (int cell_number = 0; cell_number < PROBE_CELLS; cell_number++) begin
        count += base_errors[partition][cell_number];
      end
      mismatches = {mismatches, $sformatf(" P%0d %0d", partition, count)};
    end
    report(errors == 0 && least >= LEAST_CHECKS ? "PASS" : "FAIL", "base latency",
           $sformatf("%0d compare registers against the generator register %0d cycles earlier, at least %0d checks each (%0d required), mismatches:%s",
                     PROBE_PARTITIONS * PROBE_CELLS, BASE_LATENCY, least, LEAST_CHECKS, mismatches));
    report(refill_failures == 0 ? "PASS" : "FAIL", "refill latency",
           $sformatf("cell %0d, refill flag to prefetch register in cycles:%s (expected %0d, limit %0d)",
                     REFILL_CELL, figures, REFILL_CYCLES, REFILL_LIMIT));
    report(command_errors == 0 ? "PASS" : "FAIL", "host commands",
           $sformatf("%0d responses wrong or missing", command_errors));

    if (summary) begin
      $fclose(summary);
    end
    if (failures) begin
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
