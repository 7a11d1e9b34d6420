# Network unit: lint, Verilator testbench against the packetizer model, unit timing

NET_DIR   := $(BUILD)/net
NET_RTL   := rtl/common/tlmrx_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv \
             rtl/common/gray_sync.sv rtl/common/async_fifo.sv \
             rtl/net/net_pkg.sv rtl/net/skid_buffer.sv rtl/net/out_queue.sv rtl/net/time_of_year.sv rtl/net/packetizer.sv \
             rtl/net/datagram_builder.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv rtl/net/reg_protocol.sv \
             rtl/net/net_tx.sv rtl/net/net_regs.sv rtl/net/net_core.sv \
             rtl/net/rgmii_rx_io.sv rtl/net/rgmii_tx_io.sv rtl/net/net_top.sv
NET_TB    := tb/unit/net/ecp5_io_sim.sv tb/unit/net/tb_net.sv
NET_SEEDS ?= 1 2 3 4
NET_CELLS := $(firstword $(wildcard flow/ecp5_blackboxes.sv flow/lint_cells.sv))

$(NET_DIR)/tb/Vtb_net: $(NET_RTL) $(NET_TB) tb/unit/net/tb_net.cpp model/src/packetizer.cpp \
                       model/include/tlmrx/packetizer.hpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 3 -O2 --assert -Mdir $(NET_DIR)/tb --top-module tb_net -o Vtb_net \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" $(NET_RTL) $(NET_TB) \
	  $(CURDIR)/tb/unit/net/tb_net.cpp $(CURDIR)/model/src/packetizer.cpp

$(NET_DIR)/tb_dg/Vdatagram_builder: rtl/net/skid_buffer.sv rtl/net/datagram_builder.sv tb/unit/net/tb_datagram.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 3 -O2 --assert -Mdir $(NET_DIR)/tb_dg --top-module datagram_builder \
	  -GTIMEOUT_CLOCKS=400 -o Vdatagram_builder -CFLAGS "-std=c++17 -O2" \
	  rtl/net/skid_buffer.sv rtl/net/datagram_builder.sv $(CURDIR)/tb/unit/net/tb_datagram.cpp

net-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY $(NET_RTL) $(NET_CELLS) \
	  --top-module net_top

net-test: $(NET_DIR)/tb/Vtb_net $(NET_DIR)/tb_dg/Vdatagram_builder
	@pass=0; fail=0; \
	log=$(NET_DIR)/tb_dg/run.log; \
	if $(NET_DIR)/tb_dg/Vdatagram_builder > $$log 2>&1 && grep -q "^[0-9]* passed, 0 failed$$" $$log; then \
	  pass=$$((pass+1)); echo "  pass datagram builder: $$(tail -1 $$log)"; \
	else \
	  fail=$$((fail+1)); echo "  FAIL datagram builder (log $$log)"; grep "FAIL\|Error" $$log | head -20; \
	fi; \
	for seed in $(NET_SEEDS); do \
	  log=$(NET_DIR)/tb/seed$$seed.log; \
	  if $(NET_DIR)/tb/Vtb_net +seed=$$seed > $$log 2>&1 && grep -q "^[0-9]* passed, 0 failed$$" $$log; then \
	    pass=$$((pass+1)); echo "  pass net seed $$seed: $$(tail -1 $$log)"; \
	  else \
	    fail=$$((fail+1)); echo "  FAIL net seed $$seed (log $$log)"; grep FAIL $$log | head -20; tail -2 $$log; \
	  fi; \
	done; \
	echo "net testbench: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# Review cases of the register protocol and the receive overflow count, one
# bench each. Those that show a fault are known misses, so each goes through
# scripts/run_known.py.
NET_REVIEW := sound reject-number udp-checksum identifiers reset-address overflow-limit overflow-rx-reset

