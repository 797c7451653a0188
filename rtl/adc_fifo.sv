// ADC word FIFO

module adc_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,

  input  logic        det_clk,
  input  logic        det_rst,
  output logic        flushing,
  output logic        word_valid,
  output logic [23:0] word_data,
  input  logic        word_take
);

  // register the ADC port
  logic [23:0] port_data;
  logic        port_valid;

  always_ff @(posedge adc_clk) begin
    port_data <= adc_data;
  end

  always_ff @(posedge adc_clk) begin
    if (adc_rst)
      port_valid <= 1'b0;
    else
      port_valid <= adc_valid;
  end

  // bring the det reset request into adc_clk
  logic flush_request;
  logic request_adc;

  sync_cell u_request_sync (
    .clk(adc_clk),
    .d(flush_request),
    .q(request_adc)
  );

  // run the flush on the adc side
  // The write pointer is cleared two cycles after flush_report rises, so the
  // read side is already tracking when the multi-bit jump reaches it.
  logic flush_adc;
  logic flush_delay;
  logic flush_clear;
  logic flush_report;

  assign flush_adc = adc_rst | request_adc;

  always_ff @(posedge adc_clk) begin
    flush_delay <= flush_adc;
    flush_clear <= flush_delay;
    flush_report <= flush_adc | flush_delay | flush_clear;
  end

  // write the storage
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_next;
  logic        write_enable;
  logic [23:0] storage [16];

  assign write_enable = port_valid & ~flush_adc & ~flush_report;
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge adc_clk) begin
    if (flush_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (write_enable)
      storage[write_binary[3:0]] <= port_data;
  end

  // bring the pointer and the flush into det_clk
  logic [4:0] write_gray_det;
  logic       report_det;

  for (genvar index = 0; index < 5; index++) begin : g_pointer_sync
    sync_cell u_pointer_sync (
      .clk(det_clk),
      .d(write_gray[index]),
      .q(write_gray_det[index])
    );
  end

  sync_cell u_report_sync (
    .clk(det_clk),
    .d(flush_report),
    .q(report_det)
  );

  // request the flush from det_clk
  // Held from det reset until the adc side reports its flush, so the flush
  // runs as one interval on the det side whatever the two clocks do.
  always_ff @(posedge det_clk) begin
    if (det_rst)
      flush_request <= 1'b1;
    else if (report_det)
      flush_request <= 1'b0;
  end

  assign flushing = det_rst | flush_request | report_det;

  // read in det_clk
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  logic [4:0] write_binary_det;
  logic       read_enable;

  for (genvar index = 0; index < 5; index++) begin : g_gray_decode
    assign write_binary_det[index] = ^(write_gray_det >> index);
  end

  assign read_next = read_binary + 5'd1;
  assign read_enable = (read_gray != write_gray_det) & ~flushing & (~word_valid | word_take);

  // track the write pointer while flushing, so both sides agree on an empty FIFO
  always_ff @(posedge det_clk) begin
    if (flushing) begin
      read_binary <= write_binary_det;
      read_gray <= write_gray_det;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // hold the head word
  always_ff @(posedge det_clk) begin
    if (flushing)
      word_valid <= 1'b0;
    else if (read_enable)
      word_valid <= 1'b1;
    else if (word_take)
      word_valid <= 1'b0;
  end

  always_ff @(posedge det_clk) begin
    if (read_enable)
      word_data <= storage[read_binary[3:0]];
  end

endmodule
