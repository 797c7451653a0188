// Buffer word to macro address

module sample_word_address (
  input  logic [12:0] word,
  input  logic [2:0]  upper,
  input  logic [2:0]  middle,
  output logic [10:0] address
);

  function automatic logic [2:0] residue(input logic [4:0] value);
    return 3'b001 << (value % 5'd3);
  endfunction

  function automatic logic [2:0] add_residue(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] sum;
    sum[0] = (left[0] & right[0]) | (left[1] & right[2]) | (left[2] & right[1]);
    sum[1] = (left[0] & right[1]) | (left[1] & right[0]) | (left[2] & right[2]);
    sum[2] = (left[0] & right[2]) | (left[2] & right[0]) | (left[1] & right[1]);
    return sum;
  endfunction

  // multiply by 2^shift mod 3, which swaps residues 1 and 2 for odd shifts
  function automatic logic [2:0] scale(input logic [2:0] value, input int shift);
    return (shift % 2 == 1) ? {value[1], value[2], value[0]} : value;
  endfunction

  // Long division by 3: quotient bit i is set when word[12:i+1] mod 3 is 2,
  // or is 1 with word[i] set. The residue of word[12:i+1] is taken from the
  // upper or middle residue and the few bits of word below them.
  logic [10:0][2:0] remainder;

  always_comb begin
    for (int index = 0; index < 11; index++) begin
      if (index + 1 >= 8)
        remainder[index] = residue(5'(word[12:8] >> (index - 7)));
      else if (index + 1 >= 4)
        remainder[index] = add_residue(scale(upper, 7 - index), residue(5'(word[7:4] >> (index - 3))));
      else
        remainder[index] = add_residue(scale(middle, 3 - index), residue(5'(word[3:0] >> (index + 1))));
      address[index] = remainder[index][2] | (remainder[index][1] & word[index]);
    end
  end

endmodule
