#!/usr/bin/env bash
# usage: antenna_diodes.sh LEVEL OUT STAGE_IN STAGE_OUT [PARTITION_DATABASE]
# EXTRA_LEFS and EXTRA_GDS are stream.py's, for the partition inside the top.
set -euo pipefail

level=$1
out=$2
stage_in=$3
stage_out=$4
link_database=${5:-}
flow=$(cd "$(dirname "$0")" && pwd)
checks=$flow/../checks
work=$out/antenna
start=$(date +%s)

fail() {
  echo "antenna: FAIL $level: $*"
  exit 1
}

# stream a stage's database for the deck
stream() {
  local stage=$1
  echo "read_db $out/$stage.odb; write_def $work/$stage.def" | openroad -no_init -threads 4 -exit > "$work/${stage}_def.log" 2>&1 \
    || fail "no DEF of $stage"
  DEF=$work/$stage.def GDS=$work/$stage.gds klayout -zz -r "$flow/stream.py" > "$work/${stage}_stream.log" 2>&1 \
    || fail "no GDS of $stage"
}

# the stricter deck on a stage; 0 when clean, 1 when nets break the rule
deck() {
  local stage=$1
  local status=0
  GATES_OUT=$work/$stage.gates "$checks/antenna.sh" "$level" "$work/$stage.gds" "$out/$stage.odb" "$work/$stage" $link_database \
    > "$work/${stage}_check.log" 2>&1 || status=$?
  grep "^antenna: $level" "$work/${stage}_check.log" || true
  if grep -q "^antenna: $level PASS" "$work/${stage}_check.log"; then
    return 0
  fi
  grep -q "^antenna: $level FAIL [0-9]* nets" "$work/${stage}_check.log" \
    || { tail -20 "$work/${stage}_check.log"; fail "the deck on $stage gave no verdict"; }
  return 1
}

rm -rf "$work"
mkdir -p "$work"
stream "$stage_in"
if deck "$stage_in"; then
  cp "$out/$stage_in.odb" "$out/$stage_out.odb.tmp"
  mv "$out/$stage_out.odb.tmp" "$out/$stage_out.odb"
  echo "antenna: $level stage $(( $(date +%s) - start )) s, no diode needed"
  exit 0
fi
before=$(grep -c "^antenna: $level net " "$work/${stage_in}_check.log")

# A rerouted net can push a neighbour over the rule (run 38: net19434 at 310.4
# after the first round), so the stage takes up to three rounds.
current=$stage_in
for round in 1 2 3; do
  next=${stage_out}_round$round
  LEVEL=$level OUT=$out ANTENNA_IN=$current ANTENNA_OUT=$next GATES=$work/$current.gates \
    openroad -no_init -threads 4 -exit "$flow/antenna_diodes.tcl" > "$work/diodes_$round.log" 2>&1 \
    || { tail -20 "$work/diodes_$round.log"; fail "diodes of round $round not placed and routed"; }
  grep "^antenna:" "$work/diodes_$round.log"
  [[ $current == "$stage_in" ]] || rm -f "$out/$current.odb"
  current=$next
  stream "$current"
  if deck "$current"; then
    mv "$out/$current.odb" "$out/$stage_out.odb"
    echo "antenna: $level stage $(( $(date +%s) - start )) s, $before nets mended in $round rounds"
    exit 0
  fi
done
fail "nets still break the rule after three rounds of diodes"
