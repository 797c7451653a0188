// Write-back pipeline unit testbench

`timescale 1ns/1ps

module wb_pipe_tb;

  localparam int CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst;
  logic [263:0] wb_in;
  logic [263:0] wb_out;

  logic [263:0] sent [0:CYCLES-1];
  logic         reset_seen [0:CYCLES-1];
  int           errors = 0;
  int           checked = 0;
  int           seed = 1;

  wb_pipe dut (
    .clk(clk),
    .rst(rst),
    .wb_in(wb_in),
    .wb_out(wb_out)
  );

  // fab_clk period of 2 ns
  always #1 clk = ~clk;

  function automatic logic [263:0] random_word();
    logic [263:0] value;
    for (int i = 0; i < 9; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Reset is held in cycles 0-5 and 200-204, so cycles 6 and 205 are the first
  // after a reset ends.
  function automatic logic reset_in_cycle(input int t);
    return (t < 6) || (t >= 200 && t < 205);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("wb_pipe bench: %0d cycles, seed %0d", CYCLES, seed);
    rst = 1'b1;
    wb_in = random_word();
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);

      // expect the word of two cycles back, zero after a reset edge
      if (t >= 2) begin
        if (reset_seen[t - 1] || reset_seen[t - 2]) begin
          if (wb_out !== '0) begin
            errors++;
            $display("ERROR cycle %0d: wb_out %h, expected zero after a reset edge", t, wb_out);
          end
        end else if (wb_out !== sent[t - 2]) begin
          errors++;
          $display("ERROR cycle %0d: wb_out %h, expected wb_in of cycle %0d", t, wb_out, t - 2);
        end
        checked++;
      end
      if (t == 8 || t == 207) begin
        $display("  wb_in of cycle %0d, the first after reset, seen at cycle %0d", t - 2, t);
      end

      // drive this cycle's inputs
      rst = reset_in_cycle(t);
      wb_in = random_word();
      sent[t] = wb_in;
      reset_seen[t] = rst;
    end
    $display("  %0d cycles checked, two reset periods", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
