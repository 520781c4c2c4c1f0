// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of a level's netlist
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP_LEVEL
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif

  // Shift clock, 25 MHz
  localparam time PERIOD = 40ns;

  logic              clk     = 1'b0;
  logic              rst_n   = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int errors  [CHAINS];
  int first_error [CHAINS];

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------

`ifdef SCAN_TOP_LEVEL
  timing_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_cmd_valid (1'b0),
    .host_cmd_ready (),
    .host_cmd_data  ('0),
    .host_rsp_valid (),
    .host_rsp_ready (1'b0),
    .host_rsp_data  (),
    .crank_in       (1'b0),
    .cam_in         ('0),
    .channel_out    (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  compare_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .partition_index ('0),
    .base_in         ('0),
    .return_in       ('0),
    .request_out     (),
    .event_out       (),
    .base_out        (),
    .return_out      (),
    .request_in      ('0),
    .event_in        ('0),
    .channel_out     ()
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Bit that enters a chain in a cycle: a chain length each of zeros, ones, a
  // walking one and a walking zero, then zeros.
  function automatic logic pattern(int length, int cycle);
    int phase  = cycle / length;
    int offset = cycle % length;
    case (phase)
      1:       return 1'b1;
      2:       return offset == 0;
      3:       return offset != 0;
      default: return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // A bit driven at a falling edge leaves the chain a chain length of rising
  // edges later, and is read at the falling edge after the last one.
  initial begin
    string chain_file;
    int    file;
    int    longest;
    int    failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE with the chain lengths");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", chain_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $fatal(1, "no length for chain %0d in %s", chain, chain_file);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      errors[chain] = 0;
    end
    $fclose(file);

    for (int cycle = 0; cycle < 5 * longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]
            && scan_out[chain] !== pattern(lengths[chain], cycle - lengths[chain])) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
          end
          errors[chain]++;
        end
        scan_in[chain] = pattern(lengths[chain], cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, PASS", chain, lengths[chain]);
      end else begin
        $display("chain %0d: %0d flops, FAIL, %0d wrong bits from cycle %0d", chain, lengths[chain],
                 errors[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, 5 * longest);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
