../../../rtl/det_reset_align.sv
../../../rtl/command_parser.sv
command_parser_tb.sv
