// LLR bank arbiter

module llr_bank_arbiter #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                         read_request,
  input  logic [1:0]                   read_bank,
  input  logic                         token_write_request,
  input  logic [1:0]                   token_write_bank,
  input  logic                         token_read_request,
  input  logic [1:0]                   token_read_bank,
  output logic                         token_write_grant,
  output logic                         token_read_grant,
  output logic [2:0]                   bank_token_write,
  output logic [2:0]                   bank_token_read,
  input  logic [NUM_ENGINES-1:0]       write_request,
  input  logic [NUM_ENGINES-1:0][1:0]  write_bank,
  output logic [NUM_ENGINES-1:0]       write_grant,
  output logic [2:0]                   bank_read,
  output logic [2:0][NUM_ENGINES-1:0]  bank_write
);

  // give each bank to the reader first, then to the token queue's write and read, then to
  // the lowest engine
  // The token queue goes ahead of the engines so that its word is never held for more
  // than the one cycle in three that the reader can take a bank.
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      logic taken;
      taken = read_request && read_bank == 2'(bank);
      bank_read[bank] = taken;
      bank_token_write[bank] = token_write_request && token_write_bank == 2'(bank) && !taken;
      taken = taken || bank_token_write[bank];
      bank_token_read[bank] = token_read_request && token_read_bank == 2'(bank) && !taken;
      taken = taken || bank_token_read[bank];
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        bank_write[bank][engine] = 1'b0;
        if (write_request[engine] && write_bank[engine] == 2'(bank) && !taken) begin
          bank_write[bank][engine] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  assign token_write_grant = |bank_token_write;
  assign token_read_grant = |bank_token_read;

  // collect the grant of each engine
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      write_grant[engine] = bank_write[0][engine] || bank_write[1][engine] || bank_write[2][engine];
    end
  end

endmodule
