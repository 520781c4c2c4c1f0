// -----------------------------------------------------------------------------
// partition_registers.sv
// Partition configuration and status registers
// -----------------------------------------------------------------------------
module partition_registers
  import timing_unit_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Register access from the return word
  input  logic                           access_valid,
  input  logic                           access_write,
  input  logic [7:0]                     access_address,
  input  logic [15:0]                    access_data,

  // Status
  input  logic [COMPARE_CELLS-1:0][15:0] cell_status,
  input  logic [CHANNELS-1:0]            channel_level,
  input  logic [15:0]                    drop_count,

  // Configuration
  output logic [CHANNELS-1:0]            channel_enable,
  output logic [CHANNELS-1:0]            channel_polarity,
  output logic [CHANNELS-1:0]            force_enable,
  output logic [CHANNELS-1:0]            force_level,
  output logic [12:0]                    angle_window,
  output logic [2:0]                     event_enable,
  output logic                           drops_clear,

  // Read data
  output logic                           read_valid,
  output logic [15:0]                    read_data
);

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam logic [7:0] ADDRESS_CHANNEL_ENABLE   = 8'h00;
  localparam logic [7:0] ADDRESS_CHANNEL_POLARITY = 8'h01;
  localparam logic [7:0] ADDRESS_FORCE_ENABLE     = 8'h02;
  localparam logic [7:0] ADDRESS_FORCE_LEVEL      = 8'h03;
  localparam logic [7:0] ADDRESS_ANGLE_WINDOW     = 8'h04;
  localparam logic [7:0] ADDRESS_EVENT_ENABLE     = 8'h05;
  localparam logic [7:0] ADDRESS_EVENT_DROPS      = 8'h06;
  localparam logic [7:0] ADDRESS_CHANNEL_LEVEL    = 8'h07;
  localparam logic [7:0] ADDRESS_CELL_STATUS      = 8'h20;

  // ===========================================================================
  // Writes
  // ===========================================================================

  logic write;

  assign write       = access_valid && access_write;
  assign drops_clear = write && access_address == ADDRESS_EVENT_DROPS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable   <= '0;
      channel_polarity <= '0;
      force_enable     <= '0;
      force_level      <= '0;
      angle_window     <= 13'd8;
      event_enable     <= 3'b111;
    end else if (write) begin
      unique case (access_address)
        ADDRESS_CHANNEL_ENABLE:   channel_enable   <= access_data;
        ADDRESS_CHANNEL_POLARITY: channel_polarity <= access_data;
        ADDRESS_FORCE_ENABLE:     force_enable     <= access_data;
        ADDRESS_FORCE_LEVEL:      force_level      <= access_data;
        ADDRESS_ANGLE_WINDOW:     angle_window     <= access_data[12:0];
        ADDRESS_EVENT_ENABLE:     event_enable     <= access_data[2:0];
        default:                  ;
      endcase
    end
  end

  // ===========================================================================
  // Reads
  // ===========================================================================

  assign read_valid = access_valid && !access_write;

  always_comb begin
    unique case (access_address)
      ADDRESS_CHANNEL_ENABLE:   read_data = channel_enable;
      ADDRESS_CHANNEL_POLARITY: read_data = channel_polarity;
      ADDRESS_FORCE_ENABLE:     read_data = force_enable;
      ADDRESS_FORCE_LEVEL:      read_data = force_level;
      ADDRESS_ANGLE_WINDOW:     read_data = 16'(angle_window);
      ADDRESS_EVENT_ENABLE:     read_data = 16'(event_enable);
      ADDRESS_EVENT_DROPS:      read_data = drop_count;
      ADDRESS_CHANNEL_LEVEL:    read_data = channel_level;
      default:                  read_data = '0;
    endcase
    for (int index = 0; index < COMPARE_CELLS; index++) begin
      if (access_address == ADDRESS_CELL_STATUS + 8'(index)) begin
        read_data = cell_status[index];
      end
    end
  end

endmodule
