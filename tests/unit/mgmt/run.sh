#!/usr/bin/env bash
# Frame units: lint, read by yosys, and the unit bench in Verilator
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${MGMT_WORK:-$root/build/mgmt}"
mkdir -p "$work"
cd "$root"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

sources=(rtl/dsrx_mgmt.sv rtl/dsrx_mgmt_frame.sv rtl/dsrx_mgmt_stage.sv rtl/dsrx_mgmt_regs.sv
         rtl/dsrx_crc32_fcs.sv rtl/dsrx_crc32_comp.sv rtl/dsrx_llid.sv rtl/dsrx_mpcp.sv
         rtl/dsrx_sram1p.sv rtl/dsrx_cg.sv)
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
models=(tests/models/sg13g2_slgcp_1.v "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Lint. SYNCASYNCNET is waived because the clock-gate model's latch reads as
# an asynchronous flop of each gate enable.
verilator --lint-only -Wall -Wno-SYNCASYNCNET -DFUNCTIONAL --top-module dsrx_mgmt \
  "$here/kit.vlt" "${sources[@]}" "${models[@]}" >"$work/lint.log" 2>&1
record $? "verilator lint"

yosys -q -l "$work/read.log" -p "read_liberty -lib $liberty; read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; read_slang ${sources[*]}; hierarchy -check -top dsrx_mgmt" \
  >/dev/null 2>&1
record $? "yosys read_slang"

# Bench
rm -rf "$work/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module dsrx_mgmt_tb -Mdir "$work/obj" "$here/kit.vlt" "$here/dsrx_mgmt_tb.sv" \
    "${sources[@]}" "${models[@]}" >"$work/build.log" 2>&1; then
  record 1 "bench build (see $work/build.log)"
  echo "$passed passed, $failed failed"
  exit 1
fi

for test in walk filter registers counters bitmap same_frame bad_frames parity mpcp \
            read_after_write_same_frame bitmap_read_after_write_same_frame \
            short_read_after_write_same_frame; do
  log="$work/$test.log"
  timeout 300 "$work/obj/Vdsrx_mgmt_tb" +test="$test" >"$log" 2>&1
  status=$?
  # A run without its pass line, or with any error line, counts as failed.
  if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q -e '^ERROR' -e '%Error' "$log"; then
    record 0 "$test ($(grep '^SUMMARY' "$log"))"
  else
    grep -m 8 -e '^ERROR' -e '%Error' -e 'BENCH' "$log"
    record 1 "$test (exit $status, see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
