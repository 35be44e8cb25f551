# Flat hierarchy inputs

# Level and hand-off files
level=${LEVEL:-spr_top}
partition=spr_pair
partition_dir=${PARTITION_DIR:-build/spr_pair}
partition_netlist=${PARTITION_NETLIST:-$partition_dir/9_final.v}
partition_spef=${PARTITION_SPEF:-$partition_dir/9_final.spef}
if [ "$level" = "$partition" ]; then
  top_netlist=${TOP_NETLIST:-$partition_netlist}
  top_spef=${TOP_SPEF:-$partition_spef}
  partition_copies=0
  sram_clock_pins=0
else
  top_netlist=${TOP_NETLIST:-build/$level/7_final.v}
  top_spef=${TOP_SPEF:-build/$level/7_final.spef}
  partition_copies=4
  sram_clock_pins=16
fi
sram_lib=${SRAM_LIB:-build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib}
session_timeout=${SESSION_TIMEOUT:-3600}
max_sessions=4

# Corner libraries
cell_lib_dir=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib
corners="slow fast"
declare -A corner_lib=(
  [slow]=$cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  [fast]=$cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
)

# Stop with a failure
fail() {
  echo "$check: FAIL, $*" >&2
  exit 1
}

# Require a readable, non-empty file
require_file() {
  [ -s "$1" ] || fail "$2 $1 is missing or empty"
}

# Require a decimal number
require_number() {
  [[ "$1" =~ ^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$ ]] || fail "$2 is not a number: '$1'"
}

# Compare two numbers with awk
holds() {
  awk -v a="$1" -v b="$3" -v op="$2" 'BEGIN {
    if (op == "<=") exit !(a + 0 <= b + 0)
    if (op == ">=") exit !(a + 0 >= b + 0)
    exit 2
  }'
}

# Check tools and inputs
check_inputs() {
  command -v sta > /dev/null || fail "OpenSTA (sta) is not installed"
  command -v python3 > /dev/null || fail "python3 is not installed"
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  for corner in $corners; do
    require_file "${corner_lib[$corner]}" "the $corner cell Liberty"
  done
  require_file "$sram_lib" "the SRAM Liberty"
  require_file "$top_netlist" "the $level netlist"
  require_file "$top_spef" "the $level parasitics"
  if [ "$partition_copies" -gt 0 ]; then
    require_file "$partition_netlist" "the $partition netlist"
    require_file "$partition_spef" "the $partition parasitics"
  fi
  require_file "signoff/$level.toml" "the sign-off configuration"
}

# Read the modes from the sign-off configuration
declare -A mode_sdc
mode_names=""
read_modes() {
  local listing
  listing=$(python3 - "signoff/$level.toml" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as config_file:
    config = tomllib.load(config_file)
for mode in config.get("mode", []):
    print(mode["name"], " ".join(mode["sdc"]))
EOF
  ) || fail "cannot read the modes of signoff/$level.toml"
  local name files
  while read -r name files; do
    [ -n "$name" ] && [ -n "$files" ] || fail "a mode of signoff/$level.toml has no name or no constraint files"
    for file in $files; do
      require_file "$file" "the $name constraints"
    done
    mode_sdc[$name]=$files
    mode_names="$mode_names $name"
  done <<< "$listing"
  [ -n "$mode_names" ] || fail "signoff/$level.toml lists no mode"
}

# Start one sta session in the background
# At most max_sessions run at once, because each session takes one thread. A failure stops the sessions still running.
declare -A session_pid
trap 'for pid in "${session_pid[@]}"; do kill "$pid" 2> /dev/null; done' EXIT
start_session() {
  local name=$1 script=$2 corner=$3 mode=$4 dir=$5
  while [ "$(jobs -rp | wc -l)" -ge "$max_sessions" ]; do
    sleep 5
  done
  mkdir -p "$dir"
  rm -f "$dir/results.txt"
  echo "$check: starting $name ($corner corner, mode $mode)"
  LEVEL=$level PARTITION=$partition PARTITION_COPIES=$partition_copies \
    TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
    PARTITION_NETLIST=$partition_netlist PARTITION_SPEF=$partition_spef \
    SRAM_LIB=$sram_lib CELL_LIB=${corner_lib[$corner]} CORNER=$corner \
    MODE=$mode MODE_SDC="${mode_sdc[$mode]}" SESSION_DIR=$dir \
    timeout "$session_timeout" sta -no_splash -exit "$script" > "$dir/sta.log" 2>&1 &
  session_pid[$name]=$!
}

# Wait for one session
finish_session() {
  local name=$1 dir=$2 status=0
  wait "${session_pid[$name]}" || status=$?
  unset "session_pid[$name]"
  if [ "$status" -eq 124 ]; then
    tail -n 20 "$dir/sta.log"
    fail "$name timed out after $session_timeout s ($dir/sta.log)"
  fi
  if [ "$status" -ne 0 ]; then
    if grep -qE '^(Error|ERROR)' "$dir/sta.log"; then
      grep -E '^(Error|ERROR)' "$dir/sta.log" | head -n 20
    else
      tail -n 5 "$dir/sta.log"
    fi
    fail "$name stopped with status $status ($dir/sta.log)"
  fi
  grep -qx 'complete 1' "$dir/results.txt" 2>/dev/null || fail "$name wrote no complete results ($dir/results.txt)"

  # Refuse names that the netlists and parasitics do not share
  # sta only warns when a port, pin, net or instance of a netlist or SPEF is not found, and times the design without it.
  if grep -E '^Warning [0-9]+: .* (port|pin|net|instance) \S+ not found' "$dir/sta.log" > "$dir/mismatch.txt"; then
    head -n 5 "$dir/mismatch.txt"
    fail "$name found $(wc -l < "$dir/mismatch.txt") names missing between the netlists and parasitics ($dir/mismatch.txt)"
  fi
  rm -f "$dir/mismatch.txt"
  echo "$check: finished $name"
}

# Read one session figure
read_result() {
  local value
  value=$(awk -v key="$3" '$1 == key { print $2; found = 1 } END { exit !found }' "$2/results.txt") ||
    fail "$2/results.txt has no $3"
  require_number "$value" "$3 in $2/results.txt"
  printf -v "$1" '%s' "$value"
}
