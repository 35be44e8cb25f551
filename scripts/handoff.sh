#!/bin/bash
# Hand-off views of both levels
set -u
cd "$(dirname "$0")/.."
check=handoff
out_dir=${1:-build/handoff}
top_dir=${HANDOFF_TOP_DIR:-build/spr_top}
pair_dir=${HANDOFF_PAIR_DIR:-build/spr_pair}
sram_dir=${HANDOFF_SRAM_DIR:-build/views}
doc_dir=${HANDOFF_DOC_DIR:-doc}
session_timeout=${SESSION_TIMEOUT:-3600}
threads=2
started=$SECONDS

# Corners, with the partition view and the extraction rules of each
# The slow corner takes the kit's maximum RC and the fast corner its minimum, as the sign-off timing pairs them.
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
declare -A corner_role=([ss_100C_1v60]=slow [tt_025C_1v80]=typ [ff_n40C_1v95]=fast)
declare -A corner_rc=([ss_100C_1v60]=max [tt_025C_1v80]=nom [ff_n40C_1v95]=min)
cell_lib_dir=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib
rules_dir=${PDK_ROOT:-}/sky130A/libs.tech/openlane
sram=sky130_sram_2kbyte_1rw1r_32x512_8

# Stop with a failure
fail() {
  echo "$check: FAIL, $*" >&2
  exit 1
}

# Report elapsed time
elapsed() {
  local seconds=$((SECONDS - $1))
  printf '%d min %02d s' $((seconds / 60)) $((seconds % 60))
}

# Check tools and inputs
# Every missing input is listed before the run stops, and nothing is built in its place.
for tool in openroad sta python3 sha256sum timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
inputs=(
  "$top_dir/7_final.odb" "$top_dir/7_final.gds" "$top_dir/7_final.v"
  "$pair_dir/9_final.odb" "$pair_dir/9_final.gds" "$pair_dir/9_final.v" "$pair_dir/9_final_pg.v"
  "$pair_dir/9_final.spef" "$pair_dir/views/spr_pair.lef"
  "$sram_dir/$sram.lib"
  "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef" "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
  sdc/spr_top.sdc sdc/spr_top.func.sdc sdc/spr_top.shift.sdc
  sdc/spr_pair.sdc sdc/spr_pair.func.sdc sdc/spr_pair.shift.sdc
  signoff/spr_top.toml signoff/spr_pair.toml scripts/flat_load.tcl flow/common/checks.tcl
  "$doc_dir/budgets.rst"
)
for corner in $corners; do
  inputs+=("$cell_lib_dir/sky130_fd_sc_hd__$corner.lib" "$rules_dir/rules.openrcx.sky130A.${corner_rc[$corner]}.calibre"
    "$pair_dir/views/spr_pair_${corner_role[$corner]}.lib")
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "$check: missing input $file" >&2
    missing=$((missing + 1))
  fi
done
if [ ! -s "$doc_dir/clock_arrival.rst" ]; then
  echo "$check: missing input $doc_dir/clock_arrival.rst, the clock-arrival table that the hand-off copies; it must be written first" >&2
  missing=$((missing + 1))
fi
[ "$missing" -eq 0 ] || fail "$missing inputs are missing or empty"
echo "$check: top from $top_dir, partition from $pair_dir, memory views from $sram_dir, tables from $doc_dir"

# Read the modes of both levels from their sign-off configurations
declare -A mode_sdc
for level in spr_top spr_pair; do
  listing=$(python3 - "signoff/$level.toml" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as config_file:
    config = tomllib.load(config_file)
for mode in config.get("mode", []):
    print(mode["name"], " ".join(mode["sdc"]))
EOF
  ) || fail "cannot read the modes of signoff/$level.toml"
  modes=""
  while read -r name files; do
    [ -n "$name" ] && [ -n "$files" ] || fail "a mode of signoff/$level.toml has no name or no constraint files"
    for file in $files; do
      [ -s "$file" ] || fail "the $name constraints $file of $level are missing"
    done
    mode_sdc[$level,$name]=$files
    modes="$modes $name"
  done <<< "$listing"
  [ -n "$modes" ] || fail "signoff/$level.toml lists no mode"
  declare "${level}_modes=$modes"
done
echo "$check: modes of spr_top:$spr_top_modes, of spr_pair:$spr_pair_modes"

# Clear the previous hand-off
# Only a folder that is empty or holds an earlier hand-off is cleared, so a wrong argument can't remove other files.
if [ -d "$out_dir" ] && [ -n "$(ls -A "$out_dir")" ] && [ ! -d "$out_dir/logs" ]; then
  fail "$out_dir exists and holds no earlier hand-off; name an empty folder"
