// Sample buffer testbench functions

package sample_bench_pkg;

  // buffer word contents of a sector
  function automatic logic [35:0] pattern(input int label, input int word);
    logic [63:0] mixed;
    mixed = (64'(label) * 64'd6144 + 64'(word)) * 64'h9E3779B97F4A7C15;
    return mixed[63:28];
  endfunction

  // offset estimates of the smoother's nth second pass since reset
  function automatic logic signed [5:0] estimate(input int pass_index, input int segment, input int spacing);
    int state;
    state = (pass_index * 5 + segment * 3 + segment / 16) % 8;
    return 6'((state - 4) * spacing);
  endfunction

  // first and last buffer word a window reads, warm-up included
  function automatic int first_word(input int window);
    return (window == 0) ? 0 : (32 * window - 16) / 6;
  endfunction

  function automatic int last_word(input int window);
    return (window == 1151) ? (32 * window + 31) / 6 : (32 * window + 47) / 6;
  endfunction

endpackage
