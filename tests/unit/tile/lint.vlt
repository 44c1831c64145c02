`verilator_config

// The package also holds the sizes of the spine and the top
lint_off -rule UNUSEDPARAM -file "*/wmc_pkg.sv"
