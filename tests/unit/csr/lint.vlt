`verilator_config
lint_off -rule UNUSEDPARAM -file "*/jre_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/jre_csr.sv" -match "*s_axil_*addr*[1:0]*"
lint_off -rule SYNCASYNCNET -file "*/jre_csr.sv" -match "*rst_ctl_n*"
