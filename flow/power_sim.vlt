`verilator_config
hier_block -module "gemm_tile"
