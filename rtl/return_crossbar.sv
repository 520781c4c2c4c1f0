// -----------------------------------------------------------------------------
// return_crossbar.sv
// Bank to partition crossbar and configuration word holding
// -----------------------------------------------------------------------------
module return_crossbar
  import timing_unit_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Issued refills
  input  logic [PARTITIONS-1:0]                    issued,
  input  logic [PARTITIONS-1:0][CELL_BITS-1:0]     issued_cell,
  input  logic [PARTITIONS-1:0][3:0]               issued_bank,
  input  logic [PARTITIONS-1:0]                    replay,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] run,
  output logic [PARTITIONS-1:0]                    skip,

  // Refill read data, high word over low word
  input  logic [3:0][63:0]                         refill_data,

  // Configuration words
  input  logic                                     config_load,
  input  logic [1:0]                               config_partition,
  input  logic [1:0]                               config_kind,
  input  logic [CELL_BITS-1:0]                     config_cell,
  input  logic [24:0]                              config_payload,
  output logic                                     config_done,

  // Return bus slots of the partitions
  output logic [PARTITIONS*RETURN_BITS-1:0]        return_bus
);

  // Holding register
  logic                  hold_valid;
  logic [1:0]            hold_partition;
  logic [1:0]            hold_kind;
  logic [CELL_BITS-1:0]  hold_cell;
  logic [24:0]           hold_payload;
  logic [2:0]            hold_wait;
  logic [PARTITIONS-1:0] take_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_wait   <= 3'd0;
      config_done <= 1'b0;
    end else begin
      if (config_load) begin
        hold_valid <= 1'b1;
        hold_wait  <= 3'd0;
      end else if (|take_config) begin
        hold_valid <= 1'b0;
      end else if (hold_valid) begin
        hold_wait <= hold_wait + 3'd1;
      end
      config_done <= |take_config;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      hold_partition <= config_partition;
      hold_kind      <= config_kind;
      hold_cell      <= config_cell;
      hold_payload   <= config_payload;
    end
  end

  // Crossbar stage per partition
  // Refill data cannot wait, so it takes the slot and the configuration word
  // waits. A word that has waited three cycles behind a refill holds back
  // the partition's next issue, which frees the slot after four.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic                 read_valid;
    logic [CELL_BITS-1:0] read_cell;
    logic [3:0]           read_bank;
    logic                 read_replay;
    logic                 queue_running;
    logic                 deliver;
    logic                 config_here;
    logic [3:0]           bank_select;
    logic [1:0]           refill_kind;
    logic [63:0]          payload;
    logic                 slot_valid;
    logic [1:0]           slot_kind;
    logic [CELL_BITS-1:0] slot_cell;
    logic [63:0]          slot_payload;

    // SRAM read stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= issued[p];
      end
    end

    always_ff @(posedge clk) begin
      read_cell   <= issued_cell[p];
      read_replay <= replay[p];
      read_bank   <= issued_bank[p];
    end

    // Refills of a stopped queue are dropped here
    always_comb begin
      queue_running = 1'b0;
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        queue_running = queue_running | (run[p][c] && read_cell == CELL_BITS'(c));
      end
    end

    assign deliver        = read_valid && queue_running;
    assign config_here    = hold_valid && hold_partition == 2'(p);
    assign take_config[p] = config_here && !deliver;
    assign bank_select    = read_bank & {4{deliver}};
    assign skip[p]        = config_here && hold_wait == 3'd3 && read_valid;
    assign refill_kind    = read_replay ? RETURN_DESCRIPTOR_WRAP : RETURN_DESCRIPTOR;

    // The SRAM drives unknown data where no read was issued, so every bank
    // term is gated by its registered select.
    always_comb begin
      payload = {39'd0, hold_payload} & {64{take_config[p]}};
      for (int b = 0; b < 4; b++) begin
        payload = payload | (refill_data[b] & {64{bank_select[b]}});
      end
    end

    // Crossbar register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= 1'b0;
        slot_kind  <= 2'd0;
        slot_cell  <= '0;
      end else begin
        slot_valid <= deliver || take_config[p];
        slot_kind  <= (refill_kind & {2{deliver}}) | (hold_kind & {2{take_config[p]}});
        slot_cell  <= (read_cell & {CELL_BITS{deliver}}) | (hold_cell & {CELL_BITS{take_config[p]}});
      end
    end

    always_ff @(posedge clk) begin
      slot_payload <= payload;
    end

    assign return_bus[p*RETURN_BITS +: RETURN_BITS] = {slot_valid, slot_kind, slot_cell, slot_payload};
  end

  // Configuration word bounds
  assert property (@(posedge clk) disable iff (!rst_n)
    !hold_valid || hold_wait <= 3'd4);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(config_load && hold_valid));

endmodule
