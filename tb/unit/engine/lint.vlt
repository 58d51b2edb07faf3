`verilator_config
lint_off -file "*sim_primitives.v"
