#!/usr/bin/env bash
# ============================================================================
# layout_gate.sh : fails on layout log lines that integration must not pass
# ============================================================================
#
# Usage: layout_gate.sh LOG...

set -euo pipefail

failures=0

report() {
  echo "layout gate: $1"
  failures=$((failures + 1))
}

for log in "$@"; do
  [[ -s $log ]] || { report "missing log $log"; continue; }

  # A constraint whose object list matched nothing
  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log" | sort -u | awk 'NR <= 20' | grep .; then
    report "constraint that matches nothing in $log"
  fi

  # Endpoints listed under the count, but for ports of forwarded clocks
  clock_ports=$(sed -n 's/^GATE clock port: //p' "$log" | sort -u)
  endpoints=$(awk '/There (are|is) [0-9]+ unconstrained endpoint/ {list = 1; next}
                   list && /^  / {print $1; next}
                   {list = 0}' "$log" | sort -u)
  unconstrained=$(comm -23 <(echo "$endpoints") <(echo "$clock_ports") | sed '/^$/d')
  if [[ -n $unconstrained ]]; then
    awk 'NR <= 20' <<< "$unconstrained"
    report "$(wc -l <<< "$unconstrained") unconstrained endpoints in $log"
  fi

  if grep -E '^GATE fail: ' "$log" | awk 'NR <= 20' | grep .; then
    report "illegal macro or unconnected supply in $log"
  fi

  if grep -E '\[ERROR [A-Z]+-[0-9]+\]' "$log" | awk 'NR <= 20' | grep .; then
    report "tool error in $log"
  fi
done

# The gate's own counts must be there, or it did not run to its end
last=${!#}
grep -q '^GATE count: macros ' "$last" || report "no macro count in $last"
grep -q '^GATE count: unconnected supply pins ' "$last" || report "no supply count in $last"

if (( failures )); then
  echo "layout gate: $failures failure(s)"
  exit 1
fi
echo "layout gate: passed"
