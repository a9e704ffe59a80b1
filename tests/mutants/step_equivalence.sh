#!/bin/bash
# usage: step_equivalence.sh MUTATED_V TOP MUTANT RESET_REGISTER OUT_DIR
set -e
netlist=$(realpath "$1"); top=$2; mutant=$3; reset_register=$4; out=$5
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
cd "$out"
python3 "$here/mutant_pair.py" "$netlist" "$top" "$mutant" pair.v > /dev/null

# RESET REGISTER HELD HIGH
# Every read of the partition's own reset register becomes 1, in both copies.
python3 - "$reset_register" <<'PY'
import re, sys
name = sys.argv[1]
lines = open("pair.v").read().split("\n")
keep = re.compile(r"^\s*(reg|wire)\b.*\b%s\b|^\s*%s <= \w+;" % (name, name))
lines = [line if keep.search(line) else re.sub(r"\b%s\b" % name, "1'b1", line) for line in lines]
open("pair.v", "w").write("\n".join(lines))
PY

# ONE STEP FROM A SHARED STATE
# Flops become inputs (their present value, shared by both copies) and outputs (their
# next value), so the miter compares every next value and every output in one step.
yosys -l step.log -p "read_verilog -sv pair.v; hierarchy; proc; flatten; memory -nordff; opt_clean; \
  expose -evert-dff ${top}_gold/t:*dff* ${top}_gate/t:*dff*; \
  miter -equiv -flatten ${top}_gold ${top}_gate miter; hierarchy -top miter; \
  setundef -zero; techmap; aigmap; setundef -zero; opt_clean; stat; write_aiger step.aig" > /dev/null 2>&1 \
  || { grep ERROR step.log; echo "FAIL step $top $mutant: no miter"; exit 1; }
yosys-abc -c "read_aiger step.aig; strash; print_stats; iprove" > abc.log 2>&1
if ! grep -qE "lat += +0 " abc.log; then
  echo "FAIL step $top $mutant: flops left in the miter"; exit 1
elif grep -q "^UNSATISFIABLE" abc.log; then
  echo "PASS step $top $mutant: no difference while the reset register is high"
elif grep -q "^SATISFIABLE" abc.log; then
  echo "FAIL step $top $mutant: a state and inputs with the reset register high show a difference"; exit 1
else
  tail -n 3 abc.log; echo "FAIL step $top $mutant: undecided"; exit 1
fi
