// -----------------------------------------------------------------------------
// host_interface.sv
// Host command decoder, responses and pulse events
// -----------------------------------------------------------------------------
module host_interface
  import timing_unit_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Command stream
  input  logic                             host_cmd_valid,
  output logic                             host_cmd_ready,
  input  logic [31:0]                      host_cmd_data,

  // Response stream
  output logic                             host_rsp_valid,
  input  logic                             host_rsp_ready,
  output logic [31:0]                      host_rsp_data,

  // Partition events
  input  logic [PARTITIONS*EVENT_BITS-1:0] event_bus,

  // Descriptor access
  output logic                             descriptor_request,
  output logic                             descriptor_write,
  output logic [1:0]                       descriptor_bank,
  output logic [7:0]                       descriptor_address,
  output logic [63:0]                      descriptor_write_data,
  input  logic                             descriptor_done,
  input  logic [63:0]                      descriptor_read_data,

  // Queue access
  output logic                             queue_write,
  output logic                             run_write,
  output logic [1:0]                       queue_partition,
  output logic [CELL_BITS-1:0]             queue_cell,
  output logic [7:0]                       queue_base,
  output logic [7:0]                       queue_last,
  output logic [1:0]                       queue_bank,
  output logic                             queue_run,
  input  logic [31:0]                      queue_read_data,

  // Configuration words
  output logic                             config_request,
  output logic [1:0]                       config_partition,
  output logic [1:0]                       config_kind,
  output logic [CELL_BITS-1:0]             config_cell,
  output logic [24:0]                      config_payload,
  input  logic                             config_done,

  // Angle generator
  input  logic [BASE_BITS-1:0]             base_bus,
  input  logic                             revolution,
  input  logic [5:0]                       tooth,
  input  logic [23:0]                      tooth_period,
  output logic                             generator_enable,
  output logic                             cam_select,
  output logic [7:0]                       filter_length,
  output logic [15:0]                      prescale,
  output logic [12:0]                      angle_offset
);

  // Opcodes
  localparam logic [3:0] DESCRIPTOR_WRITE = 4'h1;
  localparam logic [3:0] DESCRIPTOR_READ  = 4'h2;
  localparam logic [3:0] QUEUE_WRITE      = 4'h3;
  localparam logic [3:0] QUEUE_READ       = 4'h4;
  localparam logic [3:0] QUEUE_RUN        = 4'h5;
  localparam logic [3:0] PARTITION_WRITE  = 4'h6;
  localparam logic [3:0] PARTITION_READ   = 4'h7;
  localparam logic [3:0] CONTROL_WRITE    = 4'h8;
  localparam logic [3:0] CONTROL_READ     = 4'h9;

  // Response kinds
  localparam logic [3:0] RESPONSE_ACK     = 4'h1;
  localparam logic [3:0] RESPONSE_READ    = 4'h2;
  localparam logic [3:0] RESPONSE_EVENT   = 4'h3;
  localparam logic [3:0] RESPONSE_ERROR   = 4'hF;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_PAYLOAD,
    STATE_START,
    STATE_WAIT
  } state_t;

  // Command registers
  state_t                state;
  state_t                state_next;
  logic                  started;
  logic [31:0]           header;
  logic [1:0][31:0]      payload;
  logic                  payload_index;
  logic                  refused;
  logic                  read_outstanding;
  logic                  command_accepted;
  logic [3:0]            opcode;
  logic [1:0]            payload_words;
  logic                  queue_command;
  logic                  legal;
  logic                  response_filled;
  logic                  complete;
  logic [31:0]           control_read_data;
  logic                  control_write;
  logic [PARTITIONS-1:0] event_dropped;

  assign opcode           = header[31:28];
  assign command_accepted = host_cmd_valid && host_cmd_ready;

  always_comb begin
    case (opcode)
      DESCRIPTOR_WRITE: payload_words = 2'd2;
      QUEUE_WRITE:      payload_words = 2'd1;
      CONTROL_WRITE:    payload_words = 2'd1;
      default:          payload_words = 2'd0;
    endcase
  end

  assign legal         = opcode >= DESCRIPTOR_WRITE && opcode <= CONTROL_READ;
  assign queue_command = opcode == QUEUE_WRITE || opcode == QUEUE_READ || opcode == QUEUE_RUN;

  // Completion
  always_comb begin
    if (refused) begin
      complete = 1'b1;
    end else begin
      case (opcode)
        DESCRIPTOR_WRITE: complete = descriptor_done;
        DESCRIPTOR_READ:  complete = descriptor_done;
        QUEUE_RUN:        complete = header[0] || config_done;
        PARTITION_WRITE:  complete = config_done;
        PARTITION_READ:   complete = !read_outstanding;
        default:          complete = 1'b1;
      endcase
    end
  end

  // Command sequence
  // Every command waits in STATE_START until the response buffer is empty,
  // which reserves it for the read data before any access is sent.
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (command_accepted) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        state_next = payload_words != 2'd0 ? STATE_PAYLOAD : STATE_START;
      end
      STATE_PAYLOAD: begin
        if (command_accepted && 2'(payload_index) == payload_words - 2'd1) begin
          state_next = STATE_START;
        end
      end
      STATE_START: begin
        if (!response_filled) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (complete) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      started        <= 1'b0;
      host_cmd_ready <= 1'b0;
      payload_index  <= 1'b0;
      refused        <= 1'b0;
    end else begin
      state          <= state_next;
      started        <= 1'b1;
      host_cmd_ready <= started && (state_next == STATE_IDLE || state_next == STATE_PAYLOAD);
      if (state == STATE_DECODE) begin
        payload_index <= 1'b0;
        refused       <= !legal || (queue_command && header[20:16] >= CELL_BITS'(COMPARE_CELLS));
      end else if (state == STATE_PAYLOAD && command_accepted) begin
        payload_index <= 1'b1;
      end
    end
  end

  // Command words
  // The word registers follow the stream while they wait and stop at the
  // transfer, so host_cmd_valid reaches only the sequence and ready.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      header <= host_cmd_data;
    end
    if (state == STATE_PAYLOAD) begin
      payload[payload_index] <= host_cmd_data;
    end
  end

  // Access requests
  logic starting;

  assign starting = state == STATE_START && !response_filled && !refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_request <= 1'b0;
      queue_write        <= 1'b0;
      run_write          <= 1'b0;
      config_request     <= 1'b0;
      control_write      <= 1'b0;
    end else begin
      descriptor_request <= starting && (opcode == DESCRIPTOR_WRITE || opcode == DESCRIPTOR_READ);
      queue_write        <= starting && opcode == QUEUE_WRITE;
      run_write          <= starting && opcode == QUEUE_RUN;
      config_request     <= starting && (opcode == PARTITION_WRITE || opcode == PARTITION_READ ||
                                         (opcode == QUEUE_RUN && !header[0]));
      control_write      <= starting && opcode == CONTROL_WRITE;
    end
  end

  assign descriptor_write      = opcode == DESCRIPTOR_WRITE;
  assign descriptor_bank       = header[9:8];
  assign descriptor_address    = header[7:0];
  assign descriptor_write_data = {payload[1], payload[0]};

  assign queue_partition = header[22:21];
  assign queue_cell      = header[20:16];
  assign queue_base      = payload[0][7:0];
  assign queue_last      = payload[0][15:8];
  assign queue_bank      = payload[0][17:16];
  assign queue_run       = header[0];

  // Configuration word
  // A cleared run bit sends the cell a flush word. A register access carries
  // the write flag, address and data.
  assign config_partition = opcode == QUEUE_RUN ? header[22:21] : header[25:24];
  assign config_kind      = opcode == QUEUE_RUN ? RETURN_FLUSH : RETURN_REGISTER;
  assign config_cell      = opcode == QUEUE_RUN ? header[20:16] : '0;
  assign config_payload   = opcode == QUEUE_RUN ? 25'd0 :
                            {opcode == PARTITION_WRITE, header[23:16],
                             header[15:0] & {16{opcode == PARTITION_WRITE}}};

  // Control registers
  control_registers u_control_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .write            (control_write),
    .address          (header[7:0]),
    .write_data       (payload[0]),
    .read_data        (control_read_data),
    .base_bus         (base_bus),
    .revolution       (revolution),
    .tooth            (tooth),
    .tooth_period     (tooth_period),
    .generator_enable (generator_enable),
    .cam_select       (cam_select),
    .filter_length    (filter_length),
    .prescale         (prescale),
    .angle_offset     (angle_offset),
    .event_dropped    (event_dropped)
  );

  // Partition read data
  // The addressed partition's event slot is registered first, to keep the
  // late event inputs off the decode. The data then waits in a register of
  // its own until the read completes.
  logic [EVENT_BITS-1:0] listened_event;
  logic                  read_arrived;
  logic [15:0]           partition_read_data;

  always_ff @(posedge clk) begin
    listened_event <= event_bus[header[25:24]*EVENT_BITS +: EVENT_BITS];
  end

  assign read_arrived = read_outstanding && listened_event[EVENT_VALID] &&
                        listened_event[EVENT_KIND +: 2] == EVENT_READ_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
    end else if (starting && opcode == PARTITION_READ) begin
      read_outstanding <= 1'b1;
    end else if (read_arrived) begin
      read_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived) begin
      partition_read_data <= listened_event[EVENT_DATA +: 16];
    end
  end

  // Response buffer
  logic [2:0][31:0] response_word;
  logic [1:0]       response_length;
  logic [1:0]       response_index;
  logic             response_taken;
  logic             finishing;
  logic [3:0]       response_kind;

  assign finishing     = state == STATE_WAIT && complete;
  assign response_kind = refused ? RESPONSE_ERROR :
                         (opcode == DESCRIPTOR_READ || opcode == QUEUE_READ ||
                          opcode == PARTITION_READ || opcode == CONTROL_READ) ? RESPONSE_READ :
                         RESPONSE_ACK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_filled <= 1'b0;
      response_length <= 2'd0;
      response_index  <= 2'd0;
    end else begin
      if (finishing) begin
        response_filled <= 1'b1;
        response_index  <= 2'd0;
        if (response_kind != RESPONSE_READ) begin
          response_length <= 2'd1;
        end else if (opcode == DESCRIPTOR_READ) begin
          response_length <= 2'd3;
        end else begin
          response_length <= 2'd2;
        end
      end else if (response_taken) begin
        if (response_index == response_length - 2'd1) begin
          response_filled <= 1'b0;
        end
        response_index <= response_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      response_word[0] <= {response_kind, opcode, header[23:0]};
      case (opcode)
        DESCRIPTOR_READ: begin
          response_word[1] <= descriptor_read_data[31:0];
          response_word[2] <= descriptor_read_data[63:32];
        end
        QUEUE_READ: begin
          response_word[1] <= queue_read_data;
        end
        CONTROL_READ: begin
          response_word[1] <= control_read_data;
        end
        PARTITION_READ: begin
          response_word[1] <= {16'd0, partition_read_data};
        end
        default: begin
        end
      endcase
    end
  end

  // Event queues
  logic [PARTITIONS-1:0]                event_pop;
  logic [PARTITIONS-1:0]                event_waiting;
  logic [PARTITIONS-1:0][1:0]           event_kind;
  logic [PARTITIONS-1:0][CELL_BITS-1:0] event_cell;
  logic [PARTITIONS-1:0][15:0]          event_data;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_event
    event_queue u_event_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .event_in  (event_bus[p*EVENT_BITS +: EVENT_BITS]),
      .dropped   (event_dropped[p]),
      .pop       (event_pop[p]),
      .not_empty (event_waiting[p]),
      .head_kind (event_kind[p]),
      .head_cell (event_cell[p]),
      .head_data (event_data[p])
    );
  end

  // Round robin over the partitions
  function automatic logic [PARTITIONS-1:0] above_lowest_partition(
    input logic [PARTITIONS-1:0] vector
  );
    logic [PARTITIONS-1:0] result;
    for (int p = 0; p < PARTITIONS; p++) begin
      result[p] = |(vector & PARTITIONS'((1 << p) - 1));
    end
    return result;
  endfunction

  logic [PARTITIONS-1:0] event_priority;
  logic [PARTITIONS-1:0] event_favoured;
  logic [PARTITIONS-1:0] favoured_above;
  logic [PARTITIONS-1:0] waiting_above;
  logic [PARTITIONS-1:0] event_select;
  logic [PARTITIONS-1:0] event_after;
  logic [31:0]           event_word;

  assign event_favoured = event_waiting & event_priority;
  assign favoured_above = above_lowest_partition(event_favoured);
  assign waiting_above  = above_lowest_partition(event_waiting);
  assign event_select   = |event_favoured ? event_favoured & ~favoured_above : event_waiting & ~waiting_above;
  assign event_after    = |event_favoured ? favoured_above : waiting_above;

  always_comb begin
    event_word = 32'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      event_word = event_word | ({RESPONSE_EVENT, 2'(p), event_kind[p], 3'd0, event_cell[p], event_data[p]} &
                                 {32{event_select[p]}});
    end
  end

  // Response output register
  // Command responses go first, and a packet is never split, so events only
  // fill the cycles between packets.
  logic        output_free;
  logic [31:0] response_next;

  always_comb begin
    case (response_index)
      2'd0:    response_next = response_word[0];
      2'd1:    response_next = response_word[1];
      default: response_next = response_word[2];
    endcase
  end

  assign output_free    = !host_rsp_valid || host_rsp_ready;
  assign response_taken = output_free && response_filled;
  assign event_pop      = event_select & {PARTITIONS{output_free && !response_filled}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_data  <= 32'd0;
      event_priority <= '1;
    end else begin
      if (output_free) begin
        host_rsp_valid <= response_filled || |event_waiting;
        host_rsp_data  <= response_filled ? response_next : event_word;
      end
      if (|event_pop) begin
        event_priority <= event_after;
      end
    end
  end

endmodule
