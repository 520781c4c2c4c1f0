// -----------------------------------------------------------------------------
// host_commands.svh
// Host command packets and responses for the testbenches
// -----------------------------------------------------------------------------

// The including module declares clk and the host stream signals.

localparam logic [3:0] OPCODE_DESCRIPTOR_WRITE = 4'h1;
localparam logic [3:0] OPCODE_QUEUE_WRITE      = 4'h3;
localparam logic [3:0] OPCODE_QUEUE_RUN        = 4'h5;
localparam logic [3:0] OPCODE_PARTITION_WRITE  = 4'h6;
localparam logic [3:0] OPCODE_CONTROL_WRITE    = 4'h8;
localparam logic [3:0] OPCODE_CONTROL_READ     = 4'h9;

localparam logic [3:0] RESPONSE_ACK   = 4'h1;
localparam logic [3:0] RESPONSE_READ  = 4'h2;
localparam logic [3:0] RESPONSE_EVENT = 4'h3;

localparam int RESPONSE_TIMEOUT = 1000;

int          command_errors;
logic [31:0] responses [$];

// ===========================================================================
// Response stream
// ===========================================================================

always @(posedge clk) begin
  if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
    responses.push_back(host_rsp_data);
  end
end

// Next word that is not a pulse event, or X after the timeout
task automatic next_response(output logic [31:0] word);
  int waited;
  waited = 0;
  forever begin
    while (responses.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        word = 'x;
        return;
      end
    end
    word = responses.pop_front();
    if (word[31:28] != RESPONSE_EVENT) begin
      return;
    end
  end
endtask

// ===========================================================================
// Command stream
// ===========================================================================

task automatic send_word(input logic [31:0] word);
  host_cmd_valid <= 1'b1;
  host_cmd_data  <= word;
  do begin
    @(posedge clk);
  end while (host_cmd_ready !== 1'b1);
  host_cmd_valid <= 1'b0;
  host_cmd_data  <= '0;
endtask

// Sends a packet and waits for its response, which must be an ACK or a READ
// with the given number of data words.
task automatic run_command(input logic [31:0] header, input logic [31:0] payload [$], input int read_words,
                           output logic [31:0] read_data [$]);
  logic [31:0] word;
  logic [3:0]  expected;

  send_word(header);
  foreach (payload[index]) begin
    send_word(payload[index]);
  end

  expected = read_words > 0 ? RESPONSE_READ : RESPONSE_ACK;
  next_response(word);
  if ($isunknown(word) || word[31:28] != expected || word[27:24] != header[31:28]) begin
    command_errors++;
    $error("command %h: response %h, expected kind %h", header, word, expected);
    return;
  end
  read_data = {};
  repeat (read_words) begin
    next_response(word);
    read_data.push_back(word);
  end
endtask

task automatic command(input logic [31:0] header, input logic [31:0] payload [$]);
  logic [31:0] unused [$];
  run_command(header, payload, 0, unused);
endtask

// ===========================================================================
// Packets
// ===========================================================================

// Queue number: partition in bits 6:5, cell in bits 4:0
function automatic logic [6:0] queue_number(input int partition, input int cell_number);
  return {2'(partition), 5'(cell_number)};
endfunction

task automatic descriptor_write(input int bank, input int address, input logic [63:0] descriptor);
  command({OPCODE_DESCRIPTOR_WRITE, 18'd0, 2'(bank), 8'(address)}, '{descriptor[31:0], descriptor[63:32]});
endtask

task automatic queue_write(input int partition, input int cell_number, input int bank, input int base, input int last);
  command({OPCODE_QUEUE_WRITE, 5'd0, queue_number(partition, cell_number), 16'd0},
          '{{14'd0, 2'(bank), 8'(last), 8'(base)}});
endtask

task automatic queue_run(input int partition, input int cell_number, input logic run);
  command({OPCODE_QUEUE_RUN, 5'd0, queue_number(partition, cell_number), 15'd0, run}, '{});
endtask

task automatic partition_write(input int partition, input int address, input logic [15:0] data);
  command({OPCODE_PARTITION_WRITE, 2'd0, 2'(partition), 8'(address), data}, '{});
endtask

task automatic control_write(input int address, input logic [31:0] data);
  command({OPCODE_CONTROL_WRITE, 20'd0, 8'(address)}, '{data});
endtask

task automatic control_read(input int address, output logic [31:0] data);
  logic [31:0] words [$];
  run_command({OPCODE_CONTROL_READ, 20'd0, 8'(address)}, '{}, 1, words);
  data = words.size() ? words[0] : 'x;
endtask

// Descriptor fields: start, duration, base select, channel, end kind, chain
function automatic logic [63:0] descriptor_of(input logic [31:0] start, input logic [23:0] duration,
                                              input logic [1:0] base, input logic [3:0] channel);
  return {1'b0, 1'b0, channel, base, duration, start};
endfunction
