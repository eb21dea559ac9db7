#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
[ $# -eq 5 ] || { echo "usage: $0 GDS TOP_CELL OUTPUT_PREFIX THREADS TIMEOUT_SECONDS"; exit 2; }
# KLayout takes a relative report path from the deck's folder, so every path is made absolute.
gds=$(realpath -m "$1")
top=$2
prefix=$(realpath -m "$3")
threads=$4
limit=$5

# Status 2 keeps a run that could not finish apart from one with markers (status 1).
fail_to_run() {
  echo "antenna strict $top: ERROR $*"
  exit 2
}

# TOOLS AND INPUT
for tool in klayout sed timeout python3; do
  command -v "$tool" > /dev/null || fail_to_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail_to_run "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail_to_run "$decks/antenna.drc not found"
[ -s "$gds" ] || fail_to_run "$gds not found or empty"

# STRICT DECK
# A driver or diode counts only from the metal that joins it, and every cumulative ratio is held
# to the limit without a diode (Ant.b, Ant.d). The kit's deck counts a diffusion that a higher
# metal joins for every layer below it as well, and OpenROAD's check_antennas does not see the
# gates and metal inside macros. The copy is made for each run outside the checkout.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"

# A kit deck that the edits no longer match would give its own, weaker check.
grep -qF "put('has_diode', 0)" "$work/strict.drc" \
  && grep -qF '{ "d" => diode, var => eval(layer.to_s) }' "$work/strict.drc" \
  && grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" "$work/strict.drc" \
  && grep -qF "script_dir = '$decks'" "$work/strict.drc" \
  || fail_to_run "the kit's antenna deck no longer takes the strict edits"

# RUN
mkdir -p "$(dirname "$prefix")"
rm -f "$prefix.lyrdb" "$prefix.log" "$prefix.out"
start=$(date +%s)
timeout "$limit" klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$prefix.lyrdb" -rd log="$prefix.log" -rd threads="$threads" > "$prefix.out" 2>&1
status=$?
[ "$status" -ne 124 ] || fail_to_run "the run passed its limit of $limit s, output in $prefix.out"
if [ "$status" -ne 0 ]; then
  tail -5 "$prefix.out"
  fail_to_run "klayout exit status $status, output in $prefix.out"
fi
echo "antenna strict $top: run of $(( $(date +%s) - start )) s with $threads threads"

# MARKERS
[ -s "$prefix.lyrdb" ] || fail_to_run "$prefix.lyrdb not written"
grep -q "Executing rule Ant.i" "$prefix.log" || fail_to_run "$prefix.log does not reach the last rule"
python3 scripts/antenna_report.py "$prefix.lyrdb" --top "$top"
