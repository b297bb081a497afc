#!/usr/bin/env bash
# Run from the repository root. With --bad, the known-caught mutant 27 takes
# the place of mutant 94 and the run passes only on a counterexample.
set -euo pipefail

here=tests/proofs/mutant94
source_dir=build/bfe_top_metal/src
rtl=$source_dir/rtl
work=build/proofs/mutant94
limit=1200

mutant=mutant94
expect=proof
if [ "${1:-}" = "--bad" ]; then
  mutant=mutant27
  expect=counterexample
fi

# PATCHED SOURCES
if [ ! -f $source_dir/.applied ]; then
  make --no-print-directory metal-source
fi

mkdir -p $work/$mutant
out=$work/$mutant
gate_lib=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib | head -1)
common=""
for file in bfe_pkg bfe_config_pkg bfe_sync bfe_clock_gate bfe_config_counter bfe_config_inflight; do
  common="$common $rtl/$file.sv"
done
start=$(date +%s)

# FLAT NETLISTS
for side in design $mutant; do
  if [ $side = design ]; then
    top_file=$rtl/bfe_config.sv
  else
    top_file=$here/bfe_config_$side.sv
  fi
  yosys -q -l $out/$side.log -p "
    read_liberty -lib $gate_lib
    read_slang --top bfe_config $common $top_file
    hierarchy -top bfe_config
    proc
    flatten
    memory
    opt_expr -mux_undef
    opt_clean
    write_json $out/$side.json" > /dev/null
done

# MITER
python3 $here/miter.py $out/design.json $out/$mutant.json $out/miter.json

yosys -q -l $out/aiger.log -p "
  read_json $out/miter.json
  prep -top bfe_config_miter
  async2sync
  techmap
  opt -fast
  dffunmap
  aigmap
  opt_clean
  write_aiger -B -zinit -map $out/miter.aim $out/miter.aig" > /dev/null 2>&1

# PROOF
# Register correspondence first merges the registers that the two copies
# share, which leaves property-directed reachability a small remainder.
abc_script="read_aiger $out/miter.aig; &get -n; &scorr; &put; scorr; pdr -T $limit; write_cex -a $out/trace.cex"
TMPDIR=/tmp timeout $((limit + 60)) yosys-abc -c "$abc_script" > $out/abc.log 2>&1 || true

elapsed=$(( $(date +%s) - start ))
grep -E "Property proved|was asserted in frame|Reached timeout|undecided" $out/abc.log || true
echo "$mutant: $elapsed s, log in $out/abc.log"

if [ $expect = proof ]; then
  grep -q "Property proved" $out/abc.log
else
  grep -q "was asserted in frame" $out/abc.log
fi
