`verilator_config
// rst_pt_n clears the pass-through's synchronizer asynchronously and its valid and credit stages at clk_pt edges
lint_off -rule SYNCASYNCNET -file "*/jre_top.sv" -match "*rst_pt_n*"
