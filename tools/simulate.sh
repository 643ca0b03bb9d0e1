#!/usr/bin/env bash
# ============================================================================
# simulate.sh    Simulator commands of the project's tests
# ============================================================================
#
# Usage: tools/simulate.sh compile STEP TOP FOLDER FILE...
#        tools/simulate.sh run STEP PROGRAM [+plusarg ...]
#        tools/simulate.sh gates TOP CACHE FILE... [+plusarg ...]
#        tools/simulate.sh verdict LOG
# STEP is bench, long, mux or window. A compiled bench is the program
# FOLDER/VTOP, which takes the bench's plusargs.

set -u

build_jobs=4
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "simulate: no kit model $model"
    exit 1
  fi
done

usage() {
  echo "usage: tools/simulate.sh compile|run|gates|verdict ..., see the head of $0"
  exit 2
}

command=${1:-}
[ $# -gt 0 ] && shift

case "$command" in

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

  compile)
    [ $# -ge 4 ] || usage
    step=$1
    top=$2
    folder=$3
    shift 3
    mkdir -p "$folder"
    case "$step" in

      # Two-state program, for the bench runs and the long test
      bench|long)
        exec poppy verilate --binary --timing -Wno-fatal --top-module "$top" \
          -Mdir "$folder" --build-jobs $build_jobs "$@" "${models[@]}"
        ;;

      # The mux cases run in four states. In the compiled program the bench
      # counts the strip clock edge that restarts ing_clk before that edge
      # (18 against 19), and 262 of 354 cases fail (tools/logs/mux_poppy.txt).
      # The program is a launcher, and every case reads the compiled design
      # from the cache. The bench prints the phase summary from a process
      # that its last step wakes, so the run ends with Verilator's finish
      # step, which lets that process run.
      mux)
        printf '%s\n' "$@" "${models[@]}" > "$folder/files.f"
        poppy sim -f "$folder/files.f" --top "$top" -nospecify --lint-only || exit 1
        {
          echo '#!/usr/bin/env bash'
          printf 'exec poppy sim -f %q --top %q --seed 1 -nospecify --finish-step verilator \\\n' \
            "$folder/files.f" "$top"
          printf '  --threads 1 --build-threads 1 --cache %q "$@"\n' "$folder/cache"
        } > "$folder/V$top"
        chmod +x "$folder/V$top"
        ;;

      # The power check of sign-off runs the workload in Verilator from
      # random start values of seed 1, and the steady window is applied to
      # that run. Poppy reaches the first egress sample 512 ns later
      # (tools/logs/window_poppy.txt), so the window is found in Verilator.
      window)
        exec verilator --binary --timing -Wno-fatal -DFUNCTIONAL --x-initial unique --x-assign unique \
          --top-module "$top" -Mdir "$folder" --build-jobs $build_jobs "$@" "${models[@]}"
        ;;

      *)
        usage
        ;;
    esac
    ;;

  run)
    [ $# -ge 2 ] || usage
    step=$1
    program=$2
    shift 2
    if [ "$step" = window ]; then
      exec "$program" +verilator+seed+1 "$@"
    fi
    exec "$program" "$@"
    ;;

# ----------------------------------------------------------------------------
# Gate-level run in four states
# ----------------------------------------------------------------------------
# Timing paths and checks are off, and every register starts unknown.

  gates)
    [ $# -ge 3 ] || usage
    top=$1
    cache=$2
    shift 2
    exec poppy sim --top "$top" --seed 1 -nospecify --threads 1 --build-threads $build_jobs \
      --cache "$cache" "${models[@]}" "$@"
    ;;

# ----------------------------------------------------------------------------
# Result of a bench log
# ----------------------------------------------------------------------------
# Passes when the last verdict that the bench printed is BENCH PASS and the
# compiled program reported no error of its own (a line with %Error).

  verdict)
    [ $# -eq 1 ] || usage
    log=$1
    [ -f "$log" ] || exit 1
    grep -q '%Error' "$log" && exit 1
    last=$(grep '^BENCH \(PASS\|FAIL\)$' "$log" | tail -1)
    [ "$last" = "BENCH PASS" ]
    ;;

  *)
    usage
    ;;
esac
