#!/bin/sh
# Receive-path tests of the whole block at P = 13 and P = 11
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rx
mkdir -p "$out"
passed=0
failed=0

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate=$root/tests/models/sg13g2_slgcp_1.v

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# A run passes when it prints its PASS line and nothing failed.
run() {
  label=$1
  shift
  log=$out/$(echo "$label" | tr " =" "__").log
  timeout 300 "$@" >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q -e FAIL -e '%Error' -e 'Assertion failed' "$log"; then
    record 0 "$label"
  else
    grep -m 4 -e FAIL -e '%Error' -e 'Assertion' "$log"
    [ $status -eq 124 ] && echo "time-out after 300 s"
    record 1 "$label"
  fi
}

rm -rf "$out/cases"
python3 "$root/tests/unit/rx/gen_lines.py" "$out/cases" >"$out/gen.log" 2>&1
record $? "line generation"

# Packages go first.
sources=$(ls "$root"/rtl/*_pkg.sv 2>/dev/null; ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$')
models="$kit/RM_IHPSG13_2P_256x16_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $gate"

missing=0
for file in $models; do
  [ -f "$file" ] || { echo "missing $file"; missing=1; }
done
record $missing "simulation models"

for p in 13 11; do
  name=rx_tb_p$p
  if [ $missing -eq 0 ] && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
      --top-module rx_tb -GP=$p -Mdir "$out/$name" -o "$name" "$root/tests/unit/rx/rx_tb.sv" $sources $models \
      >"$out/$name.build.log" 2>&1; then
    for case in first_block_after_lock_o0 first_block_after_lock_o29 \
        gap_after_last_word_o11 gap_after_last_word_o33 gap_after_last_word_o51 \
        line_stop_after_last_word_o11 line_stop_after_last_word_o33 line_stop_after_last_word_o51 \
        gap_after_block_26_o11 gap_after_block_26_o33 gap_after_block_26_o51; do
      run "P=$p $case" "$out/$name/$name" "+case=$out/cases/$case"
    done
  else
    [ $missing -eq 0 ] && tail -20 "$out/$name.build.log"
    record 1 "build P=$p"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
