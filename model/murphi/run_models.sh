#!/usr/bin/env bash
# Build and check the Murphi models of Cuero-RDO
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MURPHI_BUILD:-$root/build/murphi}
limit=300
threads=2

# Check the tools
for tool in rumur cc timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool is missing (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done
mkdir -p "$work"
echo "run_models: $(rumur --version), results in $work"

failures=0
summary=()

# Run one configuration: model, name, expected outcome (pass or the failure text), constants
check() {
  local model=$1 name=$2 expect=$3
  shift 3
  local source=$work/$name.m log=$work/$name.log
  cp "$here/$model.m" "$source"

  # Set the constants of this configuration
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $key: [0-9]*;" "$source")" != 1 ]; then
      echo "run_models: $name: $model.m has no constant $key" >&2
      failures=$((failures + 1))
      summary+=("$name|build failed|||")
      return
    fi
    sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$source"
  done

  echo "run_models: $name: building ($model $*)"
  if ! rumur --threads "$threads" --output "$work/$name.c" "$source" > "$work/$name.gen" 2>&1 \
     || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc" 2>&1; then
    echo "run_models: $name: build FAILED, see $work/$name.gen and $work/$name.cc" >&2
    failures=$((failures + 1))
    summary+=("$name|build failed|||")
    return
  fi

  echo "run_models: $name: checking, expecting ${expect}"
  local start=$SECONDS status
  timeout "$limit" stdbuf -oL "$work/$name" > "$log" 2>&1
  status=$?
  local elapsed=$((SECONDS - start))
  local counts states rules
  counts=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1)
  states=$(echo "$counts" | awk '{print $1}')
  rules=$(echo "$counts" | awk '{print $3}')

  local outcome
  if [ "$status" = 124 ]; then
    outcome="time-out after ${limit} s"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
      outcome=pass
    else
      outcome="FAILED: $(grep -m1 -E "failed|not hit|Assertion|deadlock|error:" "$log" | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ "$status" != 0 ] && grep -qF "$expect" "$log"; then
      outcome="counterexample as expected"
    else
      outcome="FAILED: expected \"$expect\""
    fi
  fi
  case $outcome in
    pass|"counterexample as expected") ;;
    *) failures=$((failures + 1)) ;;
  esac
  echo "run_models: $name: $outcome, ${states:-?} states, ${rules:-?} rules fired, ${elapsed} s"
  summary+=("$name|$outcome|${states:-}|${rules:-}|$elapsed")
}

# Message model, runs that must pass
common="PARTS=1 ORDER=2 DRAIN_CHECK=0"
check set_protocol order4 pass ENGINES=4 STREAMS=5 MULTI=0 LIVE=2 RESULTS=2 OPS=2 INITS=1 EAGER_RATES=1 COVER_ORDER=1 $common
check set_protocol order3 pass ENGINES=3 STREAMS=4 MISSING_ENGINE=1 MULTI=0 LIVE=2 RESULTS=2 OPS=2 INITS=1 EAGER_RATES=1 COVER_ORDER=1 $common
check set_protocol flow4 pass ENGINES=4 STREAMS=5 MULTI=1 MIDDLE=0 LIVE=1 RESULTS=3 SETS=1 PAGES=1 OPS=1 INITS=0 PREFETCH=0 EAGER_RATES=0 COVER_WRAP=1 $common
check set_protocol flow3 pass ENGINES=3 STREAMS=4 MISSING_ENGINE=1 MULTI=1 MIDDLE=0 LIVE=1 RESULTS=3 SETS=1 PAGES=1 OPS=1 INITS=0 PREFETCH=0 EAGER_RATES=0 COVER_WRAP=1 $common
check set_protocol wrap3 pass ENGINES=3 STREAMS=4 MISSING_ENGINE=1 MULTI=0 LIVE=2 RESULTS=5 SETS=1 PAGES=1 OPS=1 INITS=0 PREFETCH=0 EAGER_RATES=1 COVER_WRAP=1 COVER_STALE=1 PARTS=1 ORDER=2 DRAIN_CHECK=1
check set_protocol full2 pass ENGINES=2 STREAMS=3 MULTI=1 MIDDLE=0 LIVE=3 RESULTS=3 SETS=1 PAGES=1 OPS=1 INITS=0 PREFETCH=0 WRITE_AT_ONCE=1 EAGER_RATES=1 LINEAGE=0 COVER_FULL=1 COVER_WRAP=1 PARTS=1 ORDER=2 DRAIN_CHECK=1
check set_protocol mixed2 pass ENGINES=2 STREAMS=3 MULTI=0 LIVE=2 RESULTS=2 OPS=2 INITS=1 EAGER_RATES=1 COVER_ORDER=1 PARTS=1 ORDER=2 DRAIN_CHECK=1

