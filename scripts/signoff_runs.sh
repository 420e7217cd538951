#!/usr/bin/env bash
# ============================================================================
# signoff_runs.sh : sign-off runs of several configurations, timed
# ============================================================================
# Runs "signoff run CONFIG FLAGS" for each configuration, side by side or
# one after the other, and writes into each run's log its wall time and the
# machine's peak memory use over that run (MemTotal - MemAvailable of
# /proc/meminfo, sampled every SAMPLE_S seconds, default 60), and the peak
# of the run's own process tree (its resident sizes added up).
#
#   scripts/signoff_runs.sh LOG_DIR SERIAL CORES "FLAGS" CONFIG...
#
# LOG_DIR   folder of the logs, LOG_DIR/NAME.log per configuration; it lies
#           outside build/signoff/NAME, which each run empties
# SERIAL    1 runs the configurations one after the other, 0 side by side
# CORES     cores given to each run (signoff run -j)
# FLAGS     further flags of signoff run, such as --release or --record
#
# Exits non-zero if any run exits non-zero, if a run's verdict line is not
# SIGNOFF PASS, or if the memory could not be sampled. A run whose verdict
# is SIGNOFF OPEN exits 0 in the sign-off command itself, so the verdict
# line is read here too.
set -uo pipefail

if [ $# -lt 5 ]; then
    echo "usage: $0 LOG_DIR SERIAL CORES FLAGS CONFIG..." >&2
    exit 2
fi
log_dir=$1; serial=$2; cores=$3; flags=$4; shift 4
signoff=${SIGNOFF:-signoff}
sample_s=${SAMPLE_S:-60}
mkdir -p "$log_dir"

used_kb() {
    awk '/^MemTotal:/ {t = $2} /^MemAvailable:/ {a = $2}
         END {if (t == "" || a == "") exit 1; print t - a}' /proc/meminfo
}

tree_kb() {
    ps -e -o pid=,ppid=,rss= | awk -v root="$1" '
        {parent[$1] = $2; rss[$1] = $3}
        END {
            for (pid in parent) {
                up = pid
                while (up != "" && up != 0 && up != root) up = parent[up]
                if (up == root) sum += rss[pid]
            }
            print sum + 0
        }'
}

# Samples the machine and the tree of PID into FILE until STOP exists.
sampler() {
    local file=$1 stop=$2 pid=$3 kb
    : > "$file"
    while [ ! -e "$stop" ]; do
        kb=$(used_kb) || { echo "unreadable" >> "$file"; return 1; }
        echo "$(date +%s) $kb $(tree_kb "$pid")" >> "$file"
        for _ in $(seq "$sample_s"); do
            [ -e "$stop" ] && break
            sleep 1
        done
    done
}

# One configuration: the run, then its time, memory and verdict lines.
run_one() {
    local config=$1 name log samples stop start end rc status=0
    name=$(basename "$config" .toml)
    log=$log_dir/$name.log
    samples=$log_dir/$name.memory
    stop=$log_dir/$name.stop
    rm -f "$stop"
    start=$(date +%s)
    {
        echo "command: $signoff run $config -j $cores $flags"
        echo "commit:  $(git rev-parse HEAD 2>/dev/null || echo unknown)"
        echo "start:   $(date -u -d @"$start" '+%Y-%m-%d %H:%M:%S UTC')"
    } > "$log"
    # shellcheck disable=SC2086
    "$signoff" run "$config" -j "$cores" $flags >> "$log" 2>&1 &
    local run_pid=$!
    sampler "$samples" "$stop" "$run_pid" &
    local sampler_pid=$!
    wait "$run_pid"
    rc=$?
    end=$(date +%s)
    touch "$stop"
    wait "$sampler_pid" || status=1
    rm -f "$stop"
    local peak count
    if grep -q unreadable "$samples" || [ ! -s "$samples" ]; then
        peak="not sampled (/proc/meminfo unreadable)"; status=1
    else
        count=$(wc -l < "$samples")
        peak=$(awk '$2 > m {m = $2} END {printf "%.1f GiB", m / 1048576}' "$samples")
        peak="$peak of $(awk '/^MemTotal:/ {printf "%.1f GiB", $2 / 1048576}' /proc/meminfo)"
        peak="$peak, the run's own processes $(awk '$3 > m {m = $3} END {printf "%.1f GiB", m / 1048576}' "$samples")"
        peak="$peak ($count samples, one every ${sample_s} s)"
    fi
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    {
        echo "exit:    $rc"
        echo "verdict: ${verdict:-none}"
        echo "wall:    $((end - start)) s"
        echo "peak machine memory: $peak"
    } | tee -a "$log"
    [ "$rc" -eq 0 ] || status=1
    case "$flags" in
        *--only*) ;;
        *) [[ "$verdict" == "SIGNOFF PASS"* ]] || status=1 ;;
    esac
    if [ $status -ne 0 ]; then
        echo "signoff_runs: FAIL  $name: exit $rc, verdict '${verdict:-none}'" | tee -a "$log"
    else
        echo "signoff_runs: pass  $name: exit $rc, verdict '$verdict'" | tee -a "$log"
    fi
    return $status
}

status=0
if [ "$serial" = 1 ]; then
    for config in "$@"; do
        run_one "$config" || status=1
    done
else
    pids=()
    for config in "$@"; do
        run_one "$config" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
fi
for config in "$@"; do
    echo "== $(basename "$config" .toml)"
    tail -n 4 "$log_dir/$(basename "$config" .toml).log"
done
exit $status
