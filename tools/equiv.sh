#!/bin/sh
# Equivalence job for eqcheck: a netlist against the RTL
#
# tools/equiv.sh FOLDER, with FLOW_TOP, FLOW_RTL, FLOW_LIBS, FLOW_CANDIDATE, FLOW_CLOCKS and, for a netlist
# with scan, FLOW_SCAN_OUTPUTS and FLOW_CONSTANTS (name=value words). eqcheck refuses paths through a
# symbolic link and inputs in its working folder, so the job runs in the real folder with its inputs in in/.
set -e
folder=$(realpath -m "$1")
mkdir -p "$folder/in"
root=$(pwd)

echo "equiv: reference of $FLOW_TOP"
remove=""
for port in $FLOW_SCAN_OUTPUTS; do
  remove="$remove --remove-port $port"
done
libs=""
for lib in $FLOW_LIBS; do
  libs="$libs --lib $lib"
done
boxes=""
for box in ${FLOW_BLACKBOXES:-}; do
  boxes="$boxes --blackbox $box"
done
gatesyn ref --top "$FLOW_TOP" $libs $boxes $remove --findings "$folder/in/findings.txt" \
  -o "$folder/in/ref.v" $(for f in $FLOW_RTL; do echo "$root/$f"; done)

# Take the scan outputs off a copy of the netlist, as the reference has none
echo "equiv: candidate $FLOW_CANDIDATE"
cp "$FLOW_CANDIDATE" "$folder/in/net.v"
for port in $FLOW_SCAN_OUTPUTS; do
  perl -0pi -e "s/^(\\s*)output(\\s*\\[[^\\]]*\\])?\\s+$port;/\$1wire\$2 $port;/m;
    s/(module\\s+$FLOW_TOP\\s*\\([^;]*?)\\b$port\\s*,\\s*/\$1/s or
    s/(module\\s+$FLOW_TOP\\s*\\([^;]*?),\\s*$port\\b/\$1/s" "$folder/in/net.v"
done

# Tie the partitions' scan inputs low in the copy, as the RTL does: they carry data only in scan shift
for pin in ${FLOW_SCAN_BOX_INPUTS:-}; do
  perl -0pi -e "s/\\.$pin\\s*\\([^()]*\\)/.$pin(1'b0)/g" "$folder/in/net.v"
done

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$FLOW_TOP'"
  echo "verilog_design2_top: '$FLOW_TOP'"
  echo "liberty_files: [$(echo $FLOW_LIBS | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $FLOW_CLOCKS | sed 's/ /, /g')]"
  if [ -n "$FLOW_CONSTANTS" ]; then
    echo "constants: {$(echo $FLOW_CONSTANTS | sed 's/=/: /g; s/ \([a-z]\)/, \1/g')}"
  fi
  if [ -n "${FLOW_RESETS:-}" ]; then
    echo "reset: {$(echo $FLOW_RESETS | sed 's/=/: /g; s/ \([a-z]\)/, \1/g')}"
    echo "reset_cycles: ${FLOW_RESET_CYCLES:-4}"
  fi
  if [ $(echo $FLOW_CLOCKS | wc -w) -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "${FLOW_HINTS:-}" ] && [ -d "$FLOW_HINTS" ]; then
    rm -rf "$folder/in/st"
    cp -r "$FLOW_HINTS" "$folder/in/st"
    echo "hints: ['in/st']"
  fi
  echo "budget_wall_s: ${FLOW_EQUIV_WALL:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

echo "equiv: running"
cd "$folder"
eqcheck --config job.yaml
