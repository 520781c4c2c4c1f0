// -----------------------------------------------------------------------------
// descriptor_ram.sv
// One 256x32 word store: host port and refill port
// -----------------------------------------------------------------------------
module descriptor_ram (
  input  logic        clk,

  // Host port, read and write
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic [31:0] host_read_data,

  // Refill port, read only
  input  logic        refill_enable,
  input  logic [7:0]  refill_address,
  output logic [31:0] refill_read_data
);

  // Read data is valid from shortly after the falling edge of the cycle that
  // follows the address edge, until just after the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~host_enable),
    .web0   (~host_write),
    .wmask0 (4'b1111),
    .addr0  (host_address),
    .din0   (host_write_data),
    .dout0  (host_read_data),
    .clk1   (clk),
    .csb1   (~refill_enable),
    .addr1  (refill_address),
    .dout1  (refill_read_data)
  );

endmodule
