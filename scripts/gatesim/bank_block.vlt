`verilator_config
hier_block -module "jre_bank"
