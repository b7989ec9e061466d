#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

stage=$1
cd "$(dirname "$0")/.."

build=$PWD/build/flow
results=$build/results
keys=$build/keys
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile"
  DESIGN_CONFIG=flow/config.mk
  WORK_HOME="$build" RESULTS_DIR="$results" LOG_DIR="$build/logs"
  REPORTS_DIR="$build/reports" OBJECTS_DIR="$build/objects"
  NUM_CORES="${NUM_CORES:-8}"
  OPENROAD_EXE="$(command -v openroad)" OPENSTA_EXE="$(command -v sta)"
  YOSYS_EXE="$(command -v yosys)")

# Name the ORFS stage, the inputs from the previous stage and the outputs
case $stage in
  synth)
    orfs_stage=synth
    upstream=()
    outputs=(1_synth.odb 1_synth.sdc 1_synth.v)
    tool_version=$(yosys -V)
    ;;
  floorplan)
    orfs_stage=floorplan
    upstream=(1_2_yosys.v 1_synth.sdc)
    outputs=(2_floorplan.odb 2_floorplan.sdc)
    tool_version=$(openroad -version)
    ;;
  global_place)
    orfs_stage=place
    upstream=(2_floorplan.odb 2_floorplan.sdc)
    outputs=(3_3_place_gp.odb)
    tool_version=$(openroad -version)
    ;;
  place)
    orfs_stage=place
    upstream=(3_3_place_gp.odb 2_floorplan.sdc)
    outputs=(3_place.odb 3_place.sdc)
    tool_version=$(openroad -version)
    ;;
  cts)
    orfs_stage=cts
    upstream=(3_place.odb 3_place.sdc)
    outputs=(4_cts.odb 4_cts.sdc)
    tool_version=$(openroad -version)
    ;;
  global_route)
    orfs_stage=grt
    upstream=(4_cts.odb 4_cts.sdc)
    outputs=(5_1_grt.odb 5_1_grt.sdc)
    tool_version=$(openroad -version)
    ;;
  detail_route)
    orfs_stage=route
    upstream=(5_1_grt.odb 5_1_grt.sdc)
    outputs=(5_2_route.odb)
    tool_version=$(openroad -version)
    ;;
  eco)
    orfs_stage=route
    upstream=(5_2_route.odb 5_1_grt.sdc)
    outputs=(5_3_eco.odb)
    tool_version=$(openroad -version)
    ;;
  finish)
    orfs_stage=final
    upstream=(5_3_eco.odb 5_1_grt.sdc)
    outputs=(6_final.odb 6_final.sdc 6_final.v 6_final.gds)
    tool_version="$(openroad -version) $(klayout -v)"
    ;;
  *)
    echo "stage: unknown stage $stage" >&2
    exit 2
    ;;
esac

# List the variables that the stage reads
# These are ORFS's variables of this stage or of every stage, and the SDC,
# which the floorplan stage reads again. The layout stages also read the
# variables that only the project's configuration sets, each in the stages of
# its section there (Floorplan, Placement, Placement repair, Clock tree,
# Routing, Route repair, Routed block ECO, Finishing), or in every layout stage
# when it stands in another section, such as the corner libraries. The ECO
# stage reads the routing and route repair settings too.
orfs_variables=$(sed -n 's/^\([A-Z_0-9]*\):$/\1/p' "$FLOW_HOME/scripts/variables.yaml" | sort -u)
non_stage=$(for name in $orfs_stage; do
  "$FLOW_HOME/scripts/non_stage_variables.py" "$name" | sort -u
done | sort | uniq -c | awk -v count="$(wc -w <<<"$orfs_stage")" '$1 == count {print $2}')
variables=$(comm -23 <(echo "$orfs_variables") <(echo "$non_stage") |
  cat - <(echo SDC_FILE) | sort -u)
