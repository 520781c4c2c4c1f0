// -----------------------------------------------------------------------------
// collision_cover.sv
// Cover points on the collision conditions, bound into the design
// -----------------------------------------------------------------------------

package collision_cover_pkg;

  typedef enum int {
    BANK_SHARED,
    CELLS_WAITING,
    WRITE_HELD,
    ENTRY_WRITTEN,
    DISCARDED,
    ON_RETURN_BUS,
    CONFIG_SKIP,
    REQUEST_DROPPED,
    READ_FIRST,
    RESPONSE_FIRST,
    READ_AFTER_WRITE,
    ISSUE_AFTER_WRITE,
    POINTS
  } point_t;

  int hits [POINTS];
  int attached;

  function automatic string row_of(point_t point);
    case (point)
      BANK_SHARED:       return "1";
      CELLS_WAITING:     return "2";
      WRITE_HELD:        return "3";
      ENTRY_WRITTEN:     return "4";
      DISCARDED:         return "5a";
      ON_RETURN_BUS:     return "5b";
      CONFIG_SKIP:       return "6";
      REQUEST_DROPPED:   return "7";
      READ_FIRST:        return "8";
      RESPONSE_FIRST:    return "9";
      READ_AFTER_WRITE:  return "10a";
      default:           return "10b";
    endcase
  endfunction

  function automatic string text_of(point_t point);
    case (point)
      BANK_SHARED:       return "two partitions request one bank";
      CELLS_WAITING:     return "several cells wait at a pick";
      WRITE_HELD:        return "host write held by a refill read";
      ENTRY_WRITTEN:     return "queue write meets its refill issue";
      DISCARDED:         return "refill read for a stopped queue";
      ON_RETURN_BUS:     return "descriptor on the bus, queue stopped";
      CONFIG_SKIP:       return "refill issue skipped for a word";
      REQUEST_DROPPED:   return "request for a stopped queue";
      READ_FIRST:        return "read data ahead of a full slot";
      RESPONSE_FIRST:    return "response ahead of waiting events";
      READ_AFTER_WRITE:  return "refill reads the word just written";
      default:           return "refill issued after its entry write";
    endcase
  endfunction

endpackage

// =============================================================================
// Bank and cell arbitration
// =============================================================================

module refill_arbiter_cover
  import timing_unit_pkg::*;
  import collision_cover_pkg::*;
(
  input logic                                     clk,
  input logic                                     rst_n,
  input logic [3:0][PARTITIONS-1:0]               bank_request,
  input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] pending,
  input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] pick_cell,
  input logic [PARTITIONS-1:0]                    pick_free
);

  initial attached++;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if ($countones(bank_request[b]) >= 2) hits[BANK_SHARED]++;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (pick_free[p] && $countones(pending[p] & ~pick_cell[p]) >= 2) hits[CELLS_WAITING]++;
      end
    end
  end

endmodule

// =============================================================================
// Store, queue table and crossbar
// =============================================================================

module descriptor_store_cover
  import timing_unit_pkg::*;
  import collision_cover_pkg::*;
(
  input logic                                     clk,
  input logic                                     rst_n,
  input logic                                     port_valid,
  input logic                                     port_write,
  input logic                                     port_held,
  input logic                                     port_accepted,
  input logic [1:0]                               port_bank,
  input logic [7:0]                               port_address,
  input logic [3:0]                               refill_enable,
  input logic [3:0][7:0]                          refill_address,
  input logic                                     queue_write,
  input logic [1:0]                               queue_partition,
  input logic [CELL_BITS-1:0]                     queue_cell,
  input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] advance,
  input logic [PARTITIONS-1:0]                    issued,
  input logic [PARTITIONS-1:0][CELL_BITS-1:0]     issued_cell,
  input logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] run,
  input logic [PARTITIONS-1:0]                    skip,
  input logic [PARTITIONS*REQUEST_BITS-1:0]       request_bus,
  input logic [PARTITIONS*RETURN_BITS-1:0]        return_bus
);

  initial attached++;

  // Refills in the SRAM read stage, as the crossbar registers them
  logic [PARTITIONS-1:0]                read_valid;
  logic [PARTITIONS-1:0][CELL_BITS-1:0] read_cell;

  // Host accesses of the last edge
  logic                                 word_written;
  logic [1:0]                           written_bank;
  logic [7:0]                           written_address;
  logic                                 entry_written;
  logic [1:0]                           entry_partition;
  logic [CELL_BITS-1:0]                 entry_cell;

  function automatic logic running(logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] bits, int p,
                                   logic [CELL_BITS-1:0] cell_number);
    return cell_number < COMPARE_CELLS && bits[p][cell_number];
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (port_valid && port_held) hits[WRITE_HELD]++;

      if (queue_write && queue_cell < COMPARE_CELLS && advance[queue_partition][queue_cell]) hits[ENTRY_WRITTEN]++;

      for (int p = 0; p < PARTITIONS; p++) begin
        logic [RETURN_BITS-1:0]  slot;
        logic [REQUEST_BITS-1:0] request;
        slot    = return_bus[p*RETURN_BITS +: RETURN_BITS];
        request = request_bus[p*REQUEST_BITS +: REQUEST_BITS];
        if (read_valid[p] && !running(run, p, read_cell[p])) hits[DISCARDED]++;
        if (slot[RETURN_VALID] && !slot[RETURN_KIND + 1] && !running(run, p, slot[RETURN_CELL +: CELL_BITS]))
          hits[ON_RETURN_BUS]++;
        if (request[REQUEST_VALID] && request[REQUEST_KIND +: 2] == REQUEST_REFILL &&
            !running(run, p, request[REQUEST_CELL +: CELL_BITS]))
          hits[REQUEST_DROPPED]++;
      end

      if (|skip) hits[CONFIG_SKIP]++;

      if (word_written && refill_enable[written_bank] && refill_address[written_bank] == written_address)
        hits[READ_AFTER_WRITE]++;
      if (entry_written && entry_cell < COMPARE_CELLS && advance[entry_partition][entry_cell])
        hits[ISSUE_AFTER_WRITE]++;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= '0;
      word_written  <= 1'b0;
      entry_written <= 1'b0;
    end else begin
      read_valid    <= issued;
      word_written  <= port_accepted && port_write;
      entry_written <= queue_write;
    end
  end

  always @(posedge clk) begin
    read_cell       <= issued_cell;
    written_bank    <= port_bank;
    written_address <= port_address;
    entry_partition <= queue_partition;
    entry_cell      <= queue_cell;
  end

