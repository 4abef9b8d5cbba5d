#!/bin/bash
# Screens one DRC draw: starts the sign-off DRC of CONFIG with SEED on one
# thread, stops it once the window clips are written and before the deck has
# run, and keeps the clips in OUT/drc. A screened draw shows which windows the
# seed draws and checks nothing; scripts/drc_pick_seeds.py picks from such
# draws the seeds that are then run in full (scripts/drc_draws.mk).
#
#   scripts/drc_screen.sh CONFIG SEED OUT      SEED a number, or default
set -u
if [ $# -ne 3 ]; then echo "usage: $0 CONFIG SEED OUT" >&2; exit 2; fi
config=$1 seed=$2 out=$3
run=$out.run
seed_arg="--seed $seed"
[ "$seed" = default ] && seed_arg=
rm -rf "$run" "$out"
mkdir -p "$out/drc"

setsid signoff run "$config" --only drc $seed_arg --out "$run" -j 1 > "$out/screen.log" 2>&1 &
leader=$!
# The clips are all written before the deck's first command file.
for _ in $(seq 1 900); do
    [ -f "$run/drc/window0.log.cmd" ] && break
    kill -0 $leader 2>/dev/null || break
    sleep 1
done
sleep 1
written=$([ -f "$run/drc/window0.log.cmd" ] && echo yes || echo no)
kill -- -$leader 2>/dev/null
wait $leader 2>/dev/null
# the deck's own processes, which leave the group
for pid in $(pgrep -f -- "$(realpath -m "$run")/"); do kill "$pid" 2>/dev/null; done

if [ "$written" != yes ]; then
    echo "drc_screen: FAIL, $config seed $seed wrote no complete set of clips (log in $out/screen.log)"
    rm -rf "$run"
    exit 1
fi
cp "$run"/drc/window*.gds "$out/drc/"
rm -rf "$run"
echo "drc_screen: $config seed $seed, $(ls "$out"/drc/window*.gds | wc -l) clips in $out/drc (deck not run)"
