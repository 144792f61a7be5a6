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
top_eco=${TOP_ECO:-0}
source scripts/steps.sh

# Pass when the sign-off report's verdict is PASS
verdict() {
  local config=$1 folder=$2
  signoff run "$config" -j "$jobs" --record --out "$folder" | tee "$folder.log" | tail -3
  grep -q "^SIGNOFF PASS" "$folder.log"
}

mkdir -p $out

# Partition to GDS
# With the ECO, a first final database is extracted by sign-off alone into build/picrite_cluster/eco_rc,
# and the ECO stage repairs hold and slew from that extraction, which read the inputs' hold 8 ps worse
# than the flow's own. A kept eco_rc folder serves again.
rc=build/picrite_cluster/eco_rc
extract() {
  signoff run signoff/picrite_cluster.toml -j "$jobs" --only parasitics --out $out/picrite_cluster_rc &&
    mkdir -p $rc && cp $out/picrite_cluster_rc/parasitics/SS.spef $out/picrite_cluster_rc/parasitics/FF.spef $rc/
}
if ((partition_eco)) && [[ ! -d $rc ]]; then
  step partition_route make final LEVEL=picrite_cluster NUM_THREADS=$threads ECO=1
  NEEDS=partition_route step partition_rc extract
  NEEDS=partition_rc step partition_build make final views LEVEL=picrite_cluster NUM_THREADS=$threads ECO=1
else
  step partition_build make final views LEVEL=picrite_cluster NUM_THREADS=$threads ECO=$partition_eco
fi

# Top to GDS on the routed partition's abstract
NEEDS=partition_build step top_build make abstract final LEVEL=picrite NUM_THREADS=$threads ECO=$top_eco \
  PARTITION_DB=build/picrite_cluster/6_final.odb

# Check that the committed supply sources match the routed top's straps
same_sources() {
  diff <(grep -v '^#' signoff/picrite_bumps.toml | grep .) <(grep . build/picrite/6_final_bumps.toml)
}
NEEDS=top_build step bumps same_sources

# Sign-off of each level
NEEDS=partition_build step signoff_partition verdict signoff/picrite_cluster.toml $out/picrite_cluster
NEEDS=top_build step signoff_top verdict signoff/picrite.toml $out/picrite

# Own checks
NEEDS=partition_build step rules_partition make rules LEVEL=picrite_cluster
NEEDS=top_build step rules_top make rules LEVEL=picrite
NEEDS=top_build step flat_timing make flat LEVEL=picrite
NEEDS=partition_build step scan_shift_partition scripts/scan_shift_sim.sh --level picrite_cluster \
  --netlist build/picrite_cluster/6_final.odb --work $out/scan_picrite_cluster
NEEDS=top_build step scan_shift_top scripts/scan_shift_sim.sh --level picrite \
  --netlist build/picrite/6_final.odb --partition-netlist build/picrite_cluster/6_final.odb \
  --work $out/scan_picrite
step reset_sim scripts/reset_sim.sh
NEEDS="partition_build top_build" step targets python3 scripts/targets.py \
  --partition-db build/picrite_cluster/6_final.odb --top-db build/picrite/6_final.odb \
  --report $out/picrite/report.json

echo "signoff: $passed passed, $failed failed"
((failed == 0))
