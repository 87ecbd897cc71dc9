#!/usr/bin/env bash
# Equivalence proof of one RTL mutant against its unit (make mutants-formal)
set -euo pipefail

case_file=${1:?usage: scripts/mutants/prove.sh CASE}
name=$(basename "$case_file" .mutant)
out=${MUTANTS_OUT:-build/ownchecks/mutants}/$name
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

fail() { echo "mutants: $name FAIL, $*"; exit 1; }

for tool in yosys sby yosys-abc python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$case_file" ] || fail "$case_file is missing"
rm -rf "$out"
mkdir -p "$out"

# Case file: one 'key value' line each for unit, target, mode, port, bit and
# timeout, and optionally cut (submodules to cut out like the macros)
declare -A field=([cut]="")
while read -r key value; do
    [[ -z "$key" || "$key" == \#* ]] && continue
    field[$key]=$value
done <"$case_file"
for key in unit target mode port bit timeout; do
    [ -n "${field[$key]:-}" ] || fail "$case_file gives no $key"
done
unit=${field[unit]}

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${rtl[@]}" tests/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Unit as the sign-off reads it, flattened
# The clock gates use our own model of the kit cell, and declockgate turns
# each latch and AND pair into an enable on the flops behind it, so the proof
# runs on one clock. Any latch left over stops the run. The SRAM macros and
# the submodules named by cut are cut out: their input pins become outputs
# that must match, and their outputs inputs that both copies share. That is
# exact as long as the pins match, because the two copies of a cut-out part
# would then see the same inputs and answer alike.
boxes=""
for module in ${field[cut]}; do
    boxes+=" --blackboxed-module $module"
done
cat >"$out/unit.ys" <<EOF
read_liberty -lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
read_verilog tests/models/sg13g2_slgcp_1.v
read_slang --top $unit --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000$boxes ${rtl[*]}
hierarchy -top $unit
proc
flatten
chformal -remove
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_clean
formalff -declockgate
memory -nomap
memory_map
opt_clean
expose -evert t:RM_IHPSG13_* ${field[cut]:+$(printf ' t:%s' ${field[cut]})}
hierarchy -top $unit
select -assert-none t:\$dlatch t:\$_DLATCH_*
rename $unit gold
tee -q -o $out/target.txt select -list ${field[target]}
write_rtlil $out/unit.il
EOF
yosys -q -l "$out/unit.log" -s "$out/unit.ys" >/dev/null 2>&1 || {
    tail -n 20 "$out/unit.log"
    fail "yosys could not read $unit (log in $out/unit.log)"
}

mapfile -t targets <"$out/target.txt"
[ ${#targets[@]} -eq 1 ] || fail "the target selects ${#targets[@]} cells, not one: ${targets[*]}"
cell=${targets[0]#gold/}
echo "mutants: $name, $unit"

# Mutated copy and miter
# Every flop and memory bit starts at zero in both copies, as in the
# sign-off's own proof, and the reset is an input like any other.
cat >"$out/miter.ys" <<EOF
read_rtlil $out/unit.il
copy gold gate
mutate -mode ${field[mode]} -module gate -cell $cell -port ${field[port]} -portbit ${field[bit]}
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
opt_clean
tee -o $out/miter_stat.txt stat
write_rtlil $out/miter.il
EOF
yosys -q -l "$out/miter.log" -s "$out/miter.ys" >/dev/null 2>&1 || {
    tail -n 20 "$out/miter.log"
    fail "yosys could not build the miter (log in $out/miter.log)"
}
grep -F "at gate.$cell.${field[port]}[${field[bit]}]" "$out/miter.log" || fail "yosys applied no mutation"

# Signal correspondence merges the flops that agree in both copies first, so
# pdr is left with the few that differ. Without it pdr stalls on dsrx_mgmt.
# Its induction runs over two frames: with one, pdr stalled on dsrx_mgmt once
# the held read value took its register from the frame's slot fields.
cat >"$out/prove.sby" <<EOF
[options]
mode prove
timeout ${field[timeout]}

[engines]
abc scorr -F 2; pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
EOF

status=0
(cd "$out" && sby -f prove.sby) >"$out/sby.log" 2>&1 || status=$?
grep -E 'Property proved|was asserted|returned|failed assertion|DONE' "$out/sby.log" | sed 's/^[^]]*] //' || true
verdict=$(cat "$out/prove/status" 2>/dev/null || true)
verdict=${verdict%% *}
if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
    fail "sby ended with status $status and verdict '${verdict:-none}' (log in $out/sby.log)"
fi
echo "mutants: $name PASS, the mutated $unit equals the original at every port${field[cut]:+ and cut-out pin}"