endmodule

// =============================================================================
// Partition event bus and response stream
// =============================================================================

module event_arbiter_cover
  import timing_unit_pkg::*;
  import collision_cover_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     read_valid,
  input logic [COMPARE_CELLS-1:0] slot_valid
);

  initial attached++;

  always @(posedge clk) begin
    if (rst_n && read_valid && |slot_valid) hits[READ_FIRST]++;
  end

endmodule

module host_interface_cover
  import timing_unit_pkg::*;
  import collision_cover_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  response_taken,
  input logic [PARTITIONS-1:0] event_waiting
);

  initial attached++;

  always @(posedge clk) begin
    if (rst_n && response_taken && |event_waiting) hits[RESPONSE_FIRST]++;
  end

endmodule

// =============================================================================
// Reporter
// =============================================================================

// The testbench cannot see these counts, so they are printed when it asserts
// rst_n at the end of a run. A design read without its hierarchy (the mutant
// netlists) leaves the checkers unattached, and no count is then judged.
module collision_cover_report
  import collision_cover_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  string test_name;
  bit    running;
  int    required [$];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "shared_bank": required = '{BANK_SHARED, CELLS_WAITING};
      "host_write":  required = '{WRITE_HELD, READ_AFTER_WRITE};
      "queue_write": required = '{ENTRY_WRITTEN, ISSUE_AFTER_WRITE};
      "run_clear":   required = '{DISCARDED, ON_RETURN_BUS, REQUEST_DROPPED};
      "return_bus":  required = '{CONFIG_SKIP};
      "event_bus":   required = '{READ_FIRST, RESPONSE_FIRST};
      default:       required = '{};
    endcase
  end

  // A failed count ends the run at once, so that the failure is the last line
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (running) begin
        if (attached == 0) begin
          $display("collision cover points not attached, counts not taken");
        end else begin
          for (int point = 0; point < POINTS; point++) begin
            $display("collision row %-3s  %-38s  %0d hits", row_of(point_t'(point)), text_of(point_t'(point)),
                     hits[point]);
          end
          foreach (required[i]) begin
            if (hits[required[i]] == 0) begin
              $display("BENCH FAIL: collision row %s (%s) never hit", row_of(point_t'(required[i])),
                       text_of(point_t'(required[i])));
              $finish;
            end
          end
        end
      end
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

endmodule

// =============================================================================
// Binding
// =============================================================================

bind refill_arbiter refill_arbiter_cover u_collision_cover (
  .clk          (clk),
  .rst_n        (rst_n),
  .bank_request (bank_request),
  .pending      (pending),
  .pick_cell    (pick_cell),
  .pick_free    (pick_free)
);

bind descriptor_store descriptor_store_cover u_collision_cover (
  .clk             (clk),
  .rst_n           (rst_n),
  .port_valid      (port_valid),
  .port_write      (port_write),
  .port_held       (port_held),
  .port_accepted   (port_accepted),
  .port_bank       (port_bank),
  .port_address    (port_address),
  .refill_enable   (refill_enable),
  .refill_address  (refill_address),
  .queue_write     (queue_write),
  .queue_partition (queue_partition),
  .queue_cell      (queue_cell),
  .advance         (advance),
  .issued          (issued),
  .issued_cell     (issued_cell),
  .run             (run),
  .skip            (skip),
  .request_bus     (request_bus),
  .return_bus      (return_bus)
);

bind event_arbiter event_arbiter_cover u_collision_cover (
  .clk        (clk),
  .rst_n      (rst_n),
  .read_valid (read_valid),
  .slot_valid (slot_valid)
);

bind host_interface host_interface_cover u_collision_cover (
  .clk            (clk),
  .rst_n          (rst_n),
  .response_taken (response_taken),
  .event_waiting  (event_waiting)
);

bind timing_unit collision_cover_report u_collision_cover_report (
  .clk   (clk),
  .rst_n (rst_n)
);
