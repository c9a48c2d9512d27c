#!/usr/bin/env bash
# usage: antenna.sh LEVEL GDS DATABASE WORK_DIR [PARTITION_DATABASE]
# ANTENNA_REPORT=REPORT.lyrdb reads that report of an earlier deck run and skips the deck.
# The top's GDS holds the partitions' layout, so its nets are whole across
# their edges; the partition database names the gates found inside them.
set -euo pipefail

level=$1
gds=$2
database=$3
work=$4
link_database=${5:-}
checks=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna: FAIL $level: $*"
  exit 1
}

[[ -s $gds ]] || fail "missing GDS $gds"
[[ -s $database ]] || fail "missing database $database"
[[ -z $link_database || -s $link_database ]] || fail "missing partition database $link_database"
[[ -s $decks/antenna.drc ]] || fail "missing the kit's antenna deck in $decks"
# KLayout takes a relative report path from the layout's folder
mkdir -p "$work"
work=$(cd "$work" && pwd)

# The kit's deck takes a net as protected when a diode reaches it on any
# layer, so a gate whose diode joins it only through a higher metal passes.
# This copy counts a diode only from the layer on which it joins the gate,
# and takes no net as protected as a whole.
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
changes=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>' || true)
[[ $changes == 4 ]] || fail "the stricter deck changed $changes lines of the kit's deck, not 4"

report=${ANTENNA_REPORT:-$work/$level.lyrdb}
if [[ -n ${ANTENNA_REPORT:-} ]]; then
  [[ -s $report ]] || fail "missing report $report"
  echo "antenna: $level reads the deck's report $report"
else
  rm -f "$report"
  klayout -b -r "$deck" -rd input="$gds" -rd topcell="$level" -rd report="$report" -rd threads=4 \
    > "$work/${level}_deck.log" 2>&1 || { tail -20 "$work/${level}_deck.log"; fail "the antenna deck stopped"; }
  grep -q "Executing rule Ant.i" "$work/${level}_deck.log" || fail "the antenna deck did not reach its last rule"
fi

# every violation with its rule and ratio
"${PYTHON_EXE:-python3}" "$checks/antenna_report.py" "$report" "$work/$level.violations.tsv" || fail "report $report not read"

# A gate inside a macro is named by the macro pin that its net reaches in the
# macro's layout, because the pin nearest to the gate can be on another net.
rm -f "$work/$level.gates.tsv"
macro_lefs=("${PDK_ROOT:-/opt/pdk}"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
[[ -s ${macro_lefs[0]} ]] || fail "missing the kit's SRAM LEFs"
"${PYTHON_EXE:-python3}" "$checks/antenna_gates.py" "$gds" "$level" "$work/$level.violations.tsv" \
  "$work/$level.gates.tsv" "${macro_lefs[@]}" > "$work/${level}_gates.log" 2>&1 \
  || { grep "^antenna:" "$work/${level}_gates.log" || tail -20 "$work/${level}_gates.log"; fail "gates inside macros not traced to their pins"; }
grep "^antenna:" "$work/${level}_gates.log"

# then each gate's net
LEVEL=$level DB=$database LINK_DB=$link_database VIOLATIONS=$work/$level.gates.tsv \
  openroad -no_init -threads 4 -exit "$checks/antenna_nets.tcl" > "$work/${level}_nets.log" 2>&1 && status=0 || status=$?
grep "^antenna:" "$work/${level}_nets.log" || tail -20 "$work/${level}_nets.log"

# the session ends on its verdict line, PASS or the count of failing nets
grep -q "^antenna: $level \(PASS\|FAIL [0-9]* nets\)" "$work/${level}_nets.log" || fail "violations not traced to nets"
exit $status
