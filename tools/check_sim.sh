# Simulator runs of the project's own checks

# gate_sim FILE_LIST TOP THREADS CACHE PLUSARGS...
# A netlist with the kit's cell models runs without their specify blocks, from unknown registers.
gate_sim() {
  local files=$1
  local top=$2
  local threads=$3
  local cache=$4
  shift 4
  poppy sim -nospecify -f "$files" --top "$top" --timescale 1ns/1ps --threads "$threads" --cache "$cache" \
    --seed 1 "$@"
}

# gate_activity FILE_LIST TOP THREADS CACHE SCOPE FROM_PS TO_PS SAIF PLUSARGS...
# Writes the toggle counts of SCOPE between two times as SAIF. The run stops at TO_PS, which the
# simulator reports as a time-out, so the status file tells how it ended.
gate_activity() {
  local files=$1
  local top=$2
  local threads=$3
  local cache=$4
  local scope=$5
  local from=$6
  local to=$7
  local saif=$8
  shift 8
  poppy sim -nospecify -f "$files" --top "$top" --timescale 1ns/1ps --threads "$threads" --cache "$cache" \
    --seed 1 --activity "$saif" --activity-scope "$scope" --activity-from "$from" -timeout "$to" \
    --status "$saif.status" --status-ended "$@"
  local status=$?
  if [ "$status" -ne 0 ] && grep -q '^timeout' "$saif.status" 2>/dev/null; then
    return 0
  fi
  return "$status"
}

# rtl_sim FILE_LIST TOP THREADS CACHE SEED PLUSARGS...
# Four-state run of the RTL from unknown registers and memories.
rtl_sim() {
  local files=$1
  local top=$2
  local threads=$3
  local cache=$4
  local seed=$5
  shift 5
  poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads "$threads" --cache "$cache" --seed "$seed" "$@"
}
