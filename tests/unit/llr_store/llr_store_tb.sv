// LLR store testbench

`timescale 1ns/1ps

module llr_store_tb;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
  end

  // the same traffic at three, four and five engines
  logic done3;
  logic done4;
  logic done5;
  int   errors3;
  int   errors4;
  int   errors5;

  llr_store_harness #(.NUM_ENGINES(3)) u_three (.clk(clk), .rst(rst), .done(done3), .errors(errors3));
  llr_store_harness #(.NUM_ENGINES(4)) u_four (.clk(clk), .rst(rst), .done(done4), .errors(errors4));
  llr_store_harness #(.NUM_ENGINES(5)) u_five (.clk(clk), .rst(rst), .done(done5), .errors(errors5));

  initial begin
    wait (done3 && done4 && done5);
    if (errors3 + errors4 + errors5 == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors3 + errors4 + errors5);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
