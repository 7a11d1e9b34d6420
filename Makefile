# haverhill-tlmrx build and test entry points
#
# make test     everything CI runs (lint, model tests, unit and top-level
#               testbenches, synthesis, pack, planted-bug check)
# make full     full-size runs for a release (place and route on four seeds,
#               timing, bitstream, coverage, netlist smoke, four-state run)
# make model    protocol models (Murphi), outside CI

SHELL   := /bin/bash
BUILD   := build
PYTHON  ?= python3
STAGE   := $(PYTHON) flow/stage.py
RTL     := $(shell sh flow/rtl_files.sh | grep -v '^-I')
LPF     := constraints/haverhill.lpf
# The first seed is the committed one
SEEDS   ?= 1 2 3 4
# Top-level parameter overrides for synthesis (-GNAME=VALUE), none in CI or a release
TOP_PARAMS ?=

.PHONY: test lint model-test unit tb synth pack mutants full pnr timing model ooc explore clean \
        unit-long constraints-check flow-check docs-check unit-frontend unit-channelizer unit-buffers unit-scheduler sched-review \
        unit-soqpsk unit-sram unit-net unit-top unit-common multih-ber

test: lint model-test unit tb synth pack constraints-check flow-check docs-check mutants
	@echo "make test: every stage passed"

# Lint
lint:
	@mkdir -p $(BUILD)/lint
	sh flow/rtl_files.sh > $(BUILD)/lint/rtl.f
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-UNUSEDPARAM --top-module haverhill_top \
	  -f $(BUILD)/lint/rtl.f flow/ecp5_blackboxes.sv 2>&1 | tee $(BUILD)/lint/lint.log
	@! grep -q '^%\(Warning\|Error\)' $(BUILD)/lint/lint.log

# Model
include model/model.mk

# Unit and top-level testbenches
include tb/unit/net/net.mk
include tb/unit/soqpsk/soqpsk.mk
include tb/unit/multih_correlative/trellis.mk
include tb/unit/multih_correlative/ring.mk
include tb/unit/multih_correlative/engine.mk
include tb/top/tb.mk
include tb/netlist/netlist.mk

unit: unit-frontend unit-channelizer unit-buffers unit-scheduler unit-soqpsk unit-multih-correlative-engine unit-sram unit-net \
      unit-top

unit-frontend:
	$(PYTHON) scripts/design_halfband.py --check
	sh tb/unit/frontend/run.sh

unit-channelizer:
	$(PYTHON) scripts/design_prototype.py --root $(BUILD)/channelizer/gen
	bash tb/unit/channelizer/run.sh
	bash tb/unit/channelizer/run_x.sh

unit-buffers:
	sh tb/unit/buffers/run.sh

unit-scheduler:
	$(PYTHON) scripts/run_known.py unit-scheduler -- sh tb/unit/scheduler/run.sh
	$(MAKE) --no-print-directory sched-review

# Review cases of the restart hold, one run each on the scheduler bench. Those
# that show a fault are known misses, so each goes through scripts/run_known.py.
SCHED_REVIEW := hold_full_load hold_flush_table hold_join_stop hold_give_up_copy hold_lost_count \
                hold_second_reset

