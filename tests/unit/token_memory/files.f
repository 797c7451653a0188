../../../rtl/itd_pkg.sv
../../../rtl/output_token_queue.sv
../../../rtl/llr_writer_queue.sv
../../../rtl/llr_bank_arbiter.sv
../../../rtl/llr_store.sv
../../models/fakeram7_2048x39.v
token_memory_tb.sv
