`verilator_config

// kit memory models
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"

// port A of every buffer macro only writes, so its read data is left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/ihp/ceb_sram_512x32.sv" -match "*'A_DOUT'"
