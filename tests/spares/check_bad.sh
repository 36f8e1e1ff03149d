#!/usr/bin/env bash
# The placement check on bad copies of a placed DEF: each must fail with the
# item it was made for, and the placed DEF itself must pass those items.
set -u
level=$1
source_def=$2
out=build/$level/spares_bad
python3 tests/spares/make_bad_defs.py "$source_def" "$out" || exit 1
status=0

run() {
  make --no-print-directory check-def LEVEL=$level DEF=$1 > "${1%.def}.log" 2>&1
}

run_case() {
  local name=$1 item=$2
  if run "$out/$name.def"; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q "^FAIL $item:" "$out/$name.log"; then
    echo "pass $name: rejected, $(grep -m1 "^FAIL $item:" "$out/$name.log" | cut -c1-160)"
  else
    echo "FAIL $name: rejected without FAIL $item, see $out/$name.log"
    status=1
  fi
}

cp "$source_def" "$out/placed.def"
run "$out/placed.def"
for item in spares/clusters spares/distance scan/chains; do
  if grep -q "^PASS $item:" "$out/placed.log"; then
    echo "pass placed: $item passes"
  else
    echo "FAIL placed: $item does not pass, see $out/placed.log"
    status=1
  fi
done
run_case missing_xor spares/clusters
run_case moved_cluster spares/distance
run_case output_used spares/clusters
run_case flop_off_chain scan/chains
exit $status
