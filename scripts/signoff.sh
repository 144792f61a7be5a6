#!/usr/bin/env bash
# Full build and sign-off
# Rebuilds both levels to GDS, runs the sign-off command on each, then the
# project's own checks. Every step runs even after a failure, so one run
# shows every miss, and the run ends with a count. A step whose prerequisite
# failed counts as failed. Takes hours; CI does not run it.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
threads=${NUM_THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
partition_eco=${PARTITION_ECO:-1}
top_eco=${TOP_ECO:-2}
source scripts/steps.sh

# Pass when the sign-off report's verdict is PASS
verdict() {
  local config=$1 folder=$2
  signoff run "$config" -j "$jobs" --record --out "$folder" | tee "$folder.log" | tail -3
  grep -q "^SIGNOFF PASS" "$folder.log"
}

mkdir -p $out

# Build one level to GDS: build NAME LEVEL ECO GOALS [MAKE ARGUMENTS...]
# With the ECO, a first final database is extracted by sign-off alone into build/LEVEL/eco_rc, and the
# ECO stage repairs hold and slew from that extraction: on the partition it read the inputs' hold 8 ps
# worse than the flow's own. With ECO=2 the first pass's final database is extracted in turn into
# eco_rc2, and a second pass repairs from it. A kept folder serves again. The passes before the last
# leave out the hand-off views.
extract() {
  local level=$1 folder=$2
  signoff run signoff/$level.toml -j "$jobs" --only parasitics --out $out/${level}_$folder &&
    mkdir -p build/$level/$folder &&
    cp $out/${level}_$folder/parasitics/SS.spef $out/${level}_$folder/parasitics/FF.spef build/$level/$folder/
}
build() {
  local name=$1 level=$2 eco=$3 goals=$4
  shift 4
  local needs=${NEEDS:-} pass folder label
  for ((pass = 1; pass <= eco; pass++)); do
    folder=eco_rc$( ((pass > 1)) && echo $pass)
    label=$( ((pass > 1)) && echo eco$((pass - 1)) || echo route)
    if [[ ! -d build/$level/$folder ]]; then
      NEEDS=$needs step ${name}_$label make ${goals/views/} LEVEL=$level NUM_THREADS=$threads \
        ECO=$((pass > 1 ? pass - 1 : 1)) "$@"
      NEEDS=${name}_$label step ${name}_${folder#eco_} extract $level $folder
      needs=${name}_${folder#eco_}
    fi
  done
  NEEDS=$needs step $name make $goals LEVEL=$level NUM_THREADS=$threads ECO=$eco "$@"
}

# Partition to GDS with its hand-off views
build partition_build picrite_cluster $partition_eco "final views"

# The partition's sign-off and own checks run beside the top's build
# They read only the partition's files, which the top's build does not write. Their verdicts come back
# through a file; a missing verdict counts as failed.
partition_steps=(signoff_partition rules_partition scan_shift_partition)
partition_checks() {
  NEEDS=partition_build step signoff_partition verdict signoff/picrite_cluster.toml $out/picrite_cluster
  NEEDS=partition_build step rules_partition make rules LEVEL=picrite_cluster
  NEEDS=partition_build step scan_shift_partition scripts/scan_shift_sim.sh --level picrite_cluster \
    --netlist build/picrite_cluster/6_final.odb --work $out/scan_picrite_cluster
  for name in "${partition_steps[@]}"; do
    echo "$name ${result[$name]:-fail}"
  done > $out/partition_steps.txt
}
rm -f $out/partition_steps.txt
partition_checks > $out/partition_steps.log 2>&1 &
partition_pid=$!

# The top on the routed partition's abstract, with its hand-off views
NEEDS=partition_build build top_build picrite $top_eco "abstract final views" PARTITION_DB=build/picrite_cluster/6_final.odb

# Join the partition's checks
wait $partition_pid
cat $out/partition_steps.log
for name in "${partition_steps[@]}"; do
  verdict=$(awk -v name=$name '$1 == name {print $2}' $out/partition_steps.txt 2>/dev/null)
  if [[ $verdict == pass ]]; then
    result[$name]=pass
    passed=$((passed + 1))
  else
    echo "== $name: FAILED (${verdict:-no verdict})"
    result[$name]=fail
    failed=$((failed + 1))
  fi
done

# Check that the committed supply sources match the routed top's straps
same_sources() {
  diff <(grep -v '^#' signoff/picrite_bumps.toml | grep .) <(grep . build/picrite/6_final_bumps.toml)
}
NEEDS=top_build step bumps same_sources

# Sign-off of each level
NEEDS=top_build step signoff_top verdict signoff/picrite.toml $out/picrite

# Own checks
# The top's targets name the routed partition as the abstract's source, as its build did: without it
# make takes the placed partition, whose abstract differs, and builds the top again from synthesis.
NEEDS=top_build step rules_top make rules LEVEL=picrite PARTITION_DB=build/picrite_cluster/6_final.odb
NEEDS=top_build step flat_timing make flat LEVEL=picrite PARTITION_DB=build/picrite_cluster/6_final.odb
NEEDS=top_build step scan_shift_top scripts/scan_shift_sim.sh --level picrite \
  --netlist build/picrite/6_final.odb --partition-netlist build/picrite_cluster/6_final.odb \
  --work $out/scan_picrite
step reset_sim scripts/reset_sim.sh
NEEDS="partition_build top_build" step scan_ports openroad -no_init -no_splash -exit -threads "$threads" \
  scripts/scan_ports_check.tcl
NEEDS="partition_build top_build" step scan_ports_case tests/cases/scan_ports_bad.sh
NEEDS="partition_build top_build" step targets python3 scripts/targets.py \
  --partition-db build/picrite_cluster/6_final.odb --top-db build/picrite/6_final.odb \
  --report $out/picrite/report.json

echo "signoff: $passed passed, $failed failed"
((failed == 0))