sched-review-%:
	@log=$(BUILD)/scheduler/tb/review-$*.log; \
	$(BUILD)/scheduler/tb/obj/tb_sched tests/cases/$*.txt > $$log 2>&1; status=$$?; \
	grep -m5 FAIL $$log; tail -1 $$log; \
	[ $$status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$$' $$log

sched-review:
	sh tb/unit/scheduler/run_build.sh $(BUILD)/scheduler/tb
	@status=0; \
	for case in $(SCHED_REVIEW); do \
	  $(PYTHON) scripts/run_known.py sched-review-$$case -- $(MAKE) --no-print-directory sched-review-$$case || status=1; \
	done; \
	exit $$status

unit-soqpsk: soqpsk-lint soqpsk-test

unit-sram:
	sh tb/unit/sram/run.sh
	sh tb/unit/sram/iopack.sh

unit-net: net-lint net-test net-xcheck

unit-top:
	sh tb/unit/top/run.sh

unit-common: unit-sram unit-buffers

tb: tb-selftest
	$(PYTHON) scripts/run_known.py tb-smoke -- $(MAKE) tb-smoke
	$(PYTHON) scripts/run_known.py tb-full_load_short -- $(MAKE) tb-full-load-short

# Synthesis and pack
$(BUILD)/synth/rtl.f: $(RTL) flow/rtl_files.sh
	@mkdir -p $(BUILD)/synth
	sh flow/rtl_files.sh > $@.tmp && (cmp -s $@.tmp $@ || mv $@.tmp $@); rm -f $@.tmp

synth: $(BUILD)/synth/rtl.f
	$(STAGE) --name synth --dir $(BUILD)/synth --tools yosys \
	  --inputs flow/synth.ys flow/synth.sh flow/ecp5_blackboxes.sv $(BUILD)/synth/rtl.f $(RTL) $(wildcard rtl/*/*.svh) \
	  --outputs $(BUILD)/synth/haverhill.json $(BUILD)/synth/utilization.txt \
	  -- SYNTH_DIR=$(BUILD)/synth sh flow/synth.sh $(TOP_PARAMS)
	$(PYTHON) scripts/unit_area.py $(BUILD)/synth/haverhill.json
	$(PYTHON) scripts/run_known.py synth-fit -- $(PYTHON) scripts/utilization.py $(BUILD)/synth/utilization.txt

pack: synth
	$(STAGE) --name pack --dir $(BUILD)/pack --tools nextpnr-ecp5 \
	  --inputs $(BUILD)/synth/haverhill.json $(LPF) \
	  --outputs $(BUILD)/pack/pack.log.ok \
	  -- "nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/synth/haverhill.json --lpf $(LPF) --pack-only -l $(BUILD)/pack/nextpnr.log && touch $(BUILD)/pack/pack.log.ok"
	$(PYTHON) scripts/run_known.py pack-fit -- $(PYTHON) scripts/pack_fit.py $(BUILD)/pack/nextpnr.log
	$(PYTHON) scripts/check_pins.py $(LPF)

constraints-check:
	$(PYTHON) scripts/check_pins.py $(LPF)
	$(PYTHON) scripts/check_constraints.py $(LPF)

flow-check:
	$(PYTHON) scripts/check_flow.py
	$(PYTHON) scripts/test_pnr_checks.py $(BUILD)/pnr-checks

# Every reStructuredText page parses without a warning
docs-check:
	$(PYTHON) scripts/check_docs.py

# Full-size place and route, one process per seed. Every seed is reported
# before the status of its job decides the target.
pnr: synth
	@mkdir -p $(BUILD)/pnr; jobs=""; \
	for seed in $(SEEDS); do \
	  out=$(BUILD)/pnr/seed$$seed; \
	  $(STAGE) --name pnr --dir $$out --tools nextpnr-ecp5 ecppack \
	    --inputs $(BUILD)/synth/haverhill.json $(LPF) flow/pnr.sh flow/floorplan.py \
	    --outputs $$out/report.json $$out/haverhill.config $$out/haverhill.bit \
	    -- sh flow/pnr.sh $$seed $$out > $(BUILD)/pnr/seed$$seed.out 2>&1 & \
	  jobs="$$jobs $$seed:$$!"; \
	done; \
	status=0; \
	for job in $$jobs; do \
	  wait $${job#*:} || { status=1; echo "pnr: seed $${job%%:*} failed"; }; \
	  cat $(BUILD)/pnr/seed$${job%%:*}.out; \
	done; \
	$(PYTHON) scripts/timing_check.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)) || status=1; \
	exit $$status

# Multi-h error-rate curves of the model, outside CI, about 40 minutes; rewrites runs/ber/multih_ber.*
multih-ber:
	sh runs/ber/multih_run.sh

# Protocol models (Murphi), outside CI
model:
	sh formal/ownership/run.sh
	sh formal/sram_pipeline/run.sh
	$(MAKE) net-murphi

# Full-size runs for a release, outside CI: every unit alone out of context,
# the whole chip on four seeds, every top-level case, line coverage and the
# four-state run
ooc:
	sh tb/unit/frontend/timing.sh
	bash tb/unit/channelizer/ooc_timing.sh 1 2 3 4
	sh tb/unit/scheduler/timing.sh $(BUILD)/scheduler/timing 1
	sh tb/unit/sram/timing.sh
	sh tb/unit/top/ooc_timing.sh
	$(MAKE) soqpsk-timing multih-correlative-engine-timing net-timing

# Long unit runs: scheduler stress on 20 seeds and its planted faults, and
# frames received as the network's resets end
unit-long:
	sh tb/unit/scheduler/stress.sh $(BUILD)/scheduler/stress
	sh tb/unit/scheduler/planted.sh
	$(MAKE) net-rx-reset

full: pnr ooc unit-long tb-cases tb-coverage tb-icarus

# Planted faults: each row of tests/planted_faults.tsv must be caught
mutants:
	$(PYTHON) scripts/plant_faults.py run --work $(BUILD)/faults

# Exploratory whole-chip run that gives figures even when timing fails, as
# recorded in runs/wholechip-05 (make explore TOP_PARAMS=-GMULTIH_BUILT=0 SEED=1)
SEED ?= 2
explore: synth
	sh flow/explore.sh $(SEED) $(BUILD)/explore/seed$(SEED)

clean:
	rm -rf $(BUILD)/*
