`verilator_config
lint_off -rule UNUSEDPARAM -file "*/jre_pkg.sv"
