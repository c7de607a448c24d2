`verilator_config

// The platform's cell models are read as they are, so their own findings are waived
lint_off -rule SPECIFYIGN
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// Only the platform's cell models carry a timescale
lint_off -rule TIMESCALEMOD
