// Sample word stream of one recursion pair

module word_stream #(
  parameter bit WARM = 1'b0,
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        command_push,
  input  logic [12:0] command_base,
  input  logic [1:0]  command_phase,
  input  logic        command_group,
  input  logic        command_first,
  input  logic        command_last,
  input  logic [1:0]  command_reserve,
  output logic        command_room,

  output logic        request_valid,
  output logic [12:0] request_word,
  output logic        request_group,
  output logic        request_end,
  output logic [6:0]  request_layout,
  input  logic        request_issue,
  input  logic        port_pending,
  output logic        empty_done,

  input  logic        fill_valid,
  input  logic [35:0] fill_data,
  input  logic [6:0]  fill_layout,

  output logic        sample_valid,
  output logic [5:0]  sample,
  input  logic        sample_take
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef enum logic [1:0] {
    SEGMENT_WINDOW,
    SEGMENT_FORWARD,
    SEGMENT_BACKWARD
  } segment_t;

  typedef struct packed {
    logic [12:0] base;
    logic [1:0]  phase;
    logic        group;
    logic        first;
    logic        last;
  } command_t;

  typedef struct packed {
    logic [12:0] word;
    logic [2:0]  start;
    logic [2:0]  stop;
    logic [2:0]  remaining;
    logic        descending;
  } segment_plan_t;

  // command queue
  command_t [1:0]       commands;
  logic                 command_write;
  logic                 command_read;
  logic [1:0]           command_count;
  logic                 command_pop;
  command_t             head;

  // segment walker
  logic                 active;
  logic [12:0]          word;
  logic [2:0]           remaining;
  logic                 leading;
  logic                 descending;
  logic [2:0]           start_position;
  logic [2:0]           stop_position;
  logic                 group;
  logic                 backward_pending;
  logic [12:0]          saved_base;
  logic [1:0]           saved_phase;
  logic                 starts_forward;
  logic                 starts_backward;
  logic                 starts_empty;
  segment_plan_t        plan;

  // Buffer DEPTH words. Four cover the read latency even where two short
  // words meet at a segment edge.
  logic [DEPTH-1:0][35:0] buffer_data;
  logic [DEPTH-1:0][6:0]  buffer_layout;
  logic [POINTER_BITS-1:0] fill_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   filled;
  logic                    word_pop;

  // unpacker
  logic                 started;
  logic [2:0]           position;
  logic [2:0]           position_now;
  logic [35:0]          head_data;
  logic [2:0]           head_start;
  logic [2:0]           head_stop;
  logic                 head_descending;
  logic                 sample_load;

  // Plan a segment from the window's first buffer word and its phase
  // (window mod 3), which fixes where the window starts inside that word.
  function automatic segment_plan_t plan_of(input segment_t kind, input logic [12:0] base,
                                            input logic [1:0] phase);
    segment_plan_t result;
    case (kind)
      SEGMENT_FORWARD: begin
        result.word = base - ((phase == 2'd2) ? 13'd2 : 13'd3);
        result.start = (phase == 2'd0) ? 3'd2 : (phase == 2'd1) ? 3'd4 : 3'd0;
        result.stop = (phase == 2'd0) ? 3'd5 : (phase == 2'd1) ? 3'd1 : 3'd3;
        result.remaining = (phase == 2'd1) ? 3'd3 : 3'd2;
        result.descending = 1'b0;
      end
      SEGMENT_BACKWARD: begin
        result.word = base + ((phase == 2'd0) ? 13'd7 : 13'd8);
        result.start = (phase == 2'd0) ? 3'd5 : (phase == 2'd1) ? 3'd1 : 3'd3;
        result.stop = (phase == 2'd0) ? 3'd2 : (phase == 2'd1) ? 3'd4 : 3'd0;
        result.remaining = (phase == 2'd1) ? 3'd3 : 3'd2;
        result.descending = 1'b1;
      end
      default: begin
        result.word = base;
        result.start = {phase, 1'b0};
        result.stop = {phase, 1'b1};
        result.remaining = 3'd5;
        result.descending = 1'b0;
      end
    endcase
    return result;
  endfunction

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // queue commands
  assign head = commands[command_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_count <= 2'd0;
    end else begin
      if (command_push) begin
        command_write <= !command_write;
      end
      if (command_pop) begin
        command_read <= !command_read;
      end
      command_count <= command_count + 2'(command_push) - 2'(command_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (command_push) begin
      commands[command_write].base <= command_base;
      commands[command_write].phase <= command_phase;
      commands[command_write].group <= command_group;
      commands[command_write].first <= command_first;
      commands[command_write].last <= command_last;
    end
  end

  // keep room for the pushes that are on their way
  assign command_room = (3'(command_count) + 3'(command_push) - 3'(command_pop) + 3'(command_reserve)) < 3'd2;

  // choose the first segment of the next command
  assign starts_forward = WARM && !head.first;
  assign starts_backward = WARM && head.first && !head.last;
  assign starts_empty = WARM && head.first && head.last;
  assign command_pop = !active && command_count != 2'd0 && !(starts_empty && port_pending);
  assign empty_done = command_pop && starts_empty;

  // A plan without a pop is the backward warm-up that follows the forward one.
  always_comb begin
    if (!command_pop) begin
      plan = plan_of(SEGMENT_BACKWARD, saved_base, saved_phase);
    end else if (starts_forward) begin
      plan = plan_of(SEGMENT_FORWARD, head.base, head.phase);
    end else if (starts_backward) begin
      plan = plan_of(SEGMENT_BACKWARD, head.base, head.phase);
    end else begin
      plan = plan_of(SEGMENT_WINDOW, head.base, head.phase);
    end
  end

  // Walk the words of the segment. Each word carries the positions of its
  // first and last sample (6:4, 3:1) and the direction (0).
  assign request_valid = active && reserved < COUNT_BITS'(DEPTH);
  assign request_word = word;
  assign request_group = group;
  assign request_end = remaining == 3'd0 && !backward_pending;
  assign request_layout[6:4] = leading ? start_position : (descending ? 3'd5 : 3'd0);
  assign request_layout[3:1] = (remaining == 3'd0) ? stop_position : (descending ? 3'd0 : 3'd5);
  assign request_layout[0] = descending;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      backward_pending <= 1'b0;
    end else if (command_pop) begin
      active <= !starts_empty;
      backward_pending <= starts_forward && !head.last;
    end else if (request_issue && remaining == 3'd0) begin
      active <= backward_pending;
      backward_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop || (request_issue && remaining == 3'd0 && backward_pending)) begin
      word <= plan.word;
      remaining <= plan.remaining;
      leading <= 1'b1;
      descending <= plan.descending;
      start_position <= plan.start;
      stop_position <= plan.stop;
    end else if (request_issue) begin
      word <= descending ? word - 1'b1 : word + 1'b1;
      remaining <= remaining - 1'b1;
      leading <= 1'b0;
    end
    if (command_pop) begin
      group <= head.group;
      saved_base <= head.base;
      saved_phase <= head.phase;
    end
  end

  // buffer returned words
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      filled <= '0;
    end else begin
      if (fill_valid) begin
        fill_pointer <= following(fill_pointer);
      end
      if (word_pop) begin
        read_pointer <= following(read_pointer);
      end
      reserved <= reserved + COUNT_BITS'(request_issue) - COUNT_BITS'(word_pop);
      filled <= filled + COUNT_BITS'(fill_valid) - COUNT_BITS'(word_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      buffer_data[fill_pointer] <= fill_data;
      buffer_layout[fill_pointer] <= fill_layout;
    end
  end

  // unpack one sample per take
  assign head_data = buffer_data[read_pointer];
  assign head_start = buffer_layout[read_pointer][6:4];
  assign head_stop = buffer_layout[read_pointer][3:1];
  assign head_descending = buffer_layout[read_pointer][0];
  assign position_now = started ? position : head_start;
  assign sample_load = (!sample_valid || sample_take) && filled != '0;
  assign word_pop = sample_load && position_now == head_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      started <= 1'b0;
    end else begin
      if (sample_take || !sample_valid) begin
        sample_valid <= filled != '0;
      end
      if (sample_load) begin
        started <= !word_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample <= head_data[6 * position_now +: 6];
      position <= head_descending ? position_now - 1'b1 : position_now + 1'b1;
    end
  end

endmodule
