`verilator_config
// Kit simulation models are read in place and linted by their own makers
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