# Message model, each rule removed in turn must give its counterexample
small="ENGINES=2 STREAMS=3 LIVE=2 RESULTS=2 MULTI=1 MIDDLE=0 EAGER_RATES=1 PARTS=2 ORDER=2 DRAIN_CHECK=0"
check set_protocol cex_decide "commit retires a round that another command freed" $small OPS=2 INITS=1 DECIDE_AT_PLACE=0
check set_protocol cex_winner_tag "source read streams a page that the winner did not write" $small OPS=2 INITS=1 CHECK_WINNER_TAG=0
check set_protocol cex_written "source read finds no result of the winner" ENGINES=3 STREAMS=4 LIVE=2 RESULTS=5 SETS=1 PAGES=1 OPS=1 INITS=0 MULTI=0 PREFETCH=0 EAGER_RATES=1 ORDER=2 DRAIN_CHECK=0 WRITTEN_BY_YOUNGEST=0
check set_protocol cex_retire_race "marker reaches a lane whose entry is still armed" $small OPS=2 INITS=1 RETIRE_LANES_FIRST=0 FREE_AFTER_LOW=0
check set_protocol cex_stale_status "source read finds no result of the winner" ENGINES=2 STREAMS=3 LIVE=2 RESULTS=2 OPS=1 INITS=0 SETS=1 PAGES=1 MULTI=0 PARTS=1 ORDER=2 EAGER_RATES=1 DRAIN_CHECK=0 FREE_AFTER_LOW=0
check set_protocol cex_zombie "the block never stalls" $small OPS=2 INITS=1 CLOSE_BEFORE_NEXT_ROUND=0
check set_protocol cex_before "prefetch reads a version that its place in the order does not give" $small OPS=2 INITS=1 BEFORE_BITS=0
check set_protocol cex_hold "prefetch reads a version that its place in the order does not give" $small OPS=2 INITS=1 HOLD_LATER=0
check set_protocol cex_init_hazard "every undecided result on a replaced set was flagged" $small OPS=2 INITS=1 HAZARD_ON_INIT=0
check set_protocol cex_mixture "context sets are never mixed" ENGINES=2 STREAMS=3 LIVE=2 RESULTS=2 OPS=2 INITS=0 MULTI=0 PARTS=1 ORDER=2 EAGER_RATES=1 DRAIN_CHECK=0 HAZARD_EXCUSES=0

# Pipeline model
check engine_port port pass OPS=1 ROWS=1 COMMANDS=1
check engine_port cex_held_prefetch "a prefetch row reaches the cache three cycles after its grant" OPS=1 ROWS=1 COMMANDS=1 HELD_OUTSIDE=0
check engine_port cex_descriptors "engine needs another candidate descriptor" OPS=1 ROWS=1 COMMANDS=1 DESCRIPTORS=3

# Summary
echo
printf "%-18s %-28s %12s %14s %8s\n" run outcome states rules seconds
for line in "${summary[@]}"; do
  IFS='|' read -r name outcome states rules elapsed <<< "$line"
  printf "%-18s %-28s %12s %14s %8s\n" "$name" "${outcome:0:28}" "$states" "$rules" "$elapsed"
done
echo
if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures run(s) failed"
  exit 1
fi
echo "run_models: every run gave its expected result"
