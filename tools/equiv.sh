#!/bin/bash
# Equivalence of the layout netlist and the RTL
set -euo pipefail

layout=$1
file_list=$2
stages=$3
work=$4
top=plaice_lwe

# Work in the real folder, because the checker refuses paths through links and
# inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
  done
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib")

# Write the layout database as Verilog
case "$layout" in
  *.odb)
    echo "equiv: writing $layout as Verilog"
    cat > "$work/in/write_netlist.tcl" <<TCL
read_db $(realpath "$layout")
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/in/layout.v
TCL
    $PNR -exit -no_init -no_splash "$work/in/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    ;;
  *.v)
    cp "$layout" "$work/in/layout.v"
    ;;
  *)
    echo "equiv: $layout is neither a database nor a netlist" >&2
    exit 1
    ;;
esac

# Take the scan outputs off the layout netlist, since the RTL ties them low
echo "equiv: removing scan_out from the layout netlist"
python3 - "$work/in/layout.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+plaice_lwe\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() not in ("scan_out", "\\scan_out")]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("equiv: no scan_out declaration in the layout netlist")
open(sys.argv[2], "w").write(text)
PY

# Write the RTL as the reference, without the scan outputs
echo "equiv: writing the reference"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
mapfile -t sources < "$file_list"
$SYNTH ref --top $top "${lib_flags[@]}" --remove-port scan_out --threads "$EQUIV_THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# Copy the synthesis stages in as hints
hints=
if [ -d "$stages" ]; then
  cp -rL "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Hold scan_en low, so the scan cells act as the RTL registers, and hold both
# resets for 16 ticks, which covers the release stages of either domain. Let an
# x of the RTL take any value, because the reference keeps the x of reads past
# the end of a vector. Registers without a reset start as the RTL allows after
# the reset.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "unset_registers: chosen_after_reset"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_axi']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_core_n: 0, rst_axi_n: 0}"
  echo "reset_cycles: 16"
  echo "control_rule: off"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  [ -n "$hints" ] && echo "$hints"
} > "$work/job.yaml"

echo "equiv: checking $layout against the RTL"
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status, log in $work/run.log)"
  exit 1
fi
echo "equiv: PASS"
