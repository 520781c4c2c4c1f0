// -----------------------------------------------------------------------------
// refill_arbiter.sv
// Cell pick, bank arbitration and refill addresses
// -----------------------------------------------------------------------------
module refill_arbiter
  import timing_unit_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // Queue table
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      pending,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      run,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][1:0] bank,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] base,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] last_address,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] address,
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      wrapped,

  // Issued refills and their index advance
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      advance,
  output logic [PARTITIONS-1:0][7:0]                    advance_address,
  output logic [PARTITIONS-1:0]                         advance_wrapped,

  // Issue held back for a waiting configuration word
  input  logic [PARTITIONS-1:0]                         skip,

  // Bank closed for one cycle behind a held host write
  input  logic [3:0]                                    bank_closed,

  // Host port word read by a refill in this cycle
  input  logic [1:0]                                    host_bank,
  input  logic [7:0]                                    host_address,
  output logic                                          host_collision,

  // Refill port of each bank
  output logic [3:0]                                    refill_enable,
  output logic [3:0][7:0]                               refill_address,

  // Refills issued in this cycle
  output logic [PARTITIONS-1:0]                         issued,
  output logic [PARTITIONS-1:0][CELL_BITS-1:0]          issued_cell,
  output logic [PARTITIONS-1:0][3:0]                    issued_bank,
  output logic [PARTITIONS-1:0]                         replay
);

  // Round-robin helpers
  // The result marks every bit above the lowest set bit of the vector. The
  // cells are taken in groups of four, so that no term runs through more
  // than a group and the group flags.
  localparam int CELL_GROUPS = (COMPARE_CELLS + 3) / 4;

  function automatic logic [COMPARE_CELLS-1:0] above_lowest_cell(
    input logic [COMPARE_CELLS-1:0] vector
  );
    logic [4*CELL_GROUPS-1:0] padded;
    logic [CELL_GROUPS-1:0]   group_any;
    logic [CELL_GROUPS-1:0]   lower_groups;
    logic [4*CELL_GROUPS-1:0] result;
    padded = (4*CELL_GROUPS)'(vector);
    for (int g = 0; g < CELL_GROUPS; g++) begin
      group_any[g] = |padded[4*g +: 4];
    end
    for (int g = 0; g < CELL_GROUPS; g++) begin
      lower_groups[g] = |(group_any & CELL_GROUPS'((1 << g) - 1));
    end
    for (int g = 0; g < CELL_GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        result[4*g + k] = lower_groups[g] || |(padded[4*g +: 4] & 4'((1 << k) - 1));
      end
    end
    return result[COMPARE_CELLS-1:0];
  endfunction

  function automatic logic [PARTITIONS-1:0] above_lowest_partition(
    input logic [PARTITIONS-1:0] vector
  );
    logic [PARTITIONS-1:0] result;
    for (int p = 0; p < PARTITIONS; p++) begin
      result[p] = |(vector & PARTITIONS'((1 << p) - 1));
    end
    return result;
  endfunction

  // Pick registers
  // Each partition holds its chosen cell for one cycle of bank arbitration.
  // The entry is read live in that cycle, so a host write before the issue
  // is always seen. A cell that loses its bank stays and tries again, and
  // its pending bit is cleared only at the issue.
  logic [PARTITIONS-1:0]                    pick_valid;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] pick_cell;
  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0] cell_priority;
  logic [PARTITIONS-1:0]                    pick_free;
  logic [PARTITIONS-1:0]                    granted;
  logic [PARTITIONS-1:0][3:0]               pick_bank;
  logic [PARTITIONS-1:0]                    pick_running;
  logic [PARTITIONS-1:0][7:0]               pick_address;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_pick
    logic [COMPARE_CELLS-1:0] waiting;
    logic [COMPARE_CELLS-1:0] favoured;
    logic [COMPARE_CELLS-1:0] favoured_above;
    logic [COMPARE_CELLS-1:0] waiting_above;
    logic [COMPARE_CELLS-1:0] choice;
    logic [COMPARE_CELLS-1:0] choice_above;
    logic [CELL_BITS-1:0]     cell_number;
    logic [7:0]               entry_base;
    logic [7:0]               entry_last;
    logic                     entry_wrapped;
    logic                     at_last;

    // Round robin over the pending cells
    assign waiting        = pending[p] & ~pick_cell[p];
    assign favoured       = waiting & cell_priority[p];
    assign favoured_above = above_lowest_cell(favoured);
    assign waiting_above  = above_lowest_cell(waiting);
    assign choice         = |favoured ? favoured & ~favoured_above : waiting & ~waiting_above;
    assign choice_above   = |favoured ? favoured_above : waiting_above;

    // A stopped queue leaves the register without an issue
    assign pick_free[p] = !pick_valid[p] || granted[p] || !pick_running[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_valid[p]    <= 1'b0;
        pick_cell[p]     <= '0;
        cell_priority[p] <= '1;
      end else if (pick_free[p]) begin
        pick_valid[p] <= |waiting;
        pick_cell[p]  <= choice;
        if (|waiting) begin
          cell_priority[p] <= choice_above;
        end
      end
    end

    // Live entry of the held cell
    always_comb begin
      pick_bank[p]    = 4'd0;
      pick_running[p] = 1'b0;
      pick_address[p] = 8'd0;
      cell_number     = '0;
      entry_base      = 8'd0;
      entry_last      = 8'd0;
      entry_wrapped   = 1'b0;
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        for (int b = 0; b < 4; b++) begin
          pick_bank[p][b] = pick_bank[p][b] | (pick_cell[p][c] && bank[p][c] == 2'(b));
        end
        pick_running[p] = pick_running[p] | (pick_cell[p][c] && run[p][c]);
        pick_address[p] = pick_address[p] | (address[p][c] & {8{pick_cell[p][c]}});
        cell_number     = cell_number | (CELL_BITS'(c) & {CELL_BITS{pick_cell[p][c]}});
        entry_base      = entry_base | (base[p][c] & {8{pick_cell[p][c]}});
        entry_last      = entry_last | (last_address[p][c] & {8{pick_cell[p][c]}});
        entry_wrapped   = entry_wrapped | (wrapped[p][c] && pick_cell[p][c]);
      end
    end

    // Index advance and replay mark
    assign at_last            = pick_address[p] == entry_last;
    assign advance[p]         = pick_cell[p] & {COMPARE_CELLS{granted[p]}};
    assign advance_address[p] = at_last ? entry_base : pick_address[p] + 8'd1;
    assign advance_wrapped[p] = entry_wrapped || at_last;

    assign issued[p]      = granted[p];
    assign issued_cell[p] = cell_number;
    assign replay[p]      = entry_wrapped && pick_address[p] == entry_base;
  end

  // Per-bank arbitration
  logic [3:0][PARTITIONS-1:0] bank_request;
  logic [3:0][PARTITIONS-1:0] bank_priority;
  logic [3:0][PARTITIONS-1:0] bank_grant;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [PARTITIONS-1:0] favoured;
    logic [PARTITIONS-1:0] first_favoured;
    logic [PARTITIONS-1:0] first_request;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_request
      assign bank_request[b][p] = pick_valid[p] && pick_running[p] && pick_bank[p][b] &&
                                  !skip[p] && !bank_closed[b];
      assign issued_bank[p][b]  = bank_grant[b][p];
    end

    assign favoured         = bank_request[b] & bank_priority[b];
    assign first_favoured   = favoured & ~above_lowest_partition(favoured);
    assign first_request    = bank_request[b] & ~above_lowest_partition(bank_request[b]);
    assign bank_grant[b]    = |favoured ? first_favoured : first_request;
    assign refill_enable[b] = |bank_request[b];

    always_comb begin
      refill_address[b] = 8'd0;
      for (int p = 0; p < PARTITIONS; p++) begin
        refill_address[b] = refill_address[b] | (pick_address[p] & {8{bank_grant[b][p]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_priority[b] <= '1;
      end else if (|bank_request[b]) begin
        bank_priority[b] <= above_lowest_partition(bank_grant[b]);
      end
    end

    // One grant a bank
    assert property (@(posedge clk) disable iff (!rst_n)
      (bank_grant[b] & (bank_grant[b] - 1'b1)) == '0);
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < 4; b++) begin
      granted = granted | bank_grant[b];
    end
  end

  // Host write collision
  // The address compares run beside the arbitration.
  always_comb begin
    host_collision = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      host_collision = host_collision | (bank_grant[host_bank][p] && pick_address[p] == host_address);
    end
  end

endmodule
