# Sample ring of the correlative multi-h engine: lint, bench against the model, timing alone; outside make test

MULTIH_CORRELATIVE_RING_RTL := $(wildcard rtl/multih_correlative/multih_correlative_ring*.sv)

multih-correlative-ring-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(MULTIH_CORRELATIVE_RING_RTL) flow/ecp5_blackboxes.sv \
	  --top-module multih_correlative_ring

unit-multih-correlative-ring: multih-correlative-ring-lint
	$(PYTHON) scripts/run_known.py unit-multih-correlative-ring-bench -- sh tb/unit/multih_correlative/ring_run.sh

# Out of context at 100 MHz, three seeds side by side
multih-correlative-ring-timing:
	sh tb/unit/multih_correlative/ring_timing.sh

.PHONY: multih-correlative-ring-lint unit-multih-correlative-ring multih-correlative-ring-timing
