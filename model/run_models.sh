#!/usr/bin/env bash
# ============================================================================
# run_models.sh: build and check the Murphi protocol models
# ============================================================================
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
faults=no
for arg in "$@"; do
  case $arg in
    faults) faults=yes ;;
    *)      out=$arg ;;
  esac
done
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1

for tool in rumur cc sed timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done

# Returns 0 when rumur finds no error, 1 on a violation and 2 when the model
# could not be built or ran past its 300 s.
check() {
  local name=$1 source=$2 start rc result
  if ! rumur --quiet --threads 4 --deadlock-detection off \
         --output "$out/$name.c" "$source" \
     || ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    printf '%-20s build failed\n' "$name"
    return 2
  fi

  start=$EPOCHREALTIME
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  result=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1)
  printf '%-20s rc %-3s %-38s %s s\n' "$name" "$rc" "${result:-no summary}" \
    "$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%5.1f", b - a }')"

  if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    return 0
  elif [ "$rc" -eq 1 ] && grep -q 'error(s) found' "$out/$name.log"; then
    return 1
  fi
  return 2
}

status=0

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

for model in message pipeline; do
  check "$model" "$root/model/$model.m"
  case $? in
    0) ;;
    1) grep -m 1 -A 2 'error trace for' "$out/$model.log" \
         || grep -m 1 'violated' "$out/$model.log"
       status=1 ;;
    *) echo "$model: no result, see $out/$model.log"
       status=1 ;;
  esac
done

if [ "$faults" = no ]; then
  exit $status
fi

# ----------------------------------------------------------------------------
# Planted faults, each of which must be caught with its own message
# ----------------------------------------------------------------------------

fault() {
  local name=$1 model=$2 expect=$3
  shift 3
  sed "$@" "$root/model/$model.m" > "$out/$name.m"
  if cmp -s "$root/model/$model.m" "$out/$name.m"; then
    echo "$name: fault did not apply"
    status=1
    return
  fi
  check "$name" "$out/$name.m"
  if [ $? -ne 1 ] || ! grep -q "$expect" "$out/$name.log"; then
    echo "$name: not caught as \"$expect\""
    status=1
  fi
}

fault commit_every_write message "data-value error on a legal read" \
  -e 's/if r.kind = CMP_WR & !(matched & agent\[r.slot\].taken) then/if r.kind = CMP_WR then/' \
  -e '/assert writeOrder\[r.token\] > committedOrder\[l\]/,+1d'

fault precise_directory message "row matches directory" \
  -e '/^        memory\[l\] := r.token;$/{n;/^      else$/i\        ClearSharer(l, t);' \
  -e '}'

fault lost_ack message "every transaction completes" \
  -e '0,/Send(t, l, PUT_ACK);/{/Send(t, l, PUT_ACK);/d}'

fault no_write_copy pipeline "did not see the state left by the one before" \
  -e '/elsif s4.valid & s4.row = v.row then/,/operand := s4.state;/d'

fault late_notice pipeline "before its issue notice reached the table" \
  -e 's/NOTICE_DELAY : 3;/NOTICE_DELAY : 5;/'

fault raw_known pipeline "checks differ from the reference" \
  -e 's/next.streamError := operand.known &/next.streamError := s2.known \&/'

exit $status
