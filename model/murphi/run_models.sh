#!/usr/bin/env bash
# Usage: run_models.sh [--no-mutants] [OUTPUT_DIR]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
mutants=1
if [ "${1:-}" = "--no-mutants" ]; then
  mutants=0
  shift
fi
out=${1:-$here/../../build/model}
threads=2
limit=300

mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in rumur cc python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

passed=0
failed=0

# Copy a model with exact text replacements. Each pair must match exactly once.
derive() {
  local source=$1 target=$2
  shift 2
  python3 - "$source" "$target" "$@" <<'EOF'
import sys
source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    count = text.count(old)
    if count != 1:
        sys.exit(f"replacement matches {count} times: {old!r}")
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# Build and run one verifier. EXPECT is "pass" or the text of the error it must report.
check() {
  local name=$1 model=$2 expect=$3
  local log=$out/$name.log
  local binary=$out/$name.bin
  local result detail

  if ! rumur --threads "$threads" --set-capacity 1000000000 --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$binary" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    result=FAIL
    detail="did not build, see $out/$name.rumur.log and $name.cc.log"
  else
    local start=$SECONDS
    timeout "$limit" "$binary" > "$log" 2>&1
    local code=$?
    local seconds=$((SECONDS - start))
    local explored error
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules.*/\1 states, \2 rules/')
    error=$(awk '/error trace for the error:/ { grab = 1; next }
                 grab && NF { sub(/^[[:space:]]+/, ""); print; exit }
                 /liveness property .* violated/ { sub(/^[[:space:]]+/, ""); print; exit }' "$log")

    if [ "$code" -eq 124 ]; then
      result=FAIL
      detail="did not finish in $limit s"
    elif [ -z "$explored" ]; then
      result=FAIL
      detail="no state count in the log (exit $code)"
    elif [ "$expect" = pass ]; then
      if [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
        result=PASS
        detail="$explored, $seconds s"
      else
        result=FAIL
        detail="$error (exit $code)"
      fi
    else
      if [ "$code" -ne 0 ] && [ -n "$error" ] && [[ "$error" == *"$expect"* ]]; then
        result=PASS
        detail="caught: $error"
      elif [ "$code" -eq 0 ]; then
        result=FAIL
        detail="no counterexample, expected: $expect"
      else
        result=FAIL
        detail="wrong error: $error, expected: $expect"
      fi
    fi
  fi

  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-40s %-4s %s\n' "$name" "$result" "$detail"
}

messages=$here/qm_messages.m
pipeline=$here/qm_pipeline.m

# MODELS
check messages "$messages" pass
check pipeline "$pipeline" pass

# The link write reaches the partition two cycles late and lands in the read's window.
# One request buffer entry keeps this run short.
late=$out/pipeline_late_link_write.m
derive "$pipeline" "$late" \
  "LINK_WRITE_STAGES : 1;" "LINK_WRITE_STAGES : 3;" \
  "REQUEST_DEPTH : 2;" "REQUEST_DEPTH : 1;" || exit 1
check pipeline_late_link_write "$late" pass

# The busy bit clears at the edge and issue reads the written head, without the forward.
registered=$out/pipeline_registered_release.m
derive "$pipeline" "$registered" \
  "  return !s.busy[q] | (carries_cell(wb) & wb.queue = q);" "  return !s.busy[q];" \
  "  if carries_cell(wb) & wb.queue = q then return wb.next; end;" "" || exit 1
check pipeline_registered_release "$registered" pass

# The cell is recycled as its response leaves, with no acknowledgement and no drain.
early=$out/pipeline_recycle_at_response.m
derive "$pipeline" "$early" \
  "      n.hold[c].stage := ANSWERED;" "      n.hold[c].stage := DRAINING;
      n.hold[c].timer := 0;" \
  "    n.hold[c].stage := DRAINING;
    n.hold[c].timer := DRAIN_CYCLES;
" "" || exit 1
check pipeline_recycle_at_response "$early" pass

if [ "$mutants" -eq 1 ]; then
  # MUTANTS OF THE MESSAGE MODEL
  derive "$messages" "$out/mutant_credit_at_ack.m" \
    "    hold[m.cell] := RELEASED;" \
    "    hold[m.cell] := RELEASED;
    if held_evict[m.cell] then
      undefine response;
      response.kind := CREDIT;
      send(up[p], response);
    end;" \
    "  if held_evict[c] then
    undefine m;" \
    "  if false then
    undefine m;" || exit 1
  check mutant_credit_at_ack "$out/mutant_credit_at_ack.m" "unlink with no free tracker entry"

  derive "$messages" "$out/mutant_ack_to_next_owner.m" \
    "    send(down[p], ack);" "    send(down[owner(m.next)], ack);" || exit 1
  check mutant_ack_to_next_owner "$out/mutant_ack_to_next_owner.m" "acknowledgement"

  derive "$messages" "$out/mutant_no_link_write_when_empty.m" \
    "  send(down[owner(spare)], m);" "  if live[q] > 0 then send(down[owner(spare)], m); end;" || exit 1
  check mutant_no_link_write_when_empty "$out/mutant_no_link_write_when_empty.m" "link read returns a word that was never written"

  derive "$messages" "$out/mutant_supply_keeps_cell.m" \
    "  free[c] := false;
  owed[owner(c)] := 0;" "  owed[owner(c)] := 0;" || exit 1
  check mutant_supply_keeps_cell "$out/mutant_supply_keeps_cell.m" "every cell is in exactly one place"

  derive "$messages" "$out/mutant_lost_take.m" \
    "  m.kind := TAKE;
  send(down[p], m);
" "" || exit 1
  check mutant_lost_take "$out/mutant_lost_take.m" "deadlock"

  # MUTANTS OF THE PIPELINE MODEL
  derive "$pipeline" "$out/mutant_no_tail_forward.m" \
    "      if q = arrive then n.arrival.spare := fresh; end;" "" || exit 1
  check mutant_no_tail_forward "$out/mutant_no_tail_forward.m" "every cell is in exactly one place"

  derive "$pipeline" "$out/mutant_no_new_head_forward.m" \
    "  if carries_cell(wb) & wb.queue = q then return wb.next; end;" "" || exit 1
  check mutant_no_new_head_forward "$out/mutant_no_new_head_forward.m" "unlink names a cell that the tracker holds"

  derive "$late" "$out/mutant_no_link_write_forward.m" \
    "    next := s.link_stage[LINK_WRITE_STAGES-1].next;" "" || exit 1
  check mutant_no_link_write_forward "$out/mutant_no_link_write_forward.m" "link read returns a word that was never written"

  derive "$pipeline" "$out/mutant_link_write_past_window.m" \
    "LINK_WRITE_STAGES : 1;" "LINK_WRITE_STAGES : 4;" || exit 1
  check mutant_link_write_past_window "$out/mutant_link_write_past_window.m" "link read returns a word that was never written"

  derive "$pipeline" "$out/mutant_no_busy_check.m" \
    "  return !s.busy[q] | (carries_cell(wb) & wb.queue = q);" "  return true;" || exit 1
  check mutant_no_busy_check "$out/mutant_no_busy_check.m" "unlink names a cell that the tracker holds"

  derive "$pipeline" "$out/mutant_no_live_check.m" \
    "  return idle(q, wb) & s.live[q] > 0;" "  return idle(q, wb);" || exit 1
  check mutant_no_live_check "$out/mutant_no_live_check.m" "unlink issued for a queue that holds no cell"

  derive "$pipeline" "$out/mutant_no_credit_check.m" \
    "    if u.kind = EVICT & s.credit = 0 then" "    if false then" \
    "        n.credit := n.credit - 1;" "" || exit 1
  check mutant_no_credit_check "$out/mutant_no_credit_check.m" "unlink with no free tracker entry"

  derive "$pipeline" "$out/mutant_shared_entries.m" \
    "      if u.kind = EVICT then
        assert entries() < ENTRIES" "      if true then
        assert entries() < ENTRIES" \
    "      if s.hold[c].evict then count := count + 1; end;" "      count := count + 1;" || exit 1
  check mutant_shared_entries "$out/mutant_shared_entries.m" "unlink with no free tracker entry"

  derive "$pipeline" "$out/mutant_newest_request_first.m" \
    "    q := s.request[0];" "    q := s.request[s.requests - 1];" || exit 1
  check mutant_newest_request_first "$out/mutant_newest_request_first.m" "dequeue response out of request order"

  derive "$pipeline" "$out/mutant_cancel_keeps_busy.m" \
    "      n.busy[u.queue] := false;
      gain[u.queue]" "      gain[u.queue]" || exit 1
  check mutant_cancel_keeps_busy "$out/mutant_cancel_keeps_busy.m" 'liveness property "drains when traffic stops" violated'
fi

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
