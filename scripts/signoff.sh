#!/usr/bin/env bash

set -u
cd "$(dirname "$0")/.."
status=0

# OPTIONS
jobs=${SIGNOFF_JOBS:-12}
release=${SIGNOFF_RELEASE:+--release}

# The record check compares the run's figures with runs/signoff.csv. Only
# SIGNOFF_RECORD=1 rewrites that file instead, after a change that moves them.
# The command records in no release run, so the figures are recorded in a run
# of their own first.
record=
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=--record
fi
if [ -n "$record" ] && [ -n "$release" ]; then
    echo "FAIL  SIGNOFF_RECORD and SIGNOFF_RELEASE together: record the figures in a run of their own, then run the release"
    exit 1
fi

# LAYOUTS
make --no-print-directory final-partition views-partition picture-partition || status=1
make --no-print-directory gds-top final-top views-top bumps-top picture-top || status=1
make --no-print-directory handoff || status=1

# SIGN-OFF
# The command exits 0 on OPEN, so the verdict line is read as well. Its core
# count is pinned, so that a run repeats. SIGNOFF_RELEASE=1 adds the release
# bars, under which nothing may stay open.
for level in xcf_partition xcf_top; do
    signoff run signoff/$level.toml -j "$jobs" $release $record > build/signoff.$level.log 2>&1 || status=1
    cat build/signoff.$level.log
    grep -q '^SIGNOFF PASS' build/signoff.$level.log || status=1
done

# PROJECT CHECKS
make --no-print-directory flat-timing || status=1
make --no-print-directory checks || status=1

exit $status
