#!/usr/bin/env bash
# Equivalence of a level's gate netlist with its RTL, scan held off.
# usage: tools/equivalence.sh NETLIST FOLDER stitched|unstitched
# The level's settings come from the environment, as the Makefile exports them.
# With EQUIVALENCE_EXPECT=difference it passes only where a difference is found.
set -euo pipefail

netlist=$(readlink -e "$1")
scan=$3
if [ "$scan" != stitched ] && [ "$scan" != unstitched ]; then
  echo "equivalence: the scan chains are stitched or unstitched, not '$scan'"
  exit 1
fi
expect=${EQUIVALENCE_EXPECT:-equal}
template=$(readlink -e tools/equivalence.yaml.in)
netlist_copy=$(readlink -e flow/scripts/netlist_copy.tcl)
budget=$EQUIVALENCE_BUDGET_S

# eqcheck refuses a folder reached through a link, and inputs in its own folder
folder=$(readlink -m "$2")
rm -rf "$folder"
mkdir -p "$folder/in"

# every clock of the functional mode, by its port
clocks=$(sed -n 's/.*create_clock.*get_ports[[:space:]{]*\([A-Za-z0-9_]*\).*/\1/p' $SDC_FUNC | sort -u)
if [ -z "$clocks" ]; then
  echo "equivalence: no clock port found in $SDC_FUNC"
  exit 1
fi
clock_count=$(wc -w <<< "$clocks")

# libraries: cells first, then macros
libraries=($LIB_SLOW $MACRO_LIBS_SLOW)

# Registers pair one to one where the level's clocks come from its clock ports
# through buffers and clock gates alone. A register may hold the complement of
# its partner, because the cell library has no flop with a set alone, so those
# that reset to 1 are kept inverted. Elsewhere the registers are free, and the
# synthesis stages guide the search.
claim="registers: paired
polarity: either
controls: plain"
if [[ " $EQUIVALENCE_PAIRED_LEVELS " != *" $LEVEL "* ]]; then
  if [ ! -f "$EQUIVALENCE_HINTS/ladder.txt" ]; then
    echo "equivalence: $LEVEL needs the synthesis stages in $EQUIVALENCE_HINTS"
    exit 1
  fi
  cp -r "$EQUIVALENCE_HINTS" "$folder/in/hints"
  claim="mode: replace
hints: ['in/hints']"
fi

# reference from the RTL; once the chains are stitched, without the scan outputs
ref_options=(--top "$TOP" --threads "$THREADS" --findings "$folder/in/ref.findings")
for library in "${libraries[@]}"; do
  ref_options+=(--lib "$library")
done
for parameter in $RTL_PARAMS; do
  ref_options+=(-G "$parameter")
done
for module in $SYNTH_BLACKBOXES; do
  ref_options+=(--blackbox "$module")
done
copy_options=()
if [ "$SCAN_CHAINS" -gt 0 ] && [ "$scan" = stitched ]; then
  ref_options+=(--remove-port "$SCAN_OUT_PORT")
  copy_options+=(-demote "$SCAN_OUT_PORT")
  read -r -a pad_masters <<< "$EQUIVALENCE_PAD_MASTERS"
  for master in "${pad_masters[@]}"; do
    copy_options+=(-drop "$master")
  done
fi
gatesyn ref "${ref_options[@]}" -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.out" 2>&1 || {
  tail -n 20 "$folder/ref.out"
  echo "equivalence: the reference could not be written"
  exit 1
}

# findings other than names in use
grep -v -E '^(wire|memory|module|file|box) ' "$folder/in/ref.findings" | sed 's/^/reference finding: /' || true

# The netlist without the scan outputs, nor their pads, which the reference
# drops as unread.
tclsh "$netlist_copy" "$netlist" "$folder/in/netlist.v" "$TOP" "${copy_options[@]}"

# job file for one netlist copy: $1 name, $2 netlist, $3 control rule
write_job() {
  local job liberty constants=""
  liberty=$(printf "'%s', " "${libraries[@]}")
  if [ "$SCAN_CHAINS" -gt 0 ]; then
    constants="constants: {$SCAN_ENABLE_PORT: 0}"
  fi
  job=$(< "$template")
  job=${job//@NETLIST@/$2}
  job=${job//@TOP@/$TOP}
  job=${job//@LIBERTY@/${liberty%, }}
  job=${job//@CLAIM@/$claim}
  job=${job//@CONTROL_RULE@/$3}
  job=${job//@CLOCKS@/$(printf "'%s', " $clocks | sed 's/, $//')}
  job=${job//@CONSTANTS@/$constants}
  job=${job//@THREADS@/$THREADS}
  job=${job//@BUDGET@/$budget}
  job=${job//@NAME@/$1}
  printf '%s\n' "$job" > "$folder/$1.yaml"
}

# one check; the exit code is the checker's, or 5 when it had to be stopped
run_job() {
  local status=0
  (cd "$folder" && timeout --kill-after=30 $((budget + 120)) \
    eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "$1: stopped after $((budget + 120)) s"
    status=5
  fi
  grep -h 'Verdict:' "$folder/$1.out" | sed "s/^.*Verdict:/$1:/" || echo "$1: no verdict, see $folder/$1.out"
  return "$status"
}

# a bad input passes only when a difference is found (exit 1)
if [ "$expect" = difference ]; then
  write_job function netlist.v off
  status=0
  run_job function || status=$?
  if [ "$status" -eq 1 ]; then
    echo "equivalence: the difference was found, as expected"
    exit 0
  fi
  echo "equivalence: expected a difference (exit 1), got exit $status"
  exit 1
fi

# Function. The scan path is checked only as far as scan_en = 0 holds it off,
# and the control rule is off: it takes a scan data pin that reads a register
# without a reset (the SRAM pin registers) for a reader that the RTL lacks, and
# with several clocks it is left off.
write_job function netlist.v off
failed=0
run_job function || failed=1

# With one clock and paired registers, the control rule (no new pulse on a clock
# or clear) is checked too, on a copy whose scan data pins are tied low, so that
# only the scan path is left out of it.
if [ "$clock_count" -eq 1 ] && [[ $claim == *paired* ]]; then
  tclsh "$netlist_copy" "$netlist" "$folder/in/netlist_tied.v" "$TOP" "${copy_options[@]}" \
    -tie "$EQUIVALENCE_SCAN_DATA_PIN"
  write_job controls netlist_tied.v on
  run_job controls || failed=1
else
  echo "controls: not checked, the rule needs one clock and paired registers ($(echo $clocks))"
fi

if [ "$failed" -ne 0 ]; then
  echo "equivalence: FAIL, reports in $folder"
  exit 1
fi
echo "equivalence: PASS, reports in $folder"
