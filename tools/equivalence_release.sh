#!/usr/bin/env bash
# Equivalence of one unit between two releases of the RTL, register by register.
# usage: tools/equivalence_release.sh UNIT FOLDER OLDER_ROOT NEWER_ROOT [NETLIST]
# Each release is read from every Verilog file of the folders that the level's
# RTL_FILES name, below its root. Without NETLIST the newer release's unit is
# synthesized with the level's settings, which come from the environment, as
# the Makefile exports them. With EQUIVALENCE_RELEASE_GLUE=1 the unit is the
# level's top with its units as boxes. With EQUIVALENCE_RELEASE_EXPECT=difference
# it passes only where the releases are found to differ.
set -euo pipefail

unit=$1
old_root=$(readlink -e "$3")
new_root=$(readlink -e "$4")
netlist=${5:-}
expect=${EQUIVALENCE_RELEASE_EXPECT:-equal}
glue=${EQUIVALENCE_RELEASE_GLUE:-0}
start=$SECONDS
budget=$EQUIVALENCE_RELEASE_BUDGET_S
scan_enable=$EQUIVALENCE_RELEASE_SCAN_ENABLE
template=$(readlink -e tools/equivalence_release.yaml.in)
helper=$(readlink -e tools/equivalence_release.py)
exclude=$(readlink -e "$EQUIVALENCE_RELEASE_EXCLUDE")
python=${PYTHON_EXE:-python3}

# eqcheck refuses a folder reached through a link, and inputs in its own folder
folder=$(readlink -m "$2")
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/synth"

libraries=($LIB_SLOW $EQUIVALENCE_RELEASE_MACRO_LIBS)
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
for parameter in $RTL_PARAMS; do
  lib_options+=(-G "$parameter")
done
for module in $EQUIVALENCE_RELEASE_BLACKBOXES; do
  lib_options+=(--blackbox "$module")
done

