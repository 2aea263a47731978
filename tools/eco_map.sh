#!/bin/sh
# Maps a metal-only change's patch onto the spare cells' kinds: synthesis with every other cell of the library
# set dont_use, for the cut nets' arrival times where an SDC gives them, else for area.
# usage: eco_map.sh LIBERTY INPUT OUTPUT TOP SDC|- KIND...
set -e
liberty=$1 input=$2 output=$3 top=$4 sdc=$5
shift 5
dont_use=""
for cell in $(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' "$liberty"); do
  case " $* " in
    *" $cell "*) ;;
    *) dont_use="$dont_use --dont-use $cell" ;;
  esac
done
test -n "$dont_use" || { echo "eco_map: no cells read from $liberty" >&2; exit 1; }
if [ -n "$sdc" ] && [ "$sdc" != "-" ]; then
  goal="--sdc $sdc"
else
  goal="--goal area"
fi
# shellcheck disable=SC2086
gatesyn --top "$top" --lib "$liberty" $dont_use $goal -o "$output" "$input"
