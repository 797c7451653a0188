// Buffer word residues

module sample_word_residue (
  input  logic [12:0] word,
  output logic [2:0]  macro,
  output logic [2:0]  upper,
  output logic [2:0]  middle
);

  // Residues mod 3 are one-hot (bit r set for residue r). Because 16 is 1
  // mod 3, the residues of word[12:8], word[12:4] and the whole word add up
  // nibble by nibble.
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

  // add the residues nibble by nibble
  assign upper = residue(word[12:8]);
  assign middle = add_residue(upper, residue({1'b0, word[7:4]}));
  assign macro = add_residue(middle, residue({1'b0, word[3:0]}));

endmodule
