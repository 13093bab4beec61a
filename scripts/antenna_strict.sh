#!/bin/sh
# antenna_strict.sh GDS TOPCELL DIR
# The kit's antenna deck counts a diode for every metal of a net, even one
# that joins the gate only through a higher metal. This copy of the deck
# counts a diode only from the metal that reaches it, as the fab rule reads.
set -u
gds=$1
top=$2
work=$3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

fail() {
  echo "antenna: FAIL, $1"
  exit 1
}

[ -f "$gds" ] || fail "missing layout $gds"
[ -f "$deck" ] || fail "missing deck $deck"
mkdir -p "$work"
rm -f "$work/antenna.lyrdb"

# The deck opens relative paths from the layout's folder.
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
work=$(cd "$work" && pwd)

# strict deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(dirname "$deck")'|" "$deck" > "$work/strict.drc"
grep -q "put('has_diode', 0)" "$work/strict.drc" || fail "the deck's diode flag was not found"
grep -q '{ "d" => diode, var =>' "$work/strict.drc" || fail "the deck's ratio step was not found"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$work/strict.drc" || fail "the deck's ratio formula was not found"

klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads="${THREADS:-4}" > "$work/antenna.log" 2>&1 \
  || { tail -n 20 "$work/antenna.log"; fail "the deck stopped"; }
python3 "$(dirname "$0")/antenna_report.py" "$work/antenna.lyrdb"
