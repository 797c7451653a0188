// Read arbiter unit testbench

`timescale 1ns/1ps

module sample_arbiter_tb #(
  parameter int NUM_ENGINES = 4
);

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [NUM_ENGINES-1:0] request = '0;
  logic [NUM_ENGINES-1:0] grant;

  initial begin
    forever #0.5 clk = ~clk;
  end

  sample_arbiter #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dut (
    .clk(clk),
    .rst(rst),
    .request(request),
    .grant(grant)
  );

  // model the rotation: the engine after the last winner comes first
  int next_first = 0;
  int errors = 0;
  int grants [NUM_ENGINES];

  function automatic logic [NUM_ENGINES-1:0] expected_grant(input logic [NUM_ENGINES-1:0] requests,
                                                            input int first);
    for (int offset = 0; offset < NUM_ENGINES; offset++)
      if (requests[(first + offset) % NUM_ENGINES])
        return (NUM_ENGINES)'(1) << ((first + offset) % NUM_ENGINES);
    return '0;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (grant != expected_grant(request, next_first)) begin
        errors++;
        $display("%0t: requests %b granted %b, expected %b", $time, request, grant,
                 expected_grant(request, next_first));
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (grant[engine]) begin
          next_first = (engine + 1) % NUM_ENGINES;
          grants[engine]++;
        end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    $display("sample_arbiter_tb: 20000 cycles of random requests");
    repeat (20000) begin
      @(posedge clk);
      #0.1;
      request = (NUM_ENGINES)'($urandom);
      if ($urandom_range(3) == 0)
        request = '1;
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      $display("sample_arbiter_tb: engine %0d granted %0d times", engine, grants[engine]);
    $display("sample_arbiter_tb: %0d engines, %0d errors", NUM_ENGINES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("sample_arbiter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
