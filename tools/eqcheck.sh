#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : equivalence of a gate netlist with the RTL
# ============================================================================
#
# Usage: eqcheck.sh NETLIST OUT_DIR CONSTANTS
#   CONSTANTS is a list such as "scan_en=0 test_mode=0".
#   EQ_FILES names the RTL file list, EQ_STAGES the stages of synthesis.
#   EQ_RESET, a list such as "rst_n=0 trst_n=0", limits the claim to the
#   states after that reset, held for EQ_RESET_CYCLES ticks (default 4).

set -euo pipefail

netlist=$1
out_dir=$2
constants=${3:-}
repo=$(pwd -P)

[[ -s $netlist ]] || { echo "eqcheck.sh: no netlist $netlist" >&2; exit 2; }
[[ -s $EQ_FILES ]] || { echo "eqcheck.sh: no RTL file list $EQ_FILES" >&2; exit 2; }

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with its inputs one level below
mkdir -p "$out_dir"
run_dir=$(realpath "$out_dir")
rm -rf "$run_dir/in" "$run_dir/out"
mkdir -p "$run_dir/in" "$run_dir/out"

# ============================================================================
# Reference and candidate
# ============================================================================

lib_args=()
lib_list=()
for lib in $EQ_LIBS; do
  lib_args+=(--lib "$lib")
  lib_list+=("'$lib'")
done

mapfile -t sources < "$EQ_FILES"
gatesyn ref --top "$EQ_TOP" "${lib_args[@]}" --ignore-assertions \
  --threads "$EQ_THREADS" \
  -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.found" \
  "${sources[@]}" > "$run_dir/out/ref.log" 2>&1

cp "$netlist" "$run_dir/in/net.v"

hints=""
if [[ -n ${EQ_STAGES:-} && -d ${EQ_STAGES} ]]; then
  cp -r "$EQ_STAGES" "$run_dir/in/stages"
  hints="hints: ['in/stages']"
fi

# Input and output pads become buffers in both designs and in the stages,
# so that held inputs such as scan_en reach the core, which a pad left as a
# box would stop. Three-state pads stay boxes, compared at their pins.
python3 - "$run_dir/in/ref.v" "$run_dir/in/net.v" "$run_dir"/in/stages/*.v <<'PYTHON'
import os
import re
import sys

PINS = {
    "sg13g2_IOPadIn": {"pad": "A", "p2c": "X"},
    "sg13g2_IOPadOut4mA": {"c2p": "A", "pad": "X"},
    "sg13g2_IOPadOut16mA": {"c2p": "A", "pad": "X"},
    "sg13g2_IOPadOut30mA": {"c2p": "A", "pad": "X"},
}
instance = re.compile(r"\b(" + "|".join(PINS) + r")(\s+\S+\s*\()(.*?\);)", re.S)


def to_buffer(match):
    pins = PINS[match.group(1)]
    body = re.sub(r"\.(\w+)\s*\(", lambda pin: "." + pins.get(pin.group(1), pin.group(1)) + "(", match.group(3))
    return "sg13g2_buf_1" + match.group(2) + body


for path in sys.argv[1:]:
    if not path.endswith(".v") or not os.path.exists(path):
        continue
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text, count = instance.subn(to_buffer, text)
    if count == 0 and "/stages/" not in path:
        sys.exit(f"eqcheck.sh: no pad found in {path}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)
PYTHON

# An x, an undriven net or a full case in the RTL lets any value pass there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/ref.found"; then
  golden_x=dont_care
fi

const_map=""
for pair in $constants; do
  const_map+="${const_map:+, }${pair%%=*}: ${pair#*=}"
done

reset_map=""
for pair in ${EQ_RESET:-}; do
  reset_map+="${reset_map:+, }${pair%%=*}: ${pair#*=}"
done

clock_list=""
for clock in $EQ_CLOCKS; do
  clock_list+="${clock_list:+, }'$clock'"
done

# ============================================================================
# Job
# ============================================================================

# Several clocks need control_rule off: glitches and crossings stay unchecked
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(IFS=,; echo "${lib_list[*]}")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clock_list]"
  echo "control_rule: off"
  [[ -n $const_map ]] && echo "constants: {$const_map}"
  [[ -n $reset_map ]] && echo "reset: {$reset_map}" && echo "reset_cycles: ${EQ_RESET_CYCLES:-4}"
  [[ -n $hints ]] && echo "$hints"
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_BUDGET_S"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > "$run_dir/job.yaml"

# ============================================================================
# Run
# ============================================================================

cd "$run_dir"
status=0
eqcheck --config job.yaml > out/stdout.log 2>&1 || status=$?
cd "$repo"

verdict=$(grep -o 'Verdict: .*' "$run_dir/out/stdout.log" | tail -1 || true)
echo "equivalence of $netlist: ${verdict:-no verdict} (exit $status)"

# Only a proof passes: a difference (1), no answer (2) or a refusal fails
exit "$status"
