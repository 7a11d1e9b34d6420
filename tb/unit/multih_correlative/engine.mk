# Correlative multi-h engine: lint, bench against the model (in make test), timing alone, size by part

MULTIH_CORRELATIVE_ENGINE_RTL := rtl/common/tlmrx_pkg.sv rtl/trellis/block_finalizer.sv \
  $(wildcard rtl/multih_correlative/multih_correlative_*.sv)

multih-correlative-engine-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/common $(MULTIH_CORRELATIVE_ENGINE_RTL) flow/ecp5_blackboxes.sv \
	  --top-module multih_correlative_engine

unit-multih-correlative-engine: multih-correlative-engine-lint
	$(PYTHON) scripts/run_known.py unit-multih-correlative-engine-bench -- sh tb/unit/multih_correlative/engine_run.sh

# Out of context at 100 MHz, seeds 1 to 4 side by side
multih-correlative-engine-timing:
	sh tb/unit/multih_correlative/engine_timing.sh

# LUT equivalents by part: ring, close module and trellis unit alone, block control around black boxes
multih-correlative-engine-size:
	sh tb/unit/multih_correlative/engine_size.sh

.PHONY: multih-correlative-engine-lint unit-multih-correlative-engine multih-correlative-engine-timing \
  multih-correlative-engine-size
