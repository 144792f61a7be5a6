#!/usr/bin/env bash
# Continuous-integration steps
# Runs every step even after a failure, so one run shows every miss, and ends
# with a count. A step whose prerequisite failed counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
jobs=${CI_JOBS:-8}
source scripts/steps.sh

mkdir -p $out

# Function checks of both levels
step function_top signoff run signoff/picrite.toml --only lock,design,bench,coverage,mutants -j $jobs --out $out/picrite.function
step function_partition signoff run signoff/picrite_cluster.toml --only lock,design,bench -j $jobs --out $out/picrite_cluster.function

# Partition through placement and scan stitching
step place_partition make scan LEVEL=picrite_cluster
NEEDS=place_partition step early_partition signoff run signoff/picrite_cluster.toml --early build/picrite_cluster/4_place.odb -j $jobs --out $out/picrite_cluster.early
NEEDS=place_partition step floorplan_partition make check_floorplan LEVEL=picrite_cluster

# Top netlist against the stitched partition's abstract
# With the partition's chains stitched, its scan-in pins have arcs, so the top's func-mode false paths from
# its scan inputs cover them; on the unstitched partition the early check held those ports to a budget.
NEEDS=place_partition step synth_top make abstract synth LEVEL=picrite PARTITION_DB=build/picrite_cluster/4_1_scan.odb
NEEDS=synth_top step early_top signoff run signoff/picrite.toml --early build/picrite/1_synth.v -j $jobs --out $out/picrite.early

# Own checks and their failing cases
step floorplan_case make check_floorplan_case
step reset_sim scripts/reset_sim.sh
step reset_case tests/cases/reset_bad.sh
step reset_edge_case tests/cases/reset_edge_bad.sh
step log_check_case tests/cases/stage_log_bad.sh
step targets_case tests/cases/targets_bad.sh
step rules_case tests/cases/rules_bad.sh
step stage_inputs_case tests/cases/stage_inputs_bad.sh
step stamps_case tests/cases/stamps_bad.sh

echo "ci: $passed passed, $failed failed"
((failed == 0))
