#!/usr/bin/env bash
# Scan shift check of one level: scripts/scan_shift.sh boldo_tile TILE.odb|TILE.v
#                                scripts/scan_shift.sh boldo_sce TOP.odb|TOP.v TILE.odb|TILE.v
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
usage="usage: $0 boldo_tile TILE.odb|TILE.v | boldo_sce TOP.odb|TOP.v TILE.odb|TILE.v"

fail() {
  echo "SCAN-SHIFT FAIL (${level:-none}): $*"
  exit 1
}

case $level in
  boldo_tile) [[ $# -eq 2 ]] || fail "$usage" ;;
  boldo_sce) [[ $# -eq 3 ]] || fail "$usage" ;;
  *) fail "$usage" ;;
esac

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
stdcell=$platform/verilog/stdcell
simulator=${SCAN_SIMULATOR:-verilator}
case $simulator in
  verilator) tools=(verilator yosys) ;;
  icarus) tools=(iverilog vvp) ;;
  *) fail "SCAN_SIMULATOR is $simulator, not verilator or icarus" ;;
esac
for tool in "${tools[@]}" python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
pattern_bits=${SCAN_PATTERN_BITS:-256}
limit=${SCAN_TIME_LIMIT:-14400}
start=$(date +%s)

# Netlists, written from a database where one is given
netlist_of() {
  local input=$1
  case $input in
    *.v)
      [[ -s $input ]] || fail "netlist $input is missing"
      written=$input
      ;;
    *.odb)
      [[ -s $input ]] || fail "database $input is missing"
      local output
      output=build/scan_check/$(basename "$(dirname "$input")")_$(basename "$input" .odb).v
      mkdir -p build/scan_check
      SCAN_DATABASE=$input SCAN_NETLIST=$output timeout 600 \
        openroad -no_init -no_splash -exit scripts/scan_shift.tcl > "$output.log" 2>&1 \
        || fail "openroad could not write $output from $input, see $output.log"
      [[ -s $output ]] || fail "openroad wrote no netlist from $input"
      written=$output
      ;;
    *)
      fail "$input is neither a netlist (.v) nor a database (.odb)"
      ;;
  esac
}

netlist_of "$2"
netlist=$written
tile=$netlist
if [[ $level == boldo_sce ]]; then
  netlist_of "$3"
  tile=$written
fi
grep -q "^module $level\b" "$netlist" || fail "$netlist has no module $level"
grep -q '^module boldo_tile\b' "$tile" || fail "$tile has no module boldo_tile"
msb=$(sed -n -E '/^module /,/;/d; s/^ *input \[([0-9]+):0\] scan_in;/\1/p' "$netlist" | head -1)
[[ -n $msb ]] || fail "$netlist has no scan_in bus"
chains=$((msb + 1))
work=${SCAN_WORK:-build/scan_check/$level/$(basename "$netlist" .v)}
rm -rf "$work"
mkdir -p "$work/cells"

# Cell models: the kit has RVT models only, and the LVT and SLVT cells are the
# same logic under another suffix, so each RVT file is also read renamed. For
# Verilator only the empty cells come from there, and the others are built from
# the Liberty below.
models=()
kit_models=("$stdcell"/asap7sc7p5t_*_RVT_*.v)
[[ $simulator == verilator ]] && kit_models=()
for model in "${kit_models[@]}" "$stdcell/empty.v"; do
  [[ -s $model ]] || fail "no cell models under $stdcell"
  models+=("$model")
  for flavor in L SL; do
    copy=$work/cells/$(basename "$model" .v)_$flavor.v
    {
      echo "// Made by scripts/scan_shift.sh from $model, cells renamed to _ASAP7_75t_$flavor"
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model"
    } > "$copy" || fail "cannot write $copy"
    models+=("$copy")
  done
done