# both releases: every file of the folders that the level reads
old_files=()
new_files=()
for directory in $(printf '%s\n' $RTL_FILES | xargs -n1 dirname | sort -u); do
  for root in "$old_root" "$new_root"; do
    if [ ! -d "$root/$directory" ]; then
      echo "$unit: $root has no folder $directory"
      exit 1
    fi
  done
  old_files+=("$old_root/$directory"/*.v)
  new_files+=("$new_root/$directory"/*.v)
done

# references of both releases
write_reference() {
  gatesyn ref --top "$unit" "${lib_options[@]}" --threads "$THREADS" \
    --findings "$folder/in/$1.findings" -o "$folder/in/$1.v" "${@:2}" > "$folder/$1.out" 2>&1 || {
    tail -n 20 "$folder/$1.out"
    echo "$unit: the reference of the $1 release could not be written"
    exit 1
  }
  grep -v -E '^(wire|memory|module|file|box|library) ' "$folder/in/$1.findings" \
    | sed "s/^/$unit: $1 release finding: /" || true
}
write_reference older "${old_files[@]}"
write_reference newer "${new_files[@]}"

# The clocks: at a unit, the input ports that reach a clock pin in either
# release; at the level's top, the clock ports of its constraints.
if [ "$glue" = 1 ]; then
  clocks=$(sed -n 's/.*create_clock.*get_ports[[:space:]{]*\([A-Za-z0-9_]*\).*/\1/p' $SDC_FUNC | sort -u)
  if [ -z "$clocks" ]; then
    echo "$unit: no clock port found in $SDC_FUNC"
    exit 1
  fi
else
  clocks=$("$python" "$helper" clocks "$folder/in/older.v" "$folder/in/newer.v")
fi
clock_count=$(wc -w <<< "$clocks")

# Registers pair one to one. Inside a unit a register may hold the complement
# of its partner, because the cell library has no flop with a set alone, and
# that needs plain clocks and clears. At the level's top, and in the units of
# EQUIVALENCE_RELEASE_KEEP_POLARITY, clocks or clears pass through test muxes
# or logic, so there each register keeps its polarity.
claim="registers: paired
polarity: either
controls: plain"
if [ "$glue" = 1 ] || [[ " $EQUIVALENCE_RELEASE_KEEP_POLARITY " == *" $unit "* ]]; then
  claim="registers: paired"
fi

# Inside a unit the reset is released by a synchronizer on the unit's clock,
# never at a clock edge, so what a flip-flop's data pin carries while the reset
# is low is never stored. Both designs hold their flip-flops there, which drops
# the reset term of the newer release's clock gates from the compare.
reset=""
race=""
if [ "$glue" != 1 ] && [ -n "$EQUIVALENCE_RELEASE_RESET" ] \
    && [[ " $EQUIVALENCE_RELEASE_RAW_RESET " != *" $unit "* ]]; then
  reset=$EQUIVALENCE_RELEASE_RESET
  race="race: hold"
fi

# the newer release's netlist, by the level's synthesis script unless given
if [ -n "$netlist" ]; then
  cp "$(readlink -e "$netlist")" "$folder/in/netlist.v"
else
  # A unit has no constraints of its own: its clocks alone, since the check
  # reads the function and the period only steers the mapping.
  constraints=$SDC_FUNC
  synthesis_constraints=${SDC_SYNTH:-}
  if [ "$glue" != 1 ]; then
    for clock in $clocks; do
      echo "create_clock -name $clock -period 10.0 [get_ports $clock]"
    done > "$folder/synth/clocks.sdc"
    constraints=$folder/synth/clocks.sdc
    synthesis_constraints=
  fi
  TOP=$unit BUILD=$folder/synth RTL_FILES="${new_files[*]}" SDC_FUNC=$constraints SDC_SYNTH=$synthesis_constraints \
    MACRO_LIBS_SLOW="$EQUIVALENCE_RELEASE_MACRO_LIBS" MACRO_LEFS="$EQUIVALENCE_RELEASE_MACRO_LEFS" \
    SYNTH_BLACKBOXES="$EQUIVALENCE_RELEASE_BLACKBOXES" \
    $SYNTH_RUN > "$folder/synth/synth.log" 2>&1 || {
    tail -n 20 "$folder/synth/synth.log"
    echo "$unit: synthesis of the newer release failed"
    exit 1
  }
  cp "$folder/synth/1_synth.v" "$folder/in/netlist.v"
fi

# the listed registers out of both designs, the scan enable held low where
# only the newer release has it
box_options=()
if [ "$glue" = 1 ]; then
  box_options=(--boxes "$folder/in/older.v.boxes")
fi
"$python" "$helper" prepare --exclude "$exclude" --unit "$unit" --units "$EQUIVALENCE_RELEASE_UNITS" \
  --top "$unit" --scan-enable "$scan_enable" ${reset:+--reset "$reset"} --liberty "${libraries[@]}" --report "$folder/left_out.tsv" --unread-report "$folder/unread.tsv" "${box_options[@]}" \
  "$folder/in/older.v" "$folder/in/older_kept.v" "$folder/in/netlist.v" "$folder/in/netlist_kept.v" \
  | sed "s/^/$unit: /"

# job file: $1 name, $2 golden, $3 candidate, $4 boxes, $5 clock gates, $6 race
write_job() {
  local job liberty constants="" control_rule=off
  liberty=$(printf "'%s', " "${libraries[@]}")
  if grep -q -E "^ *input +$scan_enable;" "$folder/in/$2"; then
    constants="constants: {$scan_enable: 0}"
  fi
  if [ "$clock_count" -eq 1 ]; then
    control_rule=on
  fi
  job=$(< "$template")
  job=${job//@GOLDEN@/$2}
  job=${job//@CANDIDATE@/$3}
  job=${job//@BOXES@/$4}
  job=${job//@TOP@/$unit}
  job=${job//@CLAIM@/$claim}
  job=${job//@LIBERTY@/${liberty%, }}
  job=${job//@CLOCK_GATES@/$5}
  job=${job//@CONTROL_RULE@/$control_rule}
  job=${job//@CLOCKS@/$(printf "'%s', " $clocks | sed 's/, $//')}
  job=${job//@CONSTANTS@/$constants}
  job=${job//@RACE@/$6}
  job=${job//@THREADS@/$THREADS}
  job=${job//@BUDGET@/$budget}
  job=${job//@NAME@/$1}
  printf '%s\n' "$job" > "$folder/$1.yaml"
}

# one job; the exit code is the checker's, or 5 when it had to be stopped
run_job() {
  local status=0
  (cd "$folder" && timeout --kill-after=30 $((budget + 120)) \
    eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "$unit $1: stopped after $((budget + 120)) s"
    status=5
  fi
  "$python" "$helper" summary "$unit $1" "$folder/$1.json"
  grep -h 'Verdict:' "$folder/$1.out" | sed "s/^.*Verdict:/$unit $1: verdict:/" || true
  return "$status"
}

# The netlist against the newer release, clock gates as cells, so that the
# proof below speaks of the newer RTL. Then the older release against the same
# netlist, with each clock gate read as the enable of its registers.
write_job synthesis newer.v netlist.v newer.v.boxes as_cells ""
write_job release older_kept.v netlist_kept.v older.v.boxes as_enables "$race"
synthesis_status=0
release_status=0
run_job synthesis || synthesis_status=$?
run_job release || release_status=$?
elapsed="$((SECONDS - start)) s in all"

# a bad input passes only where the releases differ (exit 1)
if [ "$expect" = difference ]; then
  if [ "$synthesis_status" -eq 0 ] && [ "$release_status" -eq 1 ]; then
    echo "$unit: the difference was found, as expected ($elapsed)"
    exit 0
  fi
  echo "$unit: expected a difference (exit 1) after a passing synthesis job, got exits $synthesis_status and $release_status"
  exit 1
fi

if [ "$synthesis_status" -ne 0 ] || [ "$release_status" -ne 0 ]; then
  echo "$unit: FAIL ($elapsed), reports in $folder"
  exit 1
fi
echo "$unit: PASS ($elapsed), reports in $folder"
