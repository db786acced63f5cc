`verilator_config

// kit models
lint_off -file "*/ihp-sg13g2/libs.ref/*"