fi
rm -rf "$out_dir"
top_out=$out_dir/spr_top
pair_out=$out_dir/spr_pair
work=$out_dir/work
logs=$out_dir/logs
mkdir -p "$top_out" "$pair_out" "$work" "$logs" "$out_dir/checks"

# Run one tool session with its log
run_session() {
  local name=$1 tool=$2 script=$3 start=$SECONDS status=0
  shift 3
  echo "$check: running $name"
  if [ "$tool" = openroad ]; then
    env "$@" timeout "$session_timeout" openroad -no_splash -exit -threads "$threads" "$script" > "$logs/$name.log" 2>&1 || status=$?
  else
    env "$@" timeout "$session_timeout" sta -no_splash -exit "$script" > "$logs/$name.log" 2>&1 || status=$?
  fi
  if [ "$status" -eq 124 ]; then
    fail "$name timed out after $session_timeout s ($logs/$name.log)"
  fi
  if [ "$status" -ne 0 ] || grep -qE '^\[ERROR|^Error' "$logs/$name.log"; then
    grep -E '^\[ERROR|^Error' "$logs/$name.log" | head -n 10
    tail -n 5 "$logs/$name.log"
    fail "$name stopped with status $status ($logs/$name.log)"
  fi
  echo "$check: finished $name in $(elapsed $start)"
}

# Copy one signed-off file
copy_view() {
  cp "$1" "$2" || fail "cannot copy $1 to $2"
  echo "$2 $1" >> "$work/sources.txt"
}

# Copy the layouts, the netlists and the partition's views
: > "$work/sources.txt"
copy_view "$top_dir/7_final.gds" "$top_out/spr_top.gds"
copy_view "$top_dir/7_final.v" "$top_out/spr_top.v"
copy_view "$pair_dir/9_final.gds" "$pair_out/spr_pair.gds"
copy_view "$pair_dir/9_final.v" "$pair_out/spr_pair.v"
copy_view "$pair_dir/9_final_pg.v" "$pair_out/spr_pair.pg.v"
copy_view "$pair_dir/views/spr_pair.lef" "$pair_out/spr_pair.lef"
for corner in $corners; do
  copy_view "$pair_dir/views/spr_pair_${corner_role[$corner]}.lib" "$pair_out/spr_pair_$corner.lib"
done

# Extract both levels at every corner
for corner in $corners; do
  rules=$rules_dir/rules.openrcx.sky130A.${corner_rc[$corner]}.calibre
  run_session "extract_spr_top_$corner" openroad scripts/handoff_extract.tcl \
    HANDOFF_ODB="$top_dir/7_final.odb" HANDOFF_RULES="$rules" HANDOFF_SPEF="$top_out/spr_top_$corner.spef"
  run_session "extract_spr_pair_$corner" openroad scripts/handoff_extract.tcl \
    HANDOFF_ODB="$pair_dir/9_final.odb" HANDOFF_RULES="$rules" HANDOFF_SPEF="$pair_out/spr_pair_$corner.spef"
  echo "$top_out/spr_top_$corner.spef extracted from $top_dir/7_final.odb with $rules" >> "$work/sources.txt"
  echo "$pair_out/spr_pair_$corner.spef extracted from $pair_dir/9_final.odb with $rules" >> "$work/sources.txt"
done

# Libraries of each level at each corner
declare -A level_libs
for corner in $corners; do
  level_libs[spr_top,$corner]="$cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_dir/$sram.lib $pair_out/spr_pair_$corner.lib"
  level_libs[spr_pair,$corner]="$cell_lib_dir/sky130_fd_sc_hd__$corner.lib"
done

# Write the constraints of every mode, and the top's view constraints
# The view constraints are the flow's reading of sdc/spr_top.sdc, with scan_en and test_mode free so that every port keeps its arcs.
constraint_sessions() {
  local level=$1 odb=$2 level_out=$3 mode=$4 sdc_files=$5 sdc_out=$6
  local corner_env=()
  for corner in $corners; do
    corner_env+=("HANDOFF_LIBS_$corner=${level_libs[$level,$corner]}" "HANDOFF_SPEF_$corner=$level_out/${level}_$corner.spef")
  done
  run_session "constraints_${level}_$mode" openroad scripts/handoff_constraints.tcl \
    HANDOFF_ODB="$odb" HANDOFF_CORNERS="$corners" HANDOFF_MODE="$mode" HANDOFF_SDC="$sdc_files" \
    HANDOFF_SDC_OUT="$sdc_out" "${corner_env[@]}"
  echo "$sdc_out written by write_sdc from $sdc_files on $odb" >> "$work/sources.txt"
}
for mode in $spr_top_modes; do
  constraint_sessions spr_top "$top_dir/7_final.odb" "$top_out" "$mode" "${mode_sdc[spr_top,$mode]}" "$top_out/spr_top.$mode.sdc"
