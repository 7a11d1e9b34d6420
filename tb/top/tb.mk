# Top-level testbench: checker and bench self-tests, cases on the receiver

TB_TOOLS := STIMGEN=$(BUILD)/model/bin/stimgen TLMRX_MODEL=$(BUILD)/model/bin/tlmrx_model TB_BUILD=$(BUILD)/tb
TB_CASES := $(patsubst tests/cases/%.case,%,$(sort $(wildcard tests/cases/*.case)))
TB_RUNS  := $(BUILD)/tb/verilator-haverhill_top

# Cases share one Verilator build and run TB_JOBS at a time
TB_JOBS ?= 6
TB_PARALLEL = printf '%s\n' $(1) | xargs -P $(TB_JOBS) -I{} sh -c \
  '$(TB_TOOLS) TB_NO_BUILD=1 $(2) sh tb/top/run_case.sh {} verilator > $(BUILD)/tb/{}$(3).out 2>&1; \
   echo $$? > $(BUILD)/tb/{}$(3).status'

tb-selftest: model-tools
	$(PYTHON) scripts/check_capture.py --self-test $(BUILD)/tb/selftest
	$(PYTHON) scripts/case_loop_words.py --tool $(BUILD)/model/bin/multih_loop_words
	$(PYTHON) scripts/case_loop_words.py --tool $(BUILD)/model/bin/multih_loop_words --self-test
	$(TB_TOOLS) sh tb/top/bench_selftest.sh

tb-smoke: model-tools
	$(TB_TOOLS) sh tb/top/run_case.sh smoke verilator

# Four-state run of stamps, the case whose first time packet after the last
# domain reset comes earliest, cut after that packet. The checker must fail the
# same run once its traffic after that reset is taken away, and the same build
# then runs with adc_pdwn forced unknown 5 us after dsp_rst falls, which must be
# caught.
ICARUS_RUN := $(BUILD)/tb/icarus-haverhill_top/stamps

tb-icarus: model-tools
	$(PYTHON) scripts/run_known.py tb-icarus -- 'TB_RUN_NS=1370000 $(TB_TOOLS) sh tb/top/run_case.sh stamps icarus && \
	  $(PYTHON) tb/top/check_four_state.py $(ICARUS_RUN)'
	$(PYTHON) tb/top/check_four_state.py $(ICARUS_RUN) --without-traffic
	rm -rf $(ICARUS_RUN)-forced && mkdir -p $(ICARUS_RUN)-forced
	cp $(ICARUS_RUN)/adc.txt $(ICARUS_RUN)/requests.txt $(ICARUS_RUN)-forced/
	sed -e 's|$(ICARUS_RUN)/|$(ICARUS_RUN)-forced/|g' -e 's/+run_ns=[0-9]*/+run_ns=1040000/' \
	  $(ICARUS_RUN)/tb.args > $(ICARUS_RUN)-forced/tb.args
	vvp -n $(BUILD)/tb/icarus-haverhill_top.vvp $$(cat $(ICARUS_RUN)-forced/tb.args) +four_state_force_ns=5000 \
	  > $(ICARUS_RUN)-forced/sim.log 2>&1
	$(PYTHON) tb/top/check_four_state.py $(ICARUS_RUN)-forced --expect-error adc_pdwn

# The CI form of the full-load case, on the build of tb-smoke when there is one
tb-full-load-short: model-tools
	$(TB_TOOLS) TB_NO_BUILD=1 sh tb/top/run_case.sh full_load_short verilator

# A fade in one channel leaves every other channel's packets unchanged
tb-neighbours: model-tools
	@mkdir -p $(BUILD)/tb
	$(TB_TOOLS) TB_NO_BUILD=1 sh tb/top/run_case.sh neighbours verilator > $(BUILD)/tb/neighbours.out 2>&1 || true
	$(TB_TOOLS) TB_NO_BUILD=1 sh tb/top/run_case.sh neighbours_fade verilator > $(BUILD)/tb/neighbours_fade.out 2>&1 || true
	$(PYTHON) scripts/compare_capture.py $(TB_RUNS)/neighbours $(TB_RUNS)/neighbours_fade --ignore 12

# Every case (outside CI), then the neighbour comparison. A case listed in
# tests/known_failures.txt as tb-<case> is a known miss while it fails.
TB_VERDICT = $(PYTHON) scripts/run_known.py --known-code 3 $(1) -- $(2) > $(BUILD)/tb/$(1).known 2>&1; \
  case $$? in 0) r=pass;; 3) r=known;; *) r=FAIL; status=1;; esac

tb-cases: model-tools
	@mkdir -p $(BUILD)/tb
	@$(TB_TOOLS) sh tb/top/run_case.sh smoke verilator > $(BUILD)/tb/smoke.out 2>&1; echo $$? > $(BUILD)/tb/smoke.status
	@$(call TB_PARALLEL,$(filter-out smoke,$(TB_CASES)),,)
	@status=0; for c in $(TB_CASES); do \
	  $(call TB_VERDICT,tb-$$c,test "$$(cat $(BUILD)/tb/$$c.status)" = 0); \
	  echo "$$r $$c: $$(grep -h 'passed,' $(BUILD)/tb/$$c.out | tail -1)"; \
	done; \
	$(call TB_VERDICT,tb-neighbours_compare,$(PYTHON) scripts/compare_capture.py $(TB_RUNS)/neighbours \
	  $(TB_RUNS)/neighbours_fade --ignore 12); \
	echo "$$r neighbours_compare: $$(grep -v KNOWN $(BUILD)/tb/tb-neighbours_compare.known | tail -1)"; exit $$status

# RTL line coverage over every case (outside CI), against the 90% bar
tb-coverage: model-tools
	@mkdir -p $(BUILD)/tb
	@TB_COVERAGE=1 $(TB_TOOLS) sh tb/top/run_case.sh smoke verilator > $(BUILD)/tb/smoke.cov.out 2>&1 || true
	@$(call TB_PARALLEL,$(filter-out smoke,$(TB_CASES)),TB_COVERAGE=1,.cov)
	$(PYTHON) tb/top/coverage.py $(TB_RUNS)/*/coverage.dat --cases tests/cases --info $(BUILD)/tb/coverage.info \
	  --newer-than $(BUILD)/tb/obj-verilator-haverhill_top-coverage/Vtb_top --misses $(BUILD)/tb/coverage_misses.txt

.PHONY: tb-selftest tb-smoke tb-icarus tb-full-load-short tb-neighbours tb-cases tb-coverage
