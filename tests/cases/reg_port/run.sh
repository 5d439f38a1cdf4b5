#!/usr/bin/env bash
# Register-port check on patched copies of the RTL: the RTL as it is, then each fault once
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/reg_port
work=${REG_PORT_WORK:-build/reg_port}/cases
failed=0

# expect NAME REASON, on rtl/ with NAME.patch applied, or on rtl/ itself without a patch
expect() {
  local name=$1 reason=$2
  local copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if [[ -e $cases/$name.patch ]] && ! patch --batch --forward --fuzz=0 -s -p1 -d "$copy/rtl" < "$cases/$name.patch"; then
    echo "case $name: $cases/$name.patch does not apply to rtl/"
    failed=$((failed + 1))
    return
  fi
  local output status
  output=$(REG_PORT_RTL=$copy/rtl REG_PORT_WORK=$copy/work scripts/reg_port_check.sh 2>&1)
  status=$?
  if [[ $reason == PASS ]]; then
    if ((status == 0)) && grep -q '^REG-PORT PASS (' <<< "$output"; then
      echo "case $name: passes as it should"
      return
    fi
  elif ((status != 0)) && grep -q "$reason" <<< "$output"; then
    echo "case $name: $(grep -m1 "$reason" <<< "$output")"
    return
  fi
  echo "case $name: expected '$reason', got status $status:"
  echo "$output" | sed 's/^/  /'
  failed=$((failed + 1))
}

expect unchanged PASS

# Faults
expect answer_data_reset '^REG-PORT FAIL: answer data changed under the load'
expect held_request_reset '^REG-PORT FAIL: held request changed under the copy'
expect late_answer_taken '^REG-PORT FAIL: read acknowledged ahead of its own answer'

if ((failed)); then
  echo "register-port cases: $failed did not end as expected"
  exit 1
fi
echo "register-port cases: all ended as expected"
