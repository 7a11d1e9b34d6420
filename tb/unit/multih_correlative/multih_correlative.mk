# Correlative multi-h engine units: lint and Verilator benches against the model, outside make test

MULTIH_CORRELATIVE_RTL := $(wildcard rtl/multih_correlative/*.sv)

multih-correlative-lint:
	for top in $(basename $(notdir $(MULTIH_CORRELATIVE_RTL))); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(MULTIH_CORRELATIVE_RTL) flow/ecp5_blackboxes.sv --top-module $$top || exit 1; \
	done

unit-multih-correlative: multih-correlative-lint
	sh tb/unit/multih_correlative/run.sh

.PHONY: multih-correlative-lint unit-multih-correlative
