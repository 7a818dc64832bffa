#!/bin/sh
# usage: tests/mutants/run.sh [build directory]
# A mutant passes when its equivalence is proved, and a negative case when it
# gives a counterexample. A time-out counts as undecided and fails.
cd "$(dirname "$0")/../.."
build=${1:-build/mutants}
mkdir -p "$build"
status=0

run() {
  script=$1
  case=$2
  expected=$3
  log="$build/$script.$case.out"
  MUTANT_BUILD="$build/$script.$case" MUTANT_CASE=$case timeout 600 yosys -c "tests/mutants/$script.tcl" >"$log" 2>&1
  result=$(sed -n 's/^RESULT [^ ]* //p' "$log")
  outcome=${result%% *}
  [ -n "$outcome" ] || outcome=undecided
  if [ "$outcome" = "$expected" ]; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-4s %-18s %-9s expected %-14s got %s\n' "$verdict" "$script" "$case" "$expected" "${result:-undecided (time-out)}"
}

run lane_antenna mutant proved
run lane_antenna negative counterexample
run demap_level_valid mutant proved
run demap_level_valid negative counterexample
run demap_held_pair mutant proved
run demap_held_pair negative counterexample

exit $status
