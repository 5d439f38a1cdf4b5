#!/usr/bin/env bash
# Register port under resets of either domain, in Icarus: scripts/reg_port_check.sh
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "REG-PORT FAIL: $*"
  exit 1
}

[[ $# -eq 0 ]] || fail "usage: $0"
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"

# A test case points REG_PORT_RTL at a patched copy of rtl/
rtl=${REG_PORT_RTL:-rtl}
work=${REG_PORT_WORK:-build/reg_port}
sources=()
for file in "$rtl/boldo_sync.sv" "$rtl/boldo_reset_sync.sv" "$rtl/boldo_reg_port.sv" tests/reg_port_tb.sv; do
  [[ -s $file ]] || fail "$file is missing"
  sources+=("$file")
done

# Build
mkdir -p "$work"
start=$(date +%s)
timeout 120 iverilog -g2012 -s reg_port_tb -o "$work/reg_port.vvp" "${sources[@]}" > "$work/iverilog.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  tail -20 "$work/iverilog.log"
  fail "iverilog exited with $status, see $work/iverilog.log"
fi

# Run
timeout 120 vvp -n "$work/reg_port.vvp" > "$work/run.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep -E '^(failure|[0-9]+ failures|  (answer|request):|[a-z].*: [0-9]+ steps|REG-PORT)' "$work/run.log"
[[ $status -eq 124 ]] && fail "time-out after $seconds s, see $work/run.log"
grep -q '^REG-PORT FAIL' "$work/run.log" && fail "see $work/run.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status after $seconds s, see $work/run.log"
[[ $(grep -E '^REG-PORT' "$work/run.log" | tail -n 1) == "REG-PORT PASS ("* ]] || fail "no pass line, see $work/run.log"
echo "REG-PORT PASS in $seconds s"
