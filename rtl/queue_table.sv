// -----------------------------------------------------------------------------
// queue_table.sv
// Queue entries, run and pending bits of every cell
// -----------------------------------------------------------------------------
module queue_table
  import timing_unit_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // Requests from the partitions
  input  logic [PARTITIONS*REQUEST_BITS-1:0]            request_bus,

  // Host access
  input  logic                                          host_queue_write,
  input  logic                                          host_run_write,
  input  logic [1:0]                                    host_partition,
  input  logic [CELL_BITS-1:0]                          host_cell,
  input  logic [7:0]                                    host_base,
  input  logic [7:0]                                    host_last,
  input  logic [1:0]                                    host_bank,
  input  logic                                          host_run,
  output logic [31:0]                                   host_read_data,

  // Issued refills
  input  logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      advance,
  input  logic [PARTITIONS-1:0][7:0]                    advance_address,
  input  logic [PARTITIONS-1:0]                         advance_wrapped,

  // Entries
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      pending,
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      run,
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][1:0] bank,
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] base,
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] last_address,
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0][7:0] address,
  output logic [PARTITIONS-1:0][COMPARE_CELLS-1:0]      wrapped
);

  // Last entry address
  // The table holds base + last instead of last, so that a refill finds the
  // wrap by an equality compare.
  logic [7:0] host_last_address;

  assign host_last_address = host_base + host_last;

  // Entries
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic                 request_valid;
    logic [CELL_BITS-1:0] request_cell;

    assign request_valid = request_bus[p*REQUEST_BITS + REQUEST_VALID] &&
                           request_bus[p*REQUEST_BITS + REQUEST_KIND +: 2] == REQUEST_REFILL;
    assign request_cell  = request_bus[p*REQUEST_BITS + REQUEST_CELL +: CELL_BITS];

    for (genvar c = 0; c < COMPARE_CELLS; c++) begin : g_cell
      logic       host_selected;
      logic       requested;
      logic       pending_kept;
      logic       run_bit;
      logic       pending_bit;
      logic       wrapped_bit;
      logic [1:0] bank_field;
      logic [7:0] base_field;
      logic [7:0] last_address_field;
      logic [7:0] address_field;

      assign host_selected = host_partition == 2'(p) && host_cell == CELL_BITS'(c);
      assign requested     = request_valid && request_cell == CELL_BITS'(c);
      assign pending_kept  = (pending_bit && !advance[p][c]) || (requested && run_bit);

      // Table fields
      // A host write wins over the advance of a refill issued at its edge.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_field         <= 2'd0;
          base_field         <= 8'd0;
          last_address_field <= 8'd0;
          address_field      <= 8'd0;
          wrapped_bit        <= 1'b0;
        end else if (host_queue_write && host_selected) begin
          bank_field         <= host_bank;
          base_field         <= host_base;
          last_address_field <= host_last_address;
          address_field      <= host_base;
          wrapped_bit        <= 1'b0;
        end else if (advance[p][c]) begin
          address_field      <= advance_address[p];
          wrapped_bit        <= advance_wrapped[p];
        end
      end

      // Run and pending bits
      // A set run bit is set again without a second refill, so that a cell
      // never has two requests outstanding.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          run_bit     <= 1'b0;
          pending_bit <= 1'b0;
        end else if (host_run_write && host_selected) begin
          run_bit     <= host_run;
          pending_bit <= host_run && (pending_kept || !run_bit);
        end else begin
          pending_bit <= pending_kept;
        end
      end

      assign pending[p][c]      = pending_bit;
      assign run[p][c]          = run_bit;
      assign wrapped[p][c]      = wrapped_bit;
      assign bank[p][c]         = bank_field;
      assign base[p][c]         = base_field;
      assign last_address[p][c] = last_address_field;
      assign address[p][c]      = address_field;

      // One request outstanding a cell
      assert property (@(posedge clk) disable iff (!rst_n)
        !(requested && run_bit) || !pending_bit);
    end
  end

  // Host read
  logic [7:0] read_base;
  logic [7:0] read_last_address;
  logic [7:0] read_address;
  logic [1:0] read_bank;
  logic       read_run;
  logic       read_wrapped;
  logic [7:0] read_index;
  logic [7:0] read_last;

  always_comb begin
    read_base         = 8'd0;
    read_last_address = 8'd0;
    read_address      = 8'd0;
    read_bank         = 2'd0;
    read_run          = 1'b0;
    read_wrapped      = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < COMPARE_CELLS; c++) begin
        if (host_partition == 2'(p) && host_cell == CELL_BITS'(c)) begin
          read_base         = base[p][c];
          read_last_address = last_address[p][c];
          read_address      = address[p][c];
          read_bank         = bank[p][c];
          read_run          = run[p][c];
          read_wrapped      = wrapped[p][c];
        end
      end
    end
  end

  // The selected entry is registered before the index and length are
  // subtracted, and the word again, because the host interface lies at the
  // far side of the SRAM block. The host interface waits long enough for
  // both stages.
  logic [7:0] selected_base;
  logic [7:0] selected_last_address;
  logic [7:0] selected_address;
  logic [1:0] selected_bank;
  logic       selected_run;
  logic       selected_wrapped;

  always_ff @(posedge clk) begin
    selected_base         <= read_base;
    selected_last_address <= read_last_address;
    selected_address      <= read_address;
    selected_bank         <= read_bank;
    selected_run          <= read_run;
    selected_wrapped      <= read_wrapped;
  end

  assign read_index = selected_address - selected_base;
  assign read_last  = selected_last_address - selected_base;

  always_ff @(posedge clk) begin
    host_read_data <= {read_index, 4'd0, selected_wrapped, selected_run, selected_bank, read_last, selected_base};
  end

endmodule
