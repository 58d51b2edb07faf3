`verilator_config

// Reset requests and test hooks written by the testbench
public_flat_rw -module "rtt_top" -var "sim_*"

// Descriptor buses of the port units, for the timestamp offset measurement
public_flat_rd -module "port_unit" -var "desc_valid"
public_flat_rd -module "port_unit" -var "desc_data"
