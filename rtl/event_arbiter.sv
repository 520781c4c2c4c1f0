// -----------------------------------------------------------------------------
// event_arbiter.sv
// Event register, slot arbitration and drop counter
// -----------------------------------------------------------------------------
module event_arbiter
  import timing_unit_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Read data
  input  logic                           read_valid,
  input  logic [15:0]                    read_data,

  // Cell slots
  input  logic [COMPARE_CELLS-1:0]       slot_valid,
  input  logic [COMPARE_CELLS-1:0][1:0]  slot_kind,
  input  logic [COMPARE_CELLS-1:0][15:0] slot_data,
  output logic [COMPARE_CELLS-1:0]       taken,

  // Drops
  input  logic [COMPARE_CELLS-1:0]       dropped,
  input  logic                           drops_clear,
  output logic [15:0]                    drop_count,

  output logic [EVENT_BITS-1:0]          event_word
);

  // ===========================================================================
  // Slot arbiter
  // ===========================================================================

  // Read data takes the event register, and the slots wait
  logic [CELL_BITS-1:0] grant_index;

  round_robin_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .requests    (slot_valid),
    .enable      (!read_valid),
    .grant       (taken),
    .grant_index (grant_index)
  );

  logic [1:0]  granted_kind;
  logic [15:0] granted_data;

  always_comb begin
    granted_kind = '0;
    granted_data = '0;
    for (int index = 0; index < COMPARE_CELLS; index++) begin
      granted_kind = granted_kind | (taken[index] ? slot_kind[index] : '0);
      granted_data = granted_data | (taken[index] ? slot_data[index] : '0);
    end
  end

  // ===========================================================================
  // Event register
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_word <= '0;
    end else if (read_valid) begin
      event_word[EVENT_VALID]             <= 1'b1;
      event_word[EVENT_KIND +: 2]         <= EVENT_READ_DATA;
      event_word[EVENT_CELL +: CELL_BITS] <= '0;
      event_word[EVENT_DATA +: 16]        <= read_data;
    end else if (taken != '0) begin
      event_word[EVENT_VALID]             <= 1'b1;
      event_word[EVENT_KIND +: 2]         <= granted_kind;
      event_word[EVENT_CELL +: CELL_BITS] <= grant_index;
      event_word[EVENT_DATA +: 16]        <= granted_data;
    end else begin
      event_word <= '0;
    end
  end

  // ===========================================================================
  // Drop counter
  // ===========================================================================

  // Several cells can drop in one cycle, so the count is summed a cycle
  // ahead of the saturating add.
  logic [CELL_BITS-1:0] drop_sum;
  logic [CELL_BITS-1:0] drop_increment;
  logic [15:0]          drop_base;
  logic [16:0]          drop_total;

  always_comb begin
    drop_sum = '0;
    for (int index = 0; index < COMPARE_CELLS; index++) begin
      drop_sum = drop_sum + CELL_BITS'(dropped[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_increment <= '0;
    end else begin
      drop_increment <= drop_sum;
    end
  end

  assign drop_base  = drops_clear ? '0 : drop_count;
  assign drop_total = {1'b0, drop_base} + 17'(drop_increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_total[16] ? 16'hFFFF : drop_total[15:0];
    end
  end

endmodule
