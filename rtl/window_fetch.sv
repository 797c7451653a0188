// Sample fetch for the warm-up and window streams

module window_fetch (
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

  output logic        rd_valid,
  output logic        rd_group,
  output logic [12:0] rd_word,
  input  logic        rd_ready,
  input  logic        rd_data_valid,
  input  logic [35:0] rd_data,

  output logic        warm_valid,
  output logic [5:0]  warm_sample,
  input  logic        warm_take,
  output logic        window_valid,
  output logic [5:0]  window_sample,
  input  logic        window_take,

  output logic        warm_done,
  output logic        window_done
);

  localparam int STREAMS = 2;
  localparam int WARM = 0;
  localparam int WINDOW = 1;

  typedef struct packed {
    logic       stream;
    logic [6:0] layout;
  } tag_t;

  logic [STREAMS-1:0]        room;
  logic [STREAMS-1:0]        request_valid;
  logic [STREAMS-1:0][12:0]  request_word;
  logic [STREAMS-1:0]        request_group;
  logic [STREAMS-1:0]        request_end;
  logic [STREAMS-1:0][6:0]   request_layout;
  logic [STREAMS-1:0]        request_issue;
  logic [STREAMS-1:0]        port_pending;
  logic [STREAMS-1:0]        empty_done;
  logic [STREAMS-1:0]        fill_valid;
  logic [STREAMS-1:0]        sample_valid;
  logic [STREAMS-1:0][5:0]   sample;
  logic [STREAMS-1:0]        sample_take;

  logic                      port_load;
  logic                      port_grant;
  logic                      choose_window;
  logic                      window_turn;
  logic                      port_stream;
  logic                      port_end;
  logic [6:0]                port_layout;
  tag_t [3:0]                tags;

  // warm-up stream: forward warm-up ascending, then backward warm-up descending
  word_stream #(
    .WARM(1'b1)
  ) u_warm_stream (
    .clk(clk),
    .rst(rst),
    .command_push(command_push),
    .command_base(command_base),
    .command_phase(command_phase),
    .command_group(command_group),
    .command_first(command_first),
    .command_last(command_last),
    .command_reserve(command_reserve),
    .command_room(room[WARM]),
    .request_valid(request_valid[WARM]),
    .request_word(request_word[WARM]),
    .request_group(request_group[WARM]),
    .request_end(request_end[WARM]),
    .request_layout(request_layout[WARM]),
    .request_issue(request_issue[WARM]),
    .port_pending(port_pending[WARM]),
    .empty_done(empty_done[WARM]),
    .fill_valid(fill_valid[WARM]),
    .fill_data(rd_data),
    .fill_layout(tags[3].layout),
    .sample_valid(sample_valid[WARM]),
    .sample(sample[WARM]),
    .sample_take(sample_take[WARM])
  );

  // window stream
  word_stream #(
    .WARM(1'b0)
  ) u_window_stream (
    .clk(clk),
    .rst(rst),
    .command_push(command_push),
    .command_base(command_base),
    .command_phase(command_phase),
    .command_group(command_group),
    .command_first(command_first),
    .command_last(command_last),
    .command_reserve(command_reserve),
    .command_room(room[WINDOW]),
    .request_valid(request_valid[WINDOW]),
    .request_word(request_word[WINDOW]),
    .request_group(request_group[WINDOW]),
    .request_end(request_end[WINDOW]),
    .request_layout(request_layout[WINDOW]),
    .request_issue(request_issue[WINDOW]),
    .port_pending(port_pending[WINDOW]),
    .empty_done(empty_done[WINDOW]),
    .fill_valid(fill_valid[WINDOW]),
    .fill_data(rd_data),
    .fill_layout(tags[3].layout),
    .sample_valid(sample_valid[WINDOW]),
    .sample(sample[WINDOW]),
    .sample_take(sample_take[WINDOW])
  );

  assign command_room = room[WARM] && room[WINDOW];

  // load the port register, alternating between the streams
  assign port_grant = rd_valid && rd_ready;
  assign port_load = !rd_valid || rd_ready;
  assign choose_window = request_valid[WINDOW] && (window_turn || !request_valid[WARM]);
  assign request_issue[WINDOW] = port_load && choose_window;
  assign request_issue[WARM] = port_load && !choose_window && request_valid[WARM];
  assign port_pending[WARM] = rd_valid && port_stream == 1'(WARM);
  assign port_pending[WINDOW] = rd_valid && port_stream == 1'(WINDOW);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      window_turn <= 1'b0;
    end else if (port_load) begin
      rd_valid <= |request_valid;
      if (|request_valid) begin
        window_turn <= !choose_window;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_stream <= choose_window;
      rd_word <= choose_window ? request_word[WINDOW] : request_word[WARM];
      rd_group <= choose_window ? request_group[WINDOW] : request_group[WARM];
      port_end <= choose_window ? request_end[WINDOW] : request_end[WARM];
      port_layout <= choose_window ? request_layout[WINDOW] : request_layout[WARM];
    end
  end

  // Follow each grant to its data, which returns exactly four cycles later.
  always_ff @(posedge clk) begin
    tags[0].stream <= port_stream;
    tags[0].layout <= port_layout;
    tags[3:1] <= tags[2:0];
  end

  assign fill_valid[WARM] = rd_data_valid && tags[3].stream == 1'(WARM);
  assign fill_valid[WINDOW] = rd_data_valid && tags[3].stream == 1'(WINDOW);

  // report commands whose last word is granted
  assign warm_done = (port_grant && port_stream == 1'(WARM) && port_end) || empty_done[WARM];
  assign window_done = port_grant && port_stream == 1'(WINDOW) && port_end;

  assign warm_valid = sample_valid[WARM];
  assign warm_sample = sample[WARM];
  assign sample_take[WARM] = warm_take;
  assign window_valid = sample_valid[WINDOW];
  assign window_sample = sample[WINDOW];
  assign sample_take[WINDOW] = window_take;

endmodule
