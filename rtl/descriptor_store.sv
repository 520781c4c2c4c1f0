// -----------------------------------------------------------------------------
// descriptor_store.sv
// Descriptor banks, queue table, refill path and crossbar
// -----------------------------------------------------------------------------
module descriptor_store
  import timing_unit_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Partition buses
  input  logic [PARTITIONS*REQUEST_BITS-1:0] request_bus,
  output logic [PARTITIONS*RETURN_BITS-1:0]  return_bus,

  // Descriptor access
  input  logic                               descriptor_request,
  input  logic                               descriptor_write,
  input  logic [1:0]                         descriptor_bank,
  input  logic [7:0]                         descriptor_address,
  input  logic [63:0]                        descriptor_write_data,
  output logic                               descriptor_done,
  output logic [63:0]                        descriptor_read_data,

  // Queue access
  input  logic                               queue_write,
  input  logic                               run_write,
  input  logic [1:0]                         queue_partition,
  input  logic [CELL_BITS-1:0]               queue_cell,
  input  logic [7:0]                         queue_base,
  input  logic [7:0]                         queue_last,
  input  logic [1:0]                         queue_bank,
  input  logic                               queue_run,
  output logic [31:0]                        queue_read_data,

  // Configuration words
  input  logic                               config_request,
  input  logic [1:0]                         config_partition,
  input  logic [1:0]                         config_kind,
  input  logic [CELL_BITS-1:0]               config_cell,
  input  logic [24:0]                        config_payload,
  output logic                               config_done
);

  // Queue table
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      pending;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      run;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][1:0] bank;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] base;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] last_address;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] address;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      wrapped;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      advance;
  logic [PARTITIONS-1:0][7:0]                    advance_address;
  logic [PARTITIONS-1:0]                         advance_wrapped;

  queue_table u_queue_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_bus      (request_bus),
    .host_queue_write (queue_write),
    .host_run_write   (run_write),
    .host_partition   (queue_partition),
    .host_cell        (queue_cell),
    .host_base        (queue_base),
    .host_last        (queue_last),
    .host_bank        (queue_bank),
    .host_run         (queue_run),
    .host_read_data   (queue_read_data),
    .advance          (advance),
    .advance_address  (advance_address),
    .advance_wrapped  (advance_wrapped),
    .pending          (pending),
    .run              (run),
    .bank             (bank),
    .base             (base),
    .last_address     (last_address),
    .address          (address),
    .wrapped          (wrapped)
  );

  // Host port registers
  logic        port_valid;
  logic        port_write;
  logic [1:0]  port_bank;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic        port_collision;
  logic        port_held;
  logic        port_accepted;
  logic        read_waiting;
  logic [3:0]  host_enable;
  logic [3:0]  bank_closed;

  // Refill issue
  logic [PARTITIONS-1:0]                skip;
  logic [3:0]                           refill_enable;
  logic [3:0][7:0]                      refill_address;
  logic [PARTITIONS-1:0]                issued;
  logic [PARTITIONS-1:0][CELL_BITS-1:0] issued_cell;
  logic [PARTITIONS-1:0][3:0]           issued_bank;
  logic [PARTITIONS-1:0]                replay;

  refill_arbiter u_refill_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending         (pending),
    .run             (run),
    .bank            (bank),
    .base            (base),
    .last_address    (last_address),
    .address         (address),
    .wrapped         (wrapped),
    .advance         (advance),
    .advance_address (advance_address),
    .advance_wrapped (advance_wrapped),
    .skip            (skip),
    .bank_closed     (bank_closed),
    .host_bank       (port_bank),
    .host_address    (port_address),
    .host_collision  (port_collision),
    .refill_enable   (refill_enable),
    .refill_address  (refill_address),
    .issued          (issued),
    .issued_cell     (issued_cell),
    .issued_bank     (issued_bank),
    .replay          (replay)
  );

  // Host port
  // A host write to the word that a refill reads at the same edge is held
  // for one cycle, so the refill returns the old descriptor. The held write
  // closes its bank to refills in the next cycle, so it never waits longer.
  assign port_held     = port_write && port_collision;
  assign port_accepted = port_valid && !port_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid      <= 1'b0;
      read_waiting    <= 1'b0;
      descriptor_done <= 1'b0;
      bank_closed     <= 4'd0;
    end else begin
      if (descriptor_request) begin
        port_valid <= 1'b1;
      end else if (port_accepted) begin
        port_valid <= 1'b0;
      end
      read_waiting    <= port_accepted && !port_write;
      descriptor_done <= (port_accepted && port_write) || read_waiting;
      for (int b = 0; b < 4; b++) begin
        bank_closed[b] <= port_valid && port_held && port_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_request) begin
      port_write   <= descriptor_write;
      port_bank    <= descriptor_bank;
      port_address <= descriptor_address;
      port_data    <= descriptor_write_data;
    end
  end

  // Banks
  logic [3:0][63:0] host_read_data;
  logic [3:0][63:0] refill_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign host_enable[b] = port_accepted && port_bank == 2'(b);

    descriptor_ram u_low_word (
      .clk              (clk),
      .host_enable      (host_enable[b]),
      .host_write       (port_write),
      .host_address     (port_address),
      .host_write_data  (port_data[31:0]),
      .host_read_data   (host_read_data[b][31:0]),
      .refill_enable    (refill_enable[b]),
      .refill_address   (refill_address[b]),
      .refill_read_data (refill_data[b][31:0])
    );

    descriptor_ram u_high_word (
      .clk              (clk),
      .host_enable      (host_enable[b]),
      .host_write       (port_write),
      .host_address     (port_address),
      .host_write_data  (port_data[63:32]),
      .host_read_data   (host_read_data[b][63:32]),
      .refill_enable    (refill_enable[b]),
      .refill_address   (refill_address[b]),
      .refill_read_data (refill_data[b][63:32])
    );
  end

  always_ff @(posedge clk) begin
    if (read_waiting) begin
      descriptor_read_data <= host_read_data[port_bank];
    end
  end

  // Crossbar
  return_crossbar u_return_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .issued           (issued),
    .issued_cell      (issued_cell),
    .issued_bank      (issued_bank),
    .replay           (replay),
    .run              (run),
    .skip             (skip),
    .refill_data      (refill_data),
    .config_load      (config_request),
    .config_partition (config_partition),
    .config_kind      (config_kind),
    .config_cell      (config_cell),
    .config_payload   (config_payload),
    .config_done      (config_done),
    .return_bus       (return_bus)
  );

endmodule
