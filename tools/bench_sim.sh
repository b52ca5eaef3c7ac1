# Four-state simulator for the top-level testbench

four_state_version() {
  poppy --version
}

# four_state_run FILE_LIST SEED START THREADS CACHE_DIR PLUSARGS...
# START is none (registers start unknown) or random (-initreg with the seed).
four_state_run() {
  local files=$1
  local seed=$2
  local start=$3
  local threads=$4
  local cache=$5
  local initial=()
  shift 5
  [ "$start" = random ] && initial=(-initreg "random:$seed")
  poppy sim -f "$files" --top npe_tb --seed "$seed" --timescale 1ns/1ps --threads "$threads" \
    --cache "$cache" "${initial[@]}" "$@"
}
