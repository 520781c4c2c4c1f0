// -----------------------------------------------------------------------------
// control_registers.sv
// Generator control, status and event drop registers
// -----------------------------------------------------------------------------
module control_registers
  import timing_unit_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Host access
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [31:0]           write_data,
  output logic [31:0]           read_data,

  // Angle generator
  input  logic [BASE_BITS-1:0]  base_bus,
  input  logic                  revolution,
  input  logic [5:0]            tooth,
  input  logic [23:0]           tooth_period,
  output logic                  generator_enable,
  output logic                  cam_select,
  output logic [7:0]            filter_length,
  output logic [15:0]           prescale,
  output logic [12:0]           angle_offset,

  // Events dropped at the top
  input  logic [PARTITIONS-1:0] event_dropped
);

  // Addresses
  localparam logic [7:0] GENERATOR_CONTROL = 8'h00;
  localparam logic [7:0] PRESCALE          = 8'h01;
  localparam logic [7:0] ANGLE_OFFSET      = 8'h02;
  localparam logic [7:0] STATUS            = 8'h03;
  localparam logic [7:0] TOOTH_PERIOD      = 8'h04;
  localparam logic [7:0] ANGLE             = 8'h05;
  localparam logic [7:0] TIME_0            = 8'h06;
  localparam logic [7:0] TIME_1            = 8'h07;
  localparam logic [7:0] EVENT_DROPS       = 8'h08;

  // Generator control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_enable <= 1'b0;
      cam_select       <= 1'b0;
      filter_length    <= 8'd4;
      prescale         <= 16'd0;
      angle_offset     <= 13'd0;
    end else if (write) begin
      case (address)
        GENERATOR_CONTROL: begin
          generator_enable <= write_data[0];
          cam_select       <= write_data[1];
          filter_length    <= write_data[15:8];
        end
        PRESCALE: begin
          prescale <= write_data[15:0];
        end
        ANGLE_OFFSET: begin
          angle_offset <= write_data[12:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Drop counter
  // Drops are registered first and added one cycle later, to keep the event
  // bus inputs off the adder. The count saturates, and a write clears it
  // while the drops of that cycle still count.
  logic [PARTITIONS-1:0] dropped_last;
  logic [2:0]            drop_count;
  logic [32:0]           drop_sum;
  logic [31:0]           event_drops;

  always_comb begin
    drop_count = 3'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      drop_count = drop_count + 3'(dropped_last[p]);
    end
  end

  assign drop_sum = {1'b0, event_drops} + {30'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_last <= '0;
      event_drops  <= 32'd0;
    end else begin
      dropped_last <= event_dropped;
      if (write && address == EVENT_DROPS) begin
        event_drops <= {29'd0, drop_count};
      end else if (drop_sum[32]) begin
        event_drops <= '1;
      end else begin
        event_drops <= drop_sum[31:0];
      end
    end
  end

  // Read
  always_comb begin
    case (address)
      GENERATOR_CONTROL: read_data = {16'd0, filter_length, 6'd0, cam_select, generator_enable};
      PRESCALE:          read_data = {16'd0, prescale};
      ANGLE_OFFSET:      read_data = {19'd0, angle_offset};
      STATUS:            read_data = {18'd0, tooth, 5'd0, revolution,
                                      base_bus[BASE_STALLED], base_bus[BASE_SYNCHRONIZED]};
      TOOTH_PERIOD:      read_data = {8'd0, tooth_period};
      ANGLE:             read_data = {3'd0, base_bus[BASE_ANGLE_1 +: 13], 3'd0, base_bus[BASE_ANGLE_0 +: 13]};
      TIME_0:            read_data = base_bus[BASE_TIME_0 +: 32];
      TIME_1:            read_data = base_bus[BASE_TIME_1 +: 32];
      EVENT_DROPS:       read_data = event_drops;
      default:           read_data = 32'd0;
    endcase
  end

endmodule