if [ "$stage" != synth ]; then
  own_variables=$(awk -v stage="$stage" '
    /^# / && previous == "" { section = substr($0, 3) }
    { previous = $0 }
    /^export [A-Z_0-9]+ / {
      if (section == "Floorplan" && stage != "floorplan") next
      if (section == "Placement" && stage != "global_place" && stage != "place") next
      if (section == "Placement repair" && stage != "place") next
      if (section == "Clock tree" && stage != "cts") next
      if (section == "Routing" && stage != "global_route" && stage != "detail_route" && stage != "eco") next
      if (section == "Route repair" && stage != "detail_route" && stage != "eco") next
      if (section == "Routed block ECO" && stage != "eco") next
      if (section == "Finishing" && stage != "finish") next
      print $2
    }' flow/config.mk | sort -u | comm -23 - <(echo "$orfs_variables"))
  variables=$(printf '%s\n%s\n' "$variables" "$own_variables" | sort -u)
fi

# Hash the variable values, every file that they name and the upstream results
key_file=$(mktemp)
trap 'rm -f "$key_file"' EXIT
{
  echo "tool $tool_version"
  values=$("${orfs[@]}" $(sed 's/^/print-/' <<<"$variables"))
  echo "$values"
  files=$(tr ' ' '\n' <<<"$values" | sed 's/^[A-Z_0-9]*://' | sort -u |
    while read -r word; do [ -f "$word" ] && echo "$word"; done || true)
  sourced=$(grep -ho '^ *source flow/[^ ]*' $(grep '\.tcl$' <<<"$files") /dev/null |
    awk '{print $2}' | sort -u || true)
  for file in $files $sourced; do
    echo "file $file $(sha256sum <"$file" | cut -d' ' -f1)"
  done
  for file in "${upstream[@]}"; do
    if [ ! -f "$results/$file" ]; then
      echo "stage: $stage needs $results/$file, which is missing" >&2
      exit 1
    fi
    echo "upstream $file $(sha256sum <"$results/$file" | cut -d' ' -f1)"
  done
} >"$key_file"

# Skip the stage when its inputs and outputs are unchanged
mkdir -p "$keys"
complete=1
for file in "${outputs[@]}"; do
  [ -f "$results/$file" ] || complete=0
done
if [ $complete = 1 ] && cmp -s "$key_file" "$keys/$stage.key"; then
  echo "stage: $stage is up to date"
  exit 0
fi
if [ -f "$keys/$stage.key" ]; then
  echo "stage: $stage inputs changed:"
  diff "$keys/$stage.key" "$key_file" | sed -n 's/^> /  /p' | cut -c1-160 || true
fi
rm -f "$keys/$stage.key"

# Run the ORFS steps of the stage
echo "stage: running $stage"
start=$(date +%s)
case $stage in
  synth)
    "${orfs[@]}" do-yosys-canonicalize
    "${orfs[@]}" do-yosys
    "${orfs[@]}" do-1_synth
    cp "$results/1_2_yosys.v" "$results/1_synth.v"
    openroad -exit -no_init -threads 8 flow/synth_report.tcl
    ;;
  floorplan)
    "${orfs[@]}" do-2_1_floorplan

    # Restore the project's constraints after scan replacement
    # scan_replace puts new instances in place of the flops, so the SDC that
    # OpenSTA writes back has empty exceptions where they named flops.
    sdc=$("${orfs[@]}" print-SDC_FILE | sed 's/^SDC_FILE: //')
    cp "$sdc" "$results/2_1_floorplan.sdc"
    "${orfs[@]}" do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
      do-2_floorplan do-2_floorplan.sdc
    ;;
  global_place)
    "${orfs[@]}" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
    ;;
  place)
    "${orfs[@]}" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

    # Repair setup with the project's own step, which ORFS runs in its setting
    repair=$("${orfs[@]}" print-PLACE_REPAIR_TCL | sed 's/^PLACE_REPAIR_TCL: //')
    rm -f "$results/3_6_place_repair_timing.odb"
    "${orfs[@]}" run RUN_SCRIPT="$repair" RUN_LOG_NAME_STEM=3_6_place_repair_timing
    if [ ! -f "$results/3_6_place_repair_timing.odb" ]; then
      echo "stage: $repair wrote no database, see $build/logs/3_6_place_repair_timing.log" >&2
      exit 1
    fi

    # Hand the repaired placement to the clock tree stage
    cp "$results/3_6_place_repair_timing.odb" "$results/3_place.odb"
    ;;
  cts)
    "${orfs[@]}" do-4_1_cts do-4_cts
    ;;
  global_route)
    "${orfs[@]}" do-5_1_grt
    ;;
  detail_route)
    "${orfs[@]}" do-5_2_route

    # Run the antenna rounds and repair passes in sessions of their own
    rounds=$("${orfs[@]}" print-ROUTE_ROUND_TCL | sed 's/^ROUTE_ROUND_TCL: *//')
    if [ -n "$rounds" ]; then
      antenna_max=$("${orfs[@]}" print-MAX_REPAIR_ANTENNAS_ITER_DRT | sed 's/^[A-Z_]*: *//')
      passes=$("${orfs[@]}" print-ECO_PASSES | sed 's/^ECO_PASSES: *//')
      status=$build/objects/5_2_route_round.status
      run_round() {
        rm -f "$status"
        echo "stage: route round $1"
        ROUTE_ROUND=$2 ROUTE_ROUND_STATUS="$status" \
          "${orfs[@]}" run RUN_SCRIPT="$rounds" RUN_LOG_NAME_STEM="5_2_route_$1"
        if [ ! -f "$status" ]; then
          echo "stage: route round $1 failed, see $build/logs/5_2_route_$1.log" >&2
          exit 1
        fi
        round_status=$(cat "$status")
      }
      antenna_rounds() {
        for round in $(seq 1 "$antenna_max"); do
          run_round "${1}antenna_$round" antenna
          if [ "$round_status" = clean ]; then
            return
          fi
        done
      }
      antenna_rounds ""
      for pass in $(seq 1 "$passes"); do
        run_round "eco_$pass" "eco_$pass"
        if [ "$round_status" = clean ]; then
          break
        fi
        antenna_rounds "eco_${pass}_"
      done
      run_round unblock unblock
    else
      echo "stage: ROUTE_ROUND_TCL is not set, and the route stage needs its rounds" >&2
      exit 1
    fi
    ;;
  eco)
    # Repair the routed block on a copy, in sessions of their own
    script=$("${orfs[@]}" print-ECO_TCL | sed 's/^ECO_TCL: *//')
    passes=$("${orfs[@]}" print-ECO_STAGE_PASSES | sed 's/^ECO_STAGE_PASSES: *//')
    antenna_max=$("${orfs[@]}" print-MAX_REPAIR_ANTENNAS_ITER_DRT | sed 's/^[A-Z_]*: *//')
    status=$build/objects/5_3_eco_round.status
    cp "$results/5_2_route.odb" "$results/5_3_eco.odb"
    run_eco() {
      rm -f "$status"
      echo "stage: eco round $1"
      ECO_ROUND=$2 ECO_EDIT=$3 ECO_ROUND_STATUS="$status" \
        "${orfs[@]}" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="5_3_eco_$1"
      if [ ! -f "$status" ]; then
        rm -f "$results/5_3_eco.odb"
        echo "stage: eco round $1 failed, see $build/logs/5_3_eco_$1.log" >&2
        exit 1
      fi
      round_status=$(cat "$status")
    }

    # Repair, route and clear antennas, then extract once more after the last pass
    for pass in $(seq 1 $((passes + 1))); do
      run_eco "repair_$pass" "repair_$pass" $((pass <= passes))
      if [ "$round_status" != routed ]; then
        break
      fi
      for round in $(seq 1 "$antenna_max"); do
        run_eco "repair_${pass}_antenna_$round" antenna 0
        if [ "$round_status" = clean ]; then
          break
        fi
      done
    done
    echo "stage: eco ended $round_status after pass $pass"
    ;;
  finish)
    # Place the fillers on the ECO's block, then finish with ORFS
    fill=$("${orfs[@]}" print-FILL_CELLS_TCL | sed 's/^FILL_CELLS_TCL: *//')
    rm -f "$results/5_3_fillcell.odb"
    "${orfs[@]}" run RUN_SCRIPT="$fill" RUN_LOG_NAME_STEM=5_3_fillcell
    if [ ! -f "$results/5_3_fillcell.odb" ]; then
      echo "stage: $fill wrote no database, see $build/logs/5_3_fillcell.log" >&2
      exit 1
    fi
    "${orfs[@]}" do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
      do-6_final.sdc do-6_report do-gds
    ;;
esac

cp "$key_file" "$keys/$stage.key"
elapsed=$(($(date +%s) - start))
printf 'stage: %s done in %d min %02d s\n' "$stage" $((elapsed / 60)) $((elapsed % 60))
printf '%s %s %d\n' "$(date -u +%FT%TZ)" "$stage" "$elapsed" >>"$build/stage_times.txt"
