#!/bin/sh
# Run one case of tests/cases on the top-level testbench and check the capture
#
# usage: tb/top/run_case.sh <case> [verilator|icarus] [haverhill_top|bench_stub_top]
set -eu

name=$1
simulator=${2:-verilator}
dut=${3:-haverhill_top}
build=${TB_BUILD:-build/tb}
run=$build/$simulator-$dut/$name
mkdir -p "$run"
rm -f "$run/capture.txt" "$run/events.txt" "$run/expected.txt"

# Stimulus
stimgen=${STIMGEN:-build/model/bin/stimgen}
[ -x "$stimgen" ] || { echo "run_case: $stimgen missing (make model-tools)"; exit 1; }
"$stimgen" "tests/cases/$name.case" "$run" > "$run/stimgen.log"

# Sources
tb_files="tb/models/tb_log_pkg.sv tb/models/adc_model.sv tb/models/clock_models.sv
          tb/models/sram_model.sv tb/models/rgmii_phy_model.sv tb/top/tb_top.sv"
if [ "$dut" = bench_stub_top ]; then
  dut_files=tb/top/bench_stub_top.sv
  defines=""
else
  ls tb/cells/*.sv > /dev/null 2>&1 || { echo "run_case: no ECP5 cell models in tb/cells"; exit 1; }
  # Packages ahead of the units that import them
  rtl_files=$(sh flow/rtl_files.sh | grep -v '^-I')
  dut_files="$(echo "$rtl_files" | grep '_pkg\.sv$' | tr '\n' ' ') $(echo "$rtl_files" | grep -v '_pkg\.sv$' | tr '\n' ' ')
             $(sh flow/rtl_files.sh | grep '^-I' | tr '\n' ' ') $(ls tb/cells/*.sv | tr '\n' ' ')"
  defines="-DTB_CAPTURE_PROBE -Itb/top"
fi

# Simulation
case $simulator in
  # TB_COVERAGE=1 adds line coverage, TB_NO_BUILD=1 reuses a build so that
  # cases can run side by side
  verilator)
    obj=$build/obj-verilator-$dut
    coverage=""
    if [ "${TB_COVERAGE:-0}" = 1 ]; then
      obj=$obj-coverage
      coverage="--coverage-line"
    fi
    [ "${TB_NO_BUILD:-0}" = 1 ] && [ -x "$obj/Vtb_top" ] ||
    verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style $coverage \
      --top-module tb_top -DTB_DUT=$dut $defines -Mdir "$obj" $tb_files $dut_files > "$obj.log" 2>&1 ||
      { grep -m 20 '%Error' "$obj.log"; echo "run_case: Verilator build failed"; exit 1; }
    "$obj/Vtb_top" $(cat "$run/tb.args") +verilator+coverage+file+"$run/coverage.dat" > "$run/sim.log" 2>&1 ||
      { tail -20 "$run/sim.log"; echo "run_case: simulation failed"; exit 1; }
    ;;
  icarus)
    # Icarus cannot read the RTL's SystemVerilog, so yosys flattens it into
    # plain Verilog with the ECP5 primitives left as instances of tb/cells
    flat=$build/icarus-flat
    mkdir -p "$flat"
    if [ "$dut" = haverhill_top ]; then
      { printf 'read_slang --top haverhill_top --empty-blackboxes '
        echo "$rtl_files" | grep '_pkg\.sv$' | tr '\n' ' '
        echo "$rtl_files" | grep -v '_pkg\.sv$' | tr '\n' ' '
        echo flow/ecp5_blackboxes.sv
        printf 'hierarchy -top haverhill_top\nproc\nflatten\nbwmuxmap\nopt_clean\n'
        echo "write_verilog -noattr $flat/haverhill_top.v"; } > "$flat/flatten.ys"
      yosys -q -s "$flat/flatten.ys" > "$flat/yosys.log" 2>&1 ||
        { tail -5 "$flat/yosys.log"; echo "run_case: yosys flattening failed"; exit 1; }
      dut_files="$flat/haverhill_top.v $(ls tb/cells/*.sv | tr '\n' ' ')"
      defines=""
    fi
    obj=$build/icarus-$dut.vvp
    # TB_DUMP_SCOPES (name prefixes in the flattened netlist, such as
    # g_soqpsk[0].u_engine) builds a separate simulation that writes dump.vcd
    # from TB_DUMP_AFTER_NS after dsp_rst falls
    dump_args=""
    if [ -n "${TB_DUMP_SCOPES:-}" ] && [ "$dut" = haverhill_top ]; then
      set -f
      python3 tb/top/dump_list.py "$flat/haverhill_top.v" $TB_DUMP_SCOPES > "$flat/tb_dump.svh" ||
        { echo "run_case: no dump list"; exit 1; }
      set +f
      obj=$build/icarus-$dut-dump.vvp
      defines="-DTB_DUMP -I$flat"
      dump_args="+dump=$run/dump.vcd +dump_after_ns=${TB_DUMP_AFTER_NS:-0}"
    fi
    iverilog -g2012 -o "$obj" -s tb_top -DTB_DUT=$dut $defines $tb_files $dut_files > "$obj.log" 2>&1 ||
      { head -30 "$obj.log"; echo "run_case: Icarus build failed"; exit 1; }
    # TB_RUN_NS shortens the run, because Icarus is slow
    run_ns=${TB_RUN_NS:-}
    args=$(cat "$run/tb.args")
    [ -n "$run_ns" ] && args=$(echo "$args" | sed "s/+run_ns=[0-9]*/+run_ns=$run_ns/")
    vvp -n "$obj" $args $dump_args > "$run/sim.log" 2>&1 ||
      { tail -20 "$run/sim.log"; echo "run_case: simulation failed"; exit 1; }
    ;;
  *)
    echo "run_case: unknown simulator $simulator"; exit 1 ;;
esac
tail -1 "$run/sim.log"

# The stand-in top is judged by check_stub.py
[ "$dut" = bench_stub_top ] && exit 0

# A four-state run is judged by the models alone
if [ "$simulator" = icarus ]; then
  grep -q '^END' "$run/events.txt" || { echo "run_case: the run did not reach its end"; exit 1; }
  if grep '_ERROR' "$run/events.txt" | head -5 | grep .; then
    echo "run_case: $(grep -c _ERROR "$run/events.txt") model errors"; exit 1
  fi
  echo "run_case: four-state run clean"
  exit 0
fi

# Expected records from the chain model, placed at the RTL's own sample 0
chain=${TLMRX_MODEL:-build/model/bin/tlmrx_model}
[ -x "$chain" ] || { echo "run_case: $chain missing (make model-tools)"; exit 1; }
# A channel the model cannot run yet has no records, so its packets fail the
# comparison instead of stopping the run here
options=$(python3 tb/top/model_options.py "$run")
"$chain" --allow-unmodelled $options "$run/adc.txt" "$run" > "$run/chain.log" 2>&1 ||
  { tail -5 "$run/chain.log"; echo "run_case: chain model failed"; exit 1; }

# Channelizer words at the top level, then the packets on the wire
status=0
python3 tb/top/compare_channels.py "$run" $(cat "$run/channels.args") > "$run/channels.log" || status=1
tail -4 "$run/channels.log"
python3 scripts/check_capture.py "$run" $(cat "$run/check.args") > "$run/check.log" || status=1
tail -12 "$run/check.log"
exit $status
