#!/bin/bash
# Mutant proofs
set -u
cd "$(dirname "$0")/.."

# A bad mutant must fail with a counterexample instead of passing
expect=pass
if [ "${1:-}" = "--expect-fail" ]; then
  expect=fail
  shift
fi

passed=0
failed=0
for name in "$@"; do
  case $name in
    stereo_count | stereo_count_bare)
      top=router_list_miter
      setup=formal/router_list.sby
      sources="rtl/spr_pkg.sv rtl/spr_port_in.sv rtl/spr_slot_compact.sv rtl/spr_counter.sv rtl/spr_clock_gate.sv rtl/spr_router_list.sv"
      ;;
    group_window | group_input)
      top=pair_miter
      setup=formal/pair.sby
      sources="rtl/spr_pkg.sv rtl/spr_clock_gate.sv rtl/spr_pair_nearest.sv rtl/spr_pair_rank.sv rtl/spr_pair_resolver.sv
               rtl/spr_pair_ring.sv rtl/spr_pair_score.sv rtl/spr_pair_settle.sv rtl/spr_pair_sort.sv rtl/spr_pair_status.sv
               rtl/spr_pair.sv"
      ;;
    *)
      echo "formal: FAIL $name, no such proof"
      failed=$((failed + 1))
      continue
      ;;
  esac
  out=build/formal/$name
  rm -rf "$out"
  mkdir -p "$out"
  start=$SECONDS

  # Generate the mutated copy
  if ! python3 formal/mutate.py "$name" "$out/mutant.sv"; then
    echo "formal: FAIL $name, the mutation does not apply"
    failed=$((failed + 1))
    continue
  fi

  # Flatten the miter onto one clock, with the clock gates as enables
  echo "formal: $name: flattening $top"
  if ! yosys -ql "$out/miter.log" -p "
      read_slang --top $top --no-implicit-memories $(echo $sources) formal/clock_gate_model.sv $out/mutant.sv formal/$top.sv
      hierarchy -top $top
      proc
      rename -wire
      opt_clean
      formalff -declockgate
      opt_clean
      select -assert-none t:\$*dlatch*
      async2sync
      formalff -clk2ff
      opt_clean
      select -assert-none t:\$*dff* t:\$*dlatch*
      write_json $out/flat.json"; then
    echo "formal: FAIL $name, Yosys stopped (see $out/miter.log)"
    failed=$((failed + 1))
    continue
  fi

  # Start both instances from one power-up state
  lemmas=
  if [ "$expect" = fail ]; then
    lemmas=--no-lemmas
  fi
  if ! python3 formal/pair_state.py "$out/flat.json" "$out/miter.json" "$top" $lemmas > "$out/pair_state.log"; then
    cat "$out/pair_state.log"
    echo "formal: FAIL $name, the flops could not be paired"
    failed=$((failed + 1))
    continue
  fi
  grep -v '^pair_state: free' "$out/pair_state.log"
  grep '^pair_state: free' "$out/pair_state.log"

  # Prove
  echo "formal: $name: running sby on $setup"
  sby -f -j 2 -d "$out/sby" "$setup" "$name" > "$out/sby.log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  result=$(grep -o 'DONE ([A-Z]*' "$out/sby.log" | tail -n 1 | cut -c7-)
  grep 'summary:' "$out/sby.log" | grep -v 'Elapsed' | sed "s/^.*summary: /formal: $name: /"
  if [ "$expect" = pass ] && [ "$code" -eq 0 ] && [ "$result" = PASS ]; then
    echo "formal: PASS $name, proved in $seconds s"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$result" = FAIL ] && ls "$out"/sby/engine_*/trace*.vcd > /dev/null 2>&1 \
      && grep -q "failed assertion .* at formal/$top.sv" "$out/sby.log"; then
    echo "formal: PASS $name, counterexample found as expected in $seconds s"
    passed=$((passed + 1))
  else
    echo "formal: FAIL $name, sby ended with ${result:-no result} (exit code $code) after $seconds s, expected $expect (see $out/sby.log)"
    failed=$((failed + 1))
  fi
done

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
