#!/bin/bash
# runs a held-route script derived by eco/ring/held_route.tcl in up to three sessions: a session that stops with held
# nets written to freed_nets.txt is followed by one that routes them with the changed nets; any other stop, or a third
# stop, fails
# usage: held_sessions.sh OUT SCRIPT OPENROAD_COMMAND...
set -u
out=$1
script=$2
shift 2
rm -f "$out/freed_nets.txt" "$out"/held_route_session*.log
for session in 1 2 3; do
  if OUT="$out" "$@" "$script" > "$out/held_route.log" 2>&1; then
    exit 0
  fi
  cp "$out/held_route.log" "$out/held_route_session$session.log"
  if ! grep -q "go to $out/freed_nets.txt for the next session" "$out/held_route.log" || [ "$session" -eq 3 ]; then
    tail -30 "$out/held_route.log"
    exit 1
  fi
  grep "^held_route:\|^Error" "$out/held_route.log"
done
