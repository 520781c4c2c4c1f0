// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Unknown control outputs of the RTL after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam int PARTITIONS   = 4;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES   = 400;
  localparam int TOOTH_CYCLES = 24;
  localparam int SHOWN        = 5;

  // ===========================================================================
  // Clock, reset and ports
  // ===========================================================================

  // Every input is known from time 0, and rst_n is asserted from time 0.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_cmd_valid = 1'b0;
  logic [31:0] host_cmd_data = '0;
  logic        host_cmd_ready;
  logic        host_rsp_valid;
  logic        host_rsp_ready = 1'b1;
  logic [31:0] host_rsp_data;
  logic        crank_in = 1'b0;
  logic [1:0]  cam_in = 2'b00;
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
    .crank_in       (crank_in),
    .cam_in         (cam_in),
    .channel_out    (channel_out),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  `include "host_commands.svh"

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Valid bits of the four slots of each partition's request and event buses
  logic [PARTITIONS-1:0][3:0] request_valid;
  logic [PARTITIONS-1:0][3:0] event_valid;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign request_valid[0][slot] = dut.u_partition_0.request_out[8 * slot + 7];
    assign request_valid[1][slot] = dut.u_partition_1.request_out[8 * slot + 7];
    assign request_valid[2][slot] = dut.u_partition_2.request_out[8 * slot + 7];
    assign request_valid[3][slot] = dut.u_partition_3.request_out[8 * slot + 7];
    assign event_valid[0][slot]   = dut.u_partition_0.event_out[24 * slot + 23];
    assign event_valid[1][slot]   = dut.u_partition_1.event_out[24 * slot + 23];
    assign event_valid[2][slot]   = dut.u_partition_2.event_out[24 * slot + 23];
    assign event_valid[3][slot]   = dut.u_partition_3.event_out[24 * slot + 23];
  end

  // Checked at every falling edge, from the first one, where the asserted
  // reset has already cleared the registers.
  int cycles;
  int unknown;
  int samples;

  always @(negedge clk) begin
    string names;
    names = "";
    if ($isunknown(host_cmd_ready)) names = {names, " host_cmd_ready"};
    if ($isunknown(host_rsp_valid)) names = {names, " host_rsp_valid"};
    if ($isunknown(channel_out))    names = {names, " channel_out"};
    if ($isunknown(request_valid))  names = {names, " request valid"};
    if ($isunknown(event_valid))    names = {names, " event valid"};
    samples++;
    if (names != "") begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("%0.1f ns, rst_n %b: unknown%s", $realtime, rst_n, names);
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Teeth at a steady rate, without a gap
  always begin
    repeat (TOOTH_CYCLES) @(posedge clk);
    crank_in <= ~crank_in;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  int    summary;
  string summary_file;

  initial begin
    logic [31:0] data;
    string       line;

    if ($value$plusargs("summary=%s", summary_file)) begin
      summary = $fopen(summary_file, "w");
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);

    // Generator on, a pulse that starts at once on partition 2, its channel
    // enabled, and a status read
    control_write(8'h00, 32'h0000_0201);
    descriptor_write(2, 8'h20, descriptor_of(32'd0, 24'd12, 2'd0, 4'd3));
    queue_write(2, 3, 2, 8'h20, 0);
    partition_write(2, 8'h00, 16'h0008);
    queue_run(2, 3, 1'b1);
    control_read(8'h06, data);

    while (cycles < RUN_CYCLES) begin
      @(posedge clk);
    end

    line = $sformatf("%-4s  %-16s  %0d of %0d samples with an unknown control output, %0d cycles, %0d command errors",
                     unknown == 0 && command_errors == 0 ? "PASS" : "FAIL", "control outputs",
                     unknown, samples, cycles, command_errors);
    $display("%s", line);
    if (summary) begin
      $fdisplay(summary, "%s", line);
      $fclose(summary);
    end
    if (unknown != 0 || command_errors != 0) begin
      $error("unknown control outputs or failed commands");
    end
    $finish;
  end

endmodule
