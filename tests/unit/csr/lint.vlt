`verilator_config
lint_off -rule UNUSEDPARAM -file "*/jre_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/jre_csr.sv" -match "*s_axil_*addr*[1:0]*"
lint_off -rule SYNCASYNCNET -file "*/jre_csr.sv" -match "*rst_ctl_n*"
// rst_pt_n clears the synchronizer asynchronously and the valid and credit stages at clk_pt edges
lint_off -rule SYNCASYNCNET -file "*/jre_passthrough.sv" -match "*rst_pt_n*"
