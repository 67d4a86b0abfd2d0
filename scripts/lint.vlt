`verilator_config
// Waive the kit's cell models, which are not the RTL's to fix; their specify blocks and missing
// timescale are waived on the command line, because they are reported before this file applies
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