done
constraint_sessions spr_top "$top_dir/7_final.odb" "$top_out" view sdc/spr_top.sdc "$work/spr_top.view.sdc"
for mode in $spr_pair_modes; do
  constraint_sessions spr_pair "$pair_dir/9_final.odb" "$pair_out" "$mode" "${mode_sdc[spr_pair,$mode]}" "$pair_out/spr_pair.$mode.sdc"
done

# Write the top's timing models, one corner per session
# The slow session also writes the abstract, the netlist with supplies and the outline figures that the read-back checks use.
for corner in $corners; do
  extra=()
  if [ "${corner_role[$corner]}" = slow ]; then
    extra=(HANDOFF_LEF="$top_out/spr_top.lef" HANDOFF_PG_NETLIST="$top_out/spr_top.pg.v" HANDOFF_OUTLINE="$work/outline.txt")
    echo "$top_out/spr_top.lef written by write_abstract_lef from $top_dir/7_final.odb, with antenna areas from flow/common/abstract_antenna.tcl" >> "$work/sources.txt"
    echo "$top_out/spr_top.pg.v written by write_verilog -include_pwr_gnd from $top_dir/7_final.odb" >> "$work/sources.txt"
  fi
  run_session "model_spr_top_$corner" openroad scripts/handoff_model.tcl \
    HANDOFF_ODB="$top_dir/7_final.odb" HANDOFF_LIBS="${level_libs[spr_top,$corner]}" \
    HANDOFF_SDC="$work/spr_top.view.sdc" HANDOFF_SPEF="$top_out/spr_top_$corner.spef" \
    HANDOFF_LIBRARY="spr_top_$corner" HANDOFF_LIB="$top_out/spr_top_$corner.lib" "${extra[@]}"
  echo "$top_out/spr_top_$corner.lib written by write_timing_model from $top_dir/7_final.odb, $top_out/spr_top_$corner.spef and $pair_out/spr_pair_$corner.lib" >> "$work/sources.txt"
done

# Copy the budget and clock-arrival tables
copy_view "$doc_dir/budgets.rst" "$out_dir/budgets.rst"
copy_view "$doc_dir/clock_arrival.rst" "$out_dir/clock_arrival.rst"
echo "$check: views written in $(elapsed $started)"

# Run one read-back check and note a miss
missed=()
declare -A verdict
run_check() {
  local name=$1 start=$SECONDS
  shift
  echo "$check: checking $name"
  if "$@" > "$out_dir/checks/$name.log" 2>&1; then
    verdict[$name]=PASS
  else
    verdict[$name]=FAIL
    missed+=("$name")
    tail -n 15 "$out_dir/checks/$name.log"
  fi
  echo "$check: ${verdict[$name]} $name in $(elapsed $start) ($out_dir/checks/$name.log)"
}
checks=()

# Read the abstracts and models back in OpenROAD and OpenSTA
read_back() {
  local tool=$1 level=$2 level_out=$3 output=$work/read_$2_$1.txt status=0
  local libs=""
  for corner in $corners; do
    libs="$libs $level_out/${level}_$corner.lib"
  done
  if [ "$tool" = openroad ]; then
    env HANDOFF_LEVEL="$level" HANDOFF_LIBS="$libs" HANDOFF_LEF="$level_out/$level.lef" HANDOFF_OUTLINE="$work/outline.txt" \
      timeout "$session_timeout" openroad -no_splash -exit -threads "$threads" scripts/handoff_read.tcl > "$output" 2>&1 || status=$?
  else
    env HANDOFF_LEVEL="$level" HANDOFF_LIBS="$libs" \
      timeout "$session_timeout" sta -no_splash -exit scripts/handoff_read.tcl > "$output" 2>&1 || status=$?
  fi
  cat "$output"
  [ "$status" -eq 0 ] || return 1

  # Refuse any warning of the reader
  if grep -E '^\[WARNING|^Warning' "$output"; then
    echo "the reader warned on the views of $level"
    return 1
  fi
}
for level in spr_top spr_pair; do
  for tool in openroad sta; do
    run_check "read_${level}_$tool" read_back "$tool" "$level" "$out_dir/$level"
    checks+=("read_${level}_$tool")
  done
done

