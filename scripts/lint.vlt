`verilator_config
// Kit cell models are read only for their ports
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
