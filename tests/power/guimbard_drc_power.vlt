`verilator_config

// Keep the package out of the activity file, whose single top must be the harness
tracing_off -file "*guimbard_drc_pkg.sv"
