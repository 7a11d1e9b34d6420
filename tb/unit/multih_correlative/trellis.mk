# Trellis units of the correlative multi-h engine: lint, Verilator bench against the model and
# out-of-context timing, outside make test

MULTIH_TRELLIS_RTL := $(wildcard rtl/multih_correlative/multih_correlative_trellis*.sv) \
  rtl/multih_correlative/multih_correlative_ring_mult.sv flow/ecp5_blackboxes.sv

multih-trellis-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(MULTIH_TRELLIS_RTL) --top-module multih_correlative_trellis

unit-multih-correlative-trellis: multih-trellis-lint
	$(PYTHON) scripts/run_known.py unit-multih-correlative-trellis-bench -- sh tb/unit/multih_correlative/trellis_run.sh

# Seeds 1 to 3 side by side
multih-trellis-timing:
	sh tb/unit/multih_correlative/trellis_timing.sh multih_correlative_trellis

# The reduced-state unit against the class's 16-state option
multih-trellis-reduced-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(MULTIH_TRELLIS_RTL) --top-module multih_correlative_trellis_reduced

unit-multih-correlative-trellis-reduced: multih-trellis-reduced-lint
	$(PYTHON) scripts/run_known.py unit-multih-correlative-trellis-reduced-bench -- sh tb/unit/multih_correlative/trellis_reduced_run.sh

multih-trellis-reduced-timing:
	sh tb/unit/multih_correlative/trellis_timing.sh multih_correlative_trellis_reduced

.PHONY: multih-trellis-lint unit-multih-correlative-trellis multih-trellis-timing multih-trellis-reduced-lint \
        unit-multih-correlative-trellis-reduced multih-trellis-reduced-timing
