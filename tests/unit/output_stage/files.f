../../../rtl/itd_pkg.sv
../../../rtl/output_token_queue.sv
../../../rtl/output_reader.sv
../../../rtl/beat_fifo.sv
../../../rtl/beat_handover.sv
../../../rtl/beat_port.sv
../../../rtl/command_parser.sv
../../../rtl/det_reset_align.sv
../../../rtl/output_stage.sv
output_stage_tb.sv
