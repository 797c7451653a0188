// LLR bank arbiter

module llr_bank_arbiter #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                         read_request,
  input  logic [1:0]                   read_bank,
  input  logic [NUM_ENGINES-1:0]       write_request,
  input  logic [NUM_ENGINES-1:0][1:0]  write_bank,
  output logic [NUM_ENGINES-1:0]       write_grant,
  output logic [2:0]                   bank_read,
  output logic [2:0][NUM_ENGINES-1:0]  bank_write
);

  // give each bank to the reader first, then to the lowest engine
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      logic taken;
      taken = read_request && read_bank == 2'(bank);
      bank_read[bank] = taken;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        bank_write[bank][engine] = 1'b0;
        if (write_request[engine] && write_bank[engine] == 2'(bank) && !taken) begin
          bank_write[bank][engine] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  // collect the grant of each engine
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      write_grant[engine] = bank_write[0][engine] || bank_write[1][engine] || bank_write[2][engine];
    end
  end

endmodule
