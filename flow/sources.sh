#!/usr/bin/env bash
# usage: flow/sources.sh SOURCE_DIR RESULTS_DIR KEY_DIR, with DESIGN_JSON and FLOW_CONFIG naming a grade's files
set -euo pipefail

source_dir=$1
results_dir=$2
key_dir=$3
mkdir -p "$source_dir" "$results_dir" "$key_dir"

# copy a file only when its content differs, so that its date moves with its content
mirror() {
  for file in "$@"; do
    [ -f "$file" ] || { echo "sources: missing $file" >&2; exit 1; }
    mkdir -p "$source_dir/$(dirname "$file")"
    cmp -s "$file" "$source_dir/$file" || cp "$file" "$source_dir/$file"
  done
}

design=${DESIGN_JSON:-design.json}
config=${FLOW_CONFIG:-flow/config.mk}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
mirror $rtl constraints/*.sdc constraints/*/*.sdc views/thermal_droop_sensor.lef views/thermal_droop_sensor_*.lib

# the flow reads the design file as design.json
cmp -s "$design" "$source_dir/design.json" || cp "$design" "$source_dir/design.json"

# a stage whose scripts or settings changed loses its results, and the flow's own dates then redo the later stages
stage() {
  local name=$1 pattern=$2
  shift 2
  local key
  key=$(cat "$@" | sha256sum | cut -d' ' -f1)
  if [ "$(cat "$key_dir/$name" 2>/dev/null)" != "$key" ]; then
    rm -f "$results_dir"/$pattern
    echo "$key" >"$key_dir/$name"
  fi
}

configs=flow/config.mk
[ "$config" = flow/config.mk ] || configs="$configs $config"
stage synth '1_*' $configs
# the hooks that a grade's settings name count from the floorplan on
hooks=
[ "$config" = flow/config.mk ] || hooks=$(grep -o "$(dirname "$config")/[A-Za-z0-9_]*\.tcl" "$config" | sort -u)
stage floorplan '2_*' flow/scan_flops.tcl flow/floorplan_post.tcl flow/pins.tcl signoff/martos_tlb_933_pins.def flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl $hooks
stage place '3_*' flow/scan_chains.tcl flow/spares.tcl flow/eco_spares.tcl flow/supplies.tcl
stage cts '4_*' flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl
stage route '5_*' flow/route.mk flow/grt_pre.tcl
stage final '6_*' flow/final_rc.tcl flow/final_eco.tcl