# Chains traced through the netlist
tile_option=()
[[ $level == boldo_sce ]] && tile_option=(--tile "$tile")
python3 scripts/scan_shift.py trace --level "$level" --netlist "$netlist" "${tile_option[@]}" --work "$work" \
  --models "$stdcell"/asap7sc7p5t_*_RVT_*.v tb/models/*.sv --rtl rtl/*.sv | tee "$work/trace.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "the trace could not read the netlists"
traced=$(date +%s)

if [[ $simulator == verilator ]]; then
  # Cell models from the kit's Liberty, which yosys turns into logic from each
  # cell's function. It skips the clock gates, whose models are written here.
  liberty=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavor in RVT LVT SLVT; do
      found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*)
      [[ ${#found[@]} -eq 1 && -s ${found[0]} ]] || fail "no single TT Liberty file for $group $flavor under $platform/lib/NLDM"
      liberty+=("${found[0]}")
    done
  done
  commands=""
  for file in "${liberty[@]}"; do
    commands+="read_liberty -ignore_miss_func $file; "
  done
  timeout 600 yosys -q -l "$work/yosys.log" -p "${commands}write_verilog -noattr $work/cells/liberty.v" > /dev/null 2>&1 \
    || fail "yosys could not build cell models from the Liberty, see $work/yosys.log"

  # Nets start at 0 in one run and at 1 in the other, so settling them at time 0
  # can clock a falling-edge flop in one run only. Flops ignore edges at time 0,
  # as they keep X in Icarus.
  cells=$work/cells/liberty.v
  processes=$(grep -c -E '^ *always\b' "$cells")
  edges=$(grep -c -E '^ *always @\((pos|neg)edge .*\)$' "$cells")
  latches=$(grep -c -E '^ *always @\*$' "$cells")
  sed -i -E 's/^( *always @\((pos|neg)edge .*\))$/\1 if ($time > 0)/' "$cells"
  guarded=$(grep -c -F ') if ($time > 0)' "$cells")
  [[ $edges -gt 0 && $guarded -eq $edges && $processes -eq $((edges + latches)) ]] \
    || fail "unexpected processes in the cell models from yosys, see $cells"
  python3 scripts/scan_shift.py gates --liberty "${liberty[@]}" --output "$work/cells/gates.v" \
    || fail "no clock gate models"
  models+=("$cells" "$work/cells/gates.v")
fi

# Shift simulation
sources=("$netlist")
[[ $level == boldo_sce ]] && sources+=("$tile" tb/models/*.sv)
sources+=("${models[@]}" tests/scan_shift_tb.sv)
run_options=(+chains="$work/chains.txt")

if [[ $simulator == icarus ]]; then
  timeout "$limit" iverilog -g2012 -gspecify -s scan_shift_tb -I "$work" \
    -P "scan_shift_tb.LEVEL=\"$level\"" -P "scan_shift_tb.CHAINS=$chains" -P "scan_shift_tb.PATTERN_BITS=$pattern_bits" \
    -o "$work/scan_shift.vvp" "${sources[@]}" > "$work/iverilog.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]]; then
    grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$work/iverilog.log" | tail -20
    fail "iverilog exited with $status, see $work/iverilog.log"
  fi
  compiled=$(date +%s)

  timeout "$limit" vvp -n "$work/scan_shift.vvp" -sdf-warn "${run_options[@]}" > "$work/run.log" 2>&1
  status=$?
  simulated=$(date +%s)
  grep -E '^(chain [0-9]+ cycle|SCAN-SHIFT)' "$work/run.log" | head -40
  [[ $status -eq 0 ]] || echo "FAIL vvp exited with $status, see $work/run.log"

  # Every flop must have taken its clock-to-Q delay, or the zero-delay clock tree can race
  if grep -q -E '^SDF (ERROR|WARNING)' "$work/run.log"; then
    grep -m 5 -E '^SDF (ERROR|WARNING)' "$work/run.log"
    echo "FAIL $(grep -c -E '^SDF (ERROR|WARNING)' "$work/run.log") SDF messages, see $work/run.log"
    status=1
  fi
else
  # Verilator settles every buffered and gated clock before any flop takes its
  # edge, so the zero-delay clock tree needs no clock-to-Q delays here.
  timeout "$limit" verilator --binary -j 4 --x-initial unique --timescale 1ns/1ps \
    -Wno-PINMISSING -Wno-TIMESCALEMOD \
    --top-module scan_shift_tb -GLEVEL="\"$level\"" -GCHAINS="$chains" -GPATTERN_BITS="$pattern_bits" \
    --Mdir "$work/verilator" -o scan_shift "${sources[@]}" > "$work/verilator.log" 2>&1
  status=$?
  if [[ $status -ne 0 || ! -x $work/verilator/scan_shift ]]; then
    grep -E '%(Error|Warning)' "$work/verilator.log" | head -20
    fail "verilator exited with $status, see $work/verilator.log"
  fi
  compiled=$(date +%s)

  # Flops and latches start at 0 in the first run and at 1 in the second, which
  # compares its scan_out with the first run's to find the unknown bits
  timeout "$limit" "$work/verilator/scan_shift" +verilator+rand+reset+0 "${run_options[@]}" \
    +record="$work/start_zero.txt" > "$work/run_zero.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] || ! grep -q '^SCAN-SHIFT DONE' "$work/run_zero.log"; then
    echo "FAIL the run from all flops at 0 did not finish (exit status $status), see $work/run_zero.log"
    status=1
  fi
  timeout "$limit" "$work/verilator/scan_shift" +verilator+rand+reset+1 "${run_options[@]}" \
    +reference="$work/start_zero.txt" > "$work/run.log" 2>&1
  run_status=$?
  simulated=$(date +%s)
  grep -E '^(chain [0-9]+ cycle|SCAN-SHIFT)' "$work/run.log" | head -40
  if [[ $run_status -ne 0 ]]; then
    echo "FAIL the run from all flops at 1 exited with $run_status, see $work/run.log"
    status=1
  fi
fi

echo "times: trace $((traced - start)) s, compile $((compiled - traced)) s, shift $((simulated - compiled)) s ($simulator)"
python3 scripts/scan_shift.py summary --work "$work" --log "$work/run.log" --pattern-bits "$pattern_bits" \
  --run-status "$status"
