`verilator_config

// The partition is built once as its own block, which keeps the top's build short
hier_block -module "sack_bank"
