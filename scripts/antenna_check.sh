#!/usr/bin/env bash
# Antenna check of the GDS
# The kit's antenna deck gives a net diode credit once any diode joins it, at
# any metal. This check runs a build copy of the deck in which a diode counts
# only where the layers up to the one being judged join it, as the charge of
# each etch step sees it. The router's check, by the technology LEF, also
# allows a net with diffusion a far higher ratio, whatever metal joins it.
set -euo pipefail

gds=$1
top=$2
out=$3
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Write the build copy of the deck
if [[ ! -f $deck_dir/antenna.drc ]]; then
  echo "own-antenna: FAIL no antenna deck in $deck_dir"
  exit 1
fi
if [[ ! -f $gds ]]; then
  echo "own-antenna: FAIL no GDS $gds"
  exit 1
fi
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"

# Stop if the kit's deck no longer has the lines that the copy changes
changed=$(diff "$deck_dir/antenna.drc" "$out/antenna_strict.drc" | grep -c '^>' || true)
if [[ $changed -ne 4 ]]; then
  echo "own-antenna: FAIL the deck copy changed $changed lines, 4 expected"
  exit 1
fi

# Run the deck and read its report
echo "own-antenna: running the deck on $gds, log in $out/antenna.log"
rm -f "$out/antenna.lyrdb"
start=$(date +%s)
if ! klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1; then
  tail -n 5 "$out/antenna.log"
  echo "own-antenna: FAIL the deck stopped"
  exit 1
fi
echo "own-antenna: deck done in $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb"