# Read every mode's constraints back in OpenSTA on the level's netlist
read_constraints_back() {
  local level=$1 sdc_file=$2 netlist=$3 libs=$4
  env HANDOFF_LEVEL="$level" HANDOFF_LIBS="$libs" HANDOFF_NETLIST="$netlist" HANDOFF_SDC="$sdc_file" \
    timeout "$session_timeout" sta -no_splash -exit scripts/handoff_sdc.tcl
}
for mode in $spr_top_modes; do
  run_check "sdc_spr_top_$mode" read_constraints_back spr_top "$top_out/spr_top.$mode.sdc" "$top_out/spr_top.v" \
    "${level_libs[spr_top,ss_100C_1v60]}"
  checks+=("sdc_spr_top_$mode")
done
for mode in $spr_pair_modes; do
  run_check "sdc_spr_pair_$mode" read_constraints_back spr_pair "$pair_out/spr_pair.$mode.sdc" "$pair_out/spr_pair.v" \
    "${level_libs[spr_pair,ss_100C_1v60]}"
  checks+=("sdc_spr_pair_$mode")
done

# Time the top from its own model and flat, port by port
# Both sessions read the top's hand-off parasitics and the partition's own, from which its views were written.
model_against_flat() {
  local corner=$1 dir=$out_dir/checks/model_$corner
  mkdir -p "$dir"
  echo "model: spr_top from $top_out/spr_top_$corner.lib in a wrapper of $top_out/spr_top.v's ports"
  env HANDOFF_LIBS="$cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_dir/$sram.lib $top_out/spr_top_$corner.lib" \
    HANDOFF_NETLIST="$top_out/spr_top.v" HANDOFF_WRAPPER="$dir/wrapper.v" HANDOFF_RESULTS="$dir/model.txt" \
    timeout "$session_timeout" sta -no_splash -exit scripts/handoff_slack.tcl > "$dir/model.log" 2>&1 ||
    { tail -n 10 "$dir/model.log"; echo "model session failed ($dir/model.log)"; return 1; }
  echo "flat: $top_out/spr_top.v with $top_out/spr_top_$corner.spef, four copies of $pair_dir/9_final.v with $pair_dir/9_final.spef"
  env LEVEL=spr_top PARTITION=spr_pair PARTITION_COPIES=4 \
    TOP_NETLIST="$top_out/spr_top.v" TOP_SPEF="$top_out/spr_top_$corner.spef" \
    PARTITION_NETLIST="$pair_dir/9_final.v" PARTITION_SPEF="$pair_dir/9_final.spef" \
    SRAM_LIB="$sram_dir/$sram.lib" CELL_LIB="$cell_lib_dir/sky130_fd_sc_hd__$corner.lib" CORNER="$corner" \
    MODE=flow MODE_SDC="" SESSION_DIR="$dir/flat" HANDOFF_RESULTS="$dir/flat.txt" \
    timeout "$session_timeout" sta -no_splash -exit scripts/handoff_slack.tcl > "$dir/flat.log" 2>&1 ||
    { tail -n 10 "$dir/flat.log"; echo "flat session failed ($dir/flat.log)"; return 1; }
  if grep -E '^Warning [0-9]+: .* (port|pin|net|instance) \S+ not found' "$dir/flat.log"; then
    echo "the flat session found names missing between the netlists and parasitics ($dir/flat.log)"
    return 1
  fi
  python3 scripts/handoff_compare.py --corner "$corner" --flat "$dir/flat.txt" --model "$dir/model.txt" \
    --report "$out_dir/checks/model_$corner.txt"
}
for corner in ss_100C_1v60 ff_n40C_1v95; do
  run_check "model_$corner" model_against_flat "$corner"
  checks+=("model_$corner")
done

# Show the read-back checks failing on bad inputs
run_check bad_inputs bash scripts/test_handoff.sh "$out_dir"
checks+=(bad_inputs)

# Write the manifest
manifest=$out_dir/manifest.txt
{
  echo "Hand-off views of spr_top and spr_pair, generated by scripts/handoff.sh"
  echo "Top from $top_dir, partition from $pair_dir, memory views from $sram_dir, tables from $doc_dir"
  echo "Commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown)$(git diff --quiet HEAD 2> /dev/null || echo ' with uncommitted changes')"
  echo
  printf '%-40s %12s  %-64s  %s\n' file bytes sha256 source
  while read -r file source; do
    printf '%-40s %12s  %-64s  %s\n' "${file#"$out_dir"/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)" "$source"
  done < "$work/sources.txt"
  echo
  echo "Read-back checks"
  for name in "${checks[@]}"; do
    printf '%-28s %s\n' "$name" "${verdict[$name]}"
  done
} > "$manifest"
sed -n '/^Read-back checks/,$p' "$manifest"
echo "$check: manifest in $manifest, total time $(elapsed $started)"

if [ ${#missed[@]} -gt 0 ]; then
  fail "${#missed[@]} read-back checks missed: ${missed[*]}"
fi
echo "$check: PASS, every view written and every read-back check passed"
