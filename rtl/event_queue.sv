// -----------------------------------------------------------------------------
// event_queue.sv
// Four-entry pulse event queue of one partition
// -----------------------------------------------------------------------------
module event_queue
  import timing_unit_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Event bus slot
  input  logic [EVENT_BITS-1:0] event_in,
  output logic                  dropped,

  // Head entry
  input  logic                  pop,
  output logic                  not_empty,
  output logic [1:0]            head_kind,
  output logic [CELL_BITS-1:0]  head_cell,
  output logic [15:0]           head_data
);

  localparam int DEPTH      = 4;
  localparam int ENTRY_BITS = 2 + CELL_BITS + 16;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       count;
  logic                             arriving;
  logic                             full;
  logic                             push;

  // Pointers and count
  // Read data never enters the queue.
  assign arriving = event_in[EVENT_VALID] && event_in[EVENT_KIND +: 2] != EVENT_READ_DATA;
  assign full     = count == 3'(DEPTH);
  assign push     = arriving && !full;
  assign dropped  = arriving && full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // The free entry at the write pointer takes the bus in every cycle, so
  // that the late event inputs reach only the pointers and the count.
  always_ff @(posedge clk) begin
    if (!full) begin
      entry[write_pointer] <= {event_in[EVENT_KIND +: 2],
                               event_in[EVENT_CELL +: CELL_BITS],
                               event_in[EVENT_DATA +: 16]};
    end
  end

  assign not_empty                         = count != 3'd0;
  assign {head_kind, head_cell, head_data} = entry[read_pointer];

  // Pops only from a filled queue
  assert property (@(posedge clk) disable iff (!rst_n)
    !pop || not_empty);

endmodule
