`verilator_config
// The ECP5 cell models are checked by their own bench
lint_off -file "*tb/cells/*"
