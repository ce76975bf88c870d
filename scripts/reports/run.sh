#!/usr/bin/env bash
# Layout and timing reports of one level: scan, timing, lane, clock, floorplan, ir
set -uo pipefail

cd "$(dirname "$0")/../.."

level=${1:-}
shift || true
steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(scan timing lane clock floorplan ir)
fi
case $level in
  rx_channel | alwar_rx) ;;
  *)
    echo "usage: $0 rx_channel|alwar_rx [scan timing lane clock floorplan ir]" >&2
    exit 2
    ;;
esac

OUT=${REPORTS_OUT:-build/reports}/$level
THREADS=${THREADS:-2}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-slow fast}
export THREADS
mkdir -p "$OUT"
summary=$OUT/summary.txt
: > "$summary"
failures=0

# One session: its log is kept, its figure lines are shown, and it passes only with exit
# status 0, a closing PASS line and no FAIL line.
session() {
  local name=$1
  shift
  local log=$OUT/$name.log
  echo "== $name"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(FIGURE|PASS|FAIL|INFO) ' "$log" | tee -a "$summary"
  if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q '^PASS ' || grep -q '^FAIL ' "$log"; then
    grep -q '^FAIL ' "$log" || echo "FAIL $name: ended without a result (status $status), see $log" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

tool() {
  if ! command -v "$1" > /dev/null; then
    echo "FAIL $level: $1 not found" | tee -a "$summary"
    failures=$((failures + 1))
    return 1
  fi
}

sta_session() {
  local name=$1 script=$2
  shift 2
  tool sta || return
  session "$name" env "$@" timeout 3600 sta -no_init -no_splash -threads "$THREADS" -exit "scripts/reports/$script"
}

# The scan step (about 20 minutes at the top) runs beside the others when there are others; its
# lines join the summary after theirs.
scan_job=""
if [ ${#steps[@]} -gt 1 ] && [[ " ${steps[*]} " == *" scan "* ]]; then
  rest=()
  for step in "${steps[@]}"; do
    [ "$step" = scan ] || rest+=("$step")
  done
  steps=("${rest[@]}")
  mkdir -p "$OUT/scan_step"
  REPORTS_OUT="$OUT/scan_step" "$0" "$level" scan > "$OUT/scan_step/run.log" 2>&1 &
  scan_job=$!
fi

for step in "${steps[@]}"; do
  case $step in
    scan)
      session scan env OUT="$OUT/scan" scripts/reports/scan_shift.sh "$level"
      ;;
    timing)
      for mode in $MODES; do
        for corner in $CORNERS; do
          sta_session "timing_${mode}_$corner" flat_timing.tcl LEVEL="$level" MODE="$mode" CORNER="$corner"
        done
      done
      ;;
    lane)
      for corner in $CORNERS; do
        sta_session "lane_$corner" lane_capture.tcl LEVEL="$level" MODE=func CORNER="$corner"
      done
      ;;
    clock)
      for corner in $CORNERS; do
        sta_session "clock_$corner" core_clock.tcl LEVEL="$level" MODE=func CORNER="$corner"
      done
      ;;
    floorplan)
      tool openroad &&
        session floorplan env LEVEL="$level" timeout 1800 openroad -exit -no_init -no_splash -threads "$THREADS" \
          scripts/reports/floorplan.tcl
      ;;
    ir)
      session ir python3 scripts/reports/ir_drop.py "$level" \
        --partition "${RX_SIGNOFF_REPORT:-build/signoff_runs/rx_channel/report.json}" \
        --top "${TOP_SIGNOFF_REPORT:-build/signoff_runs/alwar_rx/report.json}"
      ;;
    *)
      echo "FAIL $level: unknown step $step" | tee -a "$summary"
      failures=$((failures + 1))
      ;;
  esac
done

if [ -n "$scan_job" ]; then
  wait "$scan_job"
  scan_status=$?
  cat "$OUT/scan_step/run.log"
  cat "$OUT/scan_step/$level/summary.txt" >> "$summary"
  if [ $scan_status -ne 0 ]; then
    failures=$((failures + 1))
  fi
fi

if [ $failures -ne 0 ]; then
  echo "FAIL reports $level: $failures of the sessions failed, see $OUT"
  exit 1
fi
echo "PASS reports $level"