net-review-%: $(NET_DIR)/tb/Vtb_net
	@log=$(NET_DIR)/tb/review-$*.log; \
	$(NET_DIR)/tb/Vtb_net +seed=1 +review=$* > $$log 2>&1; status=$$?; \
	grep -E '^FAIL' $$log; tail -1 $$log; \
	[ $$status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$$' $$log

net-review: $(NET_DIR)/tb/Vtb_net
	@status=0; \
	for case in $(NET_REVIEW); do \
	  $(PYTHON) scripts/run_known.py net-review-$$case -- $(MAKE) --no-print-directory net-review-$$case || status=1; \
	done; \
	exit $$status

unit-net: net-review

# Directed case: frames in the first cycles after clk125_rst and rx_rst
net-rx-reset: $(NET_RTL) tb/unit/net/ecp5_io_sim.sv tb/unit/net/tb_rx_after_reset.sv
	@mkdir -p $(NET_DIR)/rx_reset
	verilator --binary --timing -j 3 -O2 -Wno-fatal --top-module tb_rx_after_reset --Mdir $(NET_DIR)/rx_reset \
	  -o tb_rx_after_reset $(NET_RTL) tb/unit/net/ecp5_io_sim.sv tb/unit/net/tb_rx_after_reset.sv \
	  > $(NET_DIR)/rx_reset/build.log 2>&1 || { tail -20 $(NET_DIR)/rx_reset/build.log; exit 1; }
	$(NET_DIR)/rx_reset/tb_rx_after_reset > $(NET_DIR)/rx_reset/run.log 2>&1; \
	  grep -E '^FAIL' $(NET_DIR)/rx_reset/run.log | head -20; tail -1 $(NET_DIR)/rx_reset/run.log; \
	  grep -q '^[0-9]* passed, 0 failed$$' $(NET_DIR)/rx_reset/run.log

# Four-state run in Icarus: no unknown control output from the first clock after reset
net-xcheck: $(NET_RTL) tb/unit/net/ecp5_io_sim.sv tb/unit/net/tb_net_xcheck.sv
	@mkdir -p $(NET_DIR)/icarus
	iverilog -g2012 -o $(NET_DIR)/icarus/xcheck $(NET_RTL) tb/unit/net/ecp5_io_sim.sv tb/unit/net/tb_net_xcheck.sv \
	  2> $(NET_DIR)/icarus/build.log || { cat $(NET_DIR)/icarus/build.log; exit 1; }
	vvp -n $(NET_DIR)/icarus/xcheck | tee $(NET_DIR)/icarus/run.log
	@grep -q "^1 passed, 0 failed$$" $(NET_DIR)/icarus/run.log

# Line coverage of the same testbench over the seeds (outside CI)
net-coverage: $(NET_RTL) $(NET_TB) tb/unit/net/tb_net.cpp model/src/packetizer.cpp
	@mkdir -p $(NET_DIR)/cov
	verilator --cc --exe --build -j 3 -O2 --assert --coverage-line -Mdir $(NET_DIR)/cov --top-module tb_net -o Vtb_net \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" $(NET_RTL) $(NET_TB) \
	  $(CURDIR)/tb/unit/net/tb_net.cpp $(CURDIR)/model/src/packetizer.cpp
	rm -f $(NET_DIR)/cov/seed*.dat
	@for seed in $(NET_SEEDS); do \
	  $(NET_DIR)/cov/Vtb_net +seed=$$seed +coverage=$(NET_DIR)/cov/seed$$seed.dat | tail -1 || exit 1; \
	done
	verilator_coverage --write $(NET_DIR)/cov/all.dat $(NET_DIR)/cov/seed*.dat
	rm -rf $(NET_DIR)/cov/annotate
	verilator_coverage --annotate $(NET_DIR)/cov/annotate --annotate-min 1 $(NET_DIR)/cov/all.dat

# Register-protocol model (Murphi, about 2 minutes) and planted RTL faults
# (about 4 minutes); both outside CI
net-murphi:
	sh tb/unit/net/run_murphi.sh $(NET_DIR)/murphi

net-faults:
	bash tb/unit/net/plant_faults.sh $(NET_DIR)/faults

# Each unit alone, out of context (exploratory, allow-fail): the clk125 and
# rx_clk units at 165 MHz, the record queue at 133 MHz for eng_clk
NET_TIMED := packetizer datagram_builder net_rx net_tx reg_protocol net_regs mac_rx

net-timing:
	@mkdir -p $(NET_DIR)/timing
	@for unit in $(NET_TIMED) out_queue; do \
	  yosys -q -l $(NET_DIR)/timing/$$unit.yosys.log \
	    -p "read_slang $(NET_RTL) --top $$unit; synth_ecp5 -nowidelut -top $$unit -json $(NET_DIR)/timing/$$unit.json" \
	    || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(NET_DIR)/timing/$$unit.json \
	    --out-of-context --freq $$(if [ $$unit = out_queue ]; then echo 133; else echo 165; fi) \
	    --placer static --timing-allow-fail \
	    --report $(NET_DIR)/timing/$$unit.report.json > $(NET_DIR)/timing/$$unit.pnr.log 2>&1 || exit 1; \
	  python3 -c "import json,sys; r=json.load(open(sys.argv[1])); \
	    print(sys.argv[2], ' '.join('%s %.1f MHz' % (c, v['achieved']) for c, v in r['fmax'].items()))" \
	    $(NET_DIR)/timing/$$unit.report.json $$unit || exit 1; \
	done

.PHONY: net-lint net-test net-review net-rx-reset net-xcheck net-coverage net-murphi net-faults net-timing
