# Four-state simulator for the top-level testbench

four_state_version() {
  poppy --version
}

# four_state_run FILE_LIST SEED START_SEED THREADS CACHE_DIR PLUSARGS...
# -initreg gives the registers and memories a random start state.
four_state_run() {
  local files=$1
  local seed=$2
  local start=$3
  local threads=$4
  local cache=$5
  shift 5
  poppy sim -f "$files" --top npe_tb --seed "$seed" --timescale 1ns/1ps --threads "$threads" \
    --cache "$cache" -initreg "random:$start" "$@"
}
