`verilator_config

// The simulation models of the vendor primitives only stand in for the
// cells, so their own style is not linted with the design.
lint_off -file "*tb/top/sim_primitives.v"

// Each module is also linted as a top of its own, which makes its port
// names C++ members. Inside the design they are not, so a port named like a
// C++ keyword is no fault.
lint_off -rule SYMRSVDWORD
