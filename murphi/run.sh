#!/usr/bin/env bash
# ============================================================
# run.sh  Model checking of the extrinsic store protocol
# ============================================================
#
# Usage: murphi/run.sh [--self-test]
#
# Checks both models and fails if either finds an error, cannot be built or
# runs out of time. With --self-test it also checks that every seeded fault
# below is caught, in copies of the models under a temporary directory.

set -u

HERE=$(cd "$(dirname "$0")" && pwd)
WORK=${MURPHI_WORK:-$(mktemp -d /tmp/tdec_murphi.XXXXXX)}
THREADS=${MURPHI_THREADS:-4}
LIMIT=${MURPHI_LIMIT:-290}
SELF_TEST=0

case "${1:-}" in
  --self-test) SELF_TEST=1 ;;
  "")          ;;
  *)           echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool (apt-get install -y rumur)" >&2
    exit 1
  fi
done

mkdir -p "$WORK"

# ------------------------------------------------------------
# Build and run one model: check NAME MODEL DEADLOCK
# ------------------------------------------------------------
check() {
  local name=$1 model=$2 deadlock=$3
  local log="$WORK/$name.log"

  if ! rumur --threads "$THREADS" --deadlock-detection "$deadlock" \
       --output "$WORK/$name.c" "$model" > "$WORK/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not accept the model" >&2
    cat "$WORK/$name.rumur.log" >&2
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$WORK/$name" "$WORK/$name.c" -lpthread > "$WORK/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile" >&2
    cat "$WORK/$name.cc.log" >&2
    return 1
  fi

  local start=$SECONDS
  timeout "$LIMIT" "$WORK/$name" > "$log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -a -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: no result within ${LIMIT} s" >&2
    return 1
  fi
  if [ "$rc" -ne 0 ] || ! grep -a -q 'No error found' "$log"; then
    echo "FAIL $name after ${seconds} s: $(grep -a -m1 -E 'error|Error|deadlock' "$log" | sed 's/^[[:space:]]*//')" >&2
    return 1
  fi
  echo "PASS $name: ${states:-states not reported} (${seconds} s)"
  return 0
}

# ------------------------------------------------------------
# Seeded fault: expect_fail NAME MODEL DEADLOCK MESSAGE SED-EXPRESSION
# ------------------------------------------------------------
expect_fail() {
  local name=$1 model=$2 deadlock=$3 message=$4 edit=$5
  local copy="$WORK/$name.m"

  sed -e "$edit" "$model" > "$copy"
  if cmp -s "$model" "$copy"; then
    echo "FAIL fault $name: the edit changed nothing" >&2
    return 1
  fi
  if check "$name" "$copy" "$deadlock" > /dev/null 2>&1; then
    echo "FAIL fault $name: not caught" >&2
    return 1
  fi
  if ! grep -a -q "$message" "$WORK/$name.log"; then
    echo "FAIL fault $name: failed without '$message'" >&2
    grep -a -m3 -E 'error|deadlock' "$WORK/$name.log" >&2
    return 1
  fi
  echo "PASS fault $name caught: $(grep -a -o -m1 "$message" "$WORK/$name.log")"
  return 0
}

# ============================================================
# Models
# ============================================================

status=0

# The cycle rule of the pipeline model is always enabled, so its progress
# is checked by the bound on consecutive stall cycles instead.
check message  "$HERE/extstore_msg.m"  stuck || status=1
check pipeline "$HERE/extstore_pipe.m" off   || status=1

# ============================================================
# Seeded faults
# ============================================================

if [ "$SELF_TEST" -eq 1 ]; then
  expect_fail msg_no_wait "$HERE/extstore_msg.m" stuck \
    "read data differs from the ordering rule" \
    '/& !hazard(pending\[0\]\[k\].word, field_of(k))/d' || status=1

  expect_fail msg_no_hold "$HERE/extstore_msg.m" stuck \
    "read data differs from the ordering rule" \
    's/queue\[b\]\[queue_count\[b\]\].held  := true;/queue[b][queue_count[b]].held  := false;/' || status=1

  expect_fail msg_one_entry "$HERE/extstore_msg.m" stuck \
    "deadlock" \
    's/^  QDEPTH: 2;/  QDEPTH: 1;/' || status=1

  expect_fail pipe_no_wait "$HERE/extstore_pipe.m" off \
    "read data differs from the ordering rule" \
    's/& !hazard(f\[0\].req\[RD1\].word, E2) then/then/' || status=1

  expect_fail pipe_late_stall "$HERE/extstore_pipe.m" off \
    "read data not ready at its step\|service queue overflow" \
    's/if f_count + (stall ? 0 : 1) >= FDEPTH then/if f_count >= FDEPTH then/' || status=1

  expect_fail pipe_latency_5 "$HERE/extstore_pipe.m" off \
    "read data not ready at its step" \
    's/^  LATENCY:  6;/  LATENCY:  5;/' || status=1

  expect_fail pipe_one_entry "$HERE/extstore_pipe.m" off \
    "stall does not end" \
    's/^  QDEPTH:   2;/  QDEPTH:   1;/' || status=1
fi

if [ -z "${MURPHI_WORK:-}" ] && [ "$status" -eq 0 ]; then
  rm -rf "$WORK"
else
  echo "logs in $WORK"
fi
exit $status
