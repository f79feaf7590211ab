#!/usr/bin/env bash
# Whole sign-off: the flow, the signoff command and the project's own checks on A0, B0 and the
# 16 Gb/s grade

set -u
cd "$(dirname "$0")/.."
pending=signoff/pending
status=0

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run.
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record="--record"
fi

# List the own keys that the pending file holds open
# A row's key names the level and the check's key, as G16/clock_skew.
open_keys=""
if [ -f "$pending" ]; then
  open_keys=$(awk '!/^#/ && NF && $1 !~ /:/ {print $1}' "$pending")
fi

# Run the signoff command on one level with the given number of jobs
run_signoff() {
  local config=$1 out=$2 jobs=$3
  shift 3
  echo "signoff: running $config"
  if ! signoff run "$config" -j "$jobs" --out "$out" $record "$@"; then
    echo "signoff: the command failed on $config"
    status=1
  fi
}

# Run each own check of one level and hold its misses to the pending list
run_checks() {
  local level=$1 prefix=$2 logs=$3
  shift 3
  for check in "$@"; do
    local log=$logs/$check.log
    if make --no-print-directory "$prefix$check" >/dev/null 2>&1; then
      echo "$level $check: PASS"
      continue
    fi
    local keys
    keys=$(sed -n "s/^FAIL  \([a-z_]*\):.*/\1/p" "$log" 2>/dev/null | sort -u)
    if [ -z "$keys" ]; then
      echo "$level $check: FAIL with no failing key, see $log"
      status=1
      continue
    fi
    for key in $keys; do
      if echo "$open_keys" | grep -qx "$level/$key"; then
        echo "$level $check: $level/$key is open in $pending"
      else
        echo "$level $check: $key FAILS and is not in $pending"
        status=1
      fi
    done
  done
}

# The grade builds beside A0 from the start, on four threads a stage. Detailed routes take the
# route lock (flow/flow.mk), so that no two run at once.
mkdir -p build/g16 build/b0
echo "signoff: building the 16 Gb/s grade beside A0, log in build/g16/build.log"
make --no-print-directory g16-final > build/g16/build.log 2>&1 &
g16_build=$!

# A0's flow
a0_built=1
if ! make --no-print-directory flow-final; then
  echo "signoff: A0 did not build"
  status=1
  a0_built=0
fi

# B0 is built from A0's routed database beside A0's sign-off, which then takes four jobs, so that
# B0's detailed route (twelve threads) and the command share the cores. The A0 check targets
# build no file that B0's rules build.
if [ $a0_built = 1 ]; then
  echo "signoff: building B0 beside A0's sign-off, log in build/b0/build.log"
  make --no-print-directory b0-gds > build/b0/build.log 2>&1 &
  b0_build=$!

  # A0
  run_signoff signoff/bergelmir_wp.toml build/signoff/full 4
  run_checks A0 "" build/checks/logs check-scan check-xprop check-clock check-vt check-hold check-outline
fi

# The grade
if wait "$g16_build"; then
  run_signoff signoff/bergelmir_wp_16g.toml build/signoff/g16 4 -D flow=build/g16 -D database=build/g16/final.odb
  run_checks G16 g16- build/checks_g16/logs check-scan check-xprop check-clock check-vt check-hold check-outline \
    check-data-slew
else
  tail -20 build/g16/build.log
  echo "signoff: the grade did not build, see build/g16/build.log"
  status=1
fi

# B0
if [ $a0_built = 1 ] && wait "$b0_build"; then
  run_signoff signoff/bergelmir_wp_b0.toml build/signoff/b0 8 -D a0=build/flow -D b0=build/b0
  run_checks B0 b0- build/checks_b0/logs check-scan check-xprop check-clock check-vt check-hold check-outline \
    check-data-slew check-touched
else
  tail -20 build/b0/build.log
  echo "signoff: B0 did not build, see build/b0/build.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "signoff: every miss is listed in $pending"
else
  echo "signoff: FAIL"
fi
exit $status
