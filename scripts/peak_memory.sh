#!/bin/bash
# Run a command and record the peak of its process tree's resident memory
#
#   scripts/peak_memory.sh JOB TABLE -- COMMAND...
#
# Every two seconds the resident set sizes of the command and all of its
# descendants (processes, not threads) are summed; the largest sum, the run
# time and the exit status are appended to TABLE as one tab-separated line:
#   job  peak_mb  seconds  status  started
# The command's exit status is returned. A sample that cannot be read counts
# as zero for that process, so a process that ends between two samples is
# missed for at most two seconds of its life.
set -u
if [ $# -lt 4 ] || [ "$3" != "--" ]; then
    echo "usage: $0 JOB TABLE -- COMMAND..." >&2
    exit 2
fi
job=$1
table=$2
shift 3
mkdir -p "$(dirname "$table")"
started=$(date +%s)
"$@" &
child=$!
peak=0
tree_kb() {
    local pids=($1) index=0 total=0 rss
    while [ $index -lt ${#pids[@]} ]; do
        local children
        children=$(cat /proc/${pids[$index]}/task/*/children 2>/dev/null)
        pids+=($children)
        index=$((index + 1))
    done
    for pid in "${pids[@]}"; do
        rss=$(awk '/^VmRSS:/ { print $2 }' /proc/$pid/status 2>/dev/null)
        total=$((total + ${rss:-0}))
    done
    echo $total
}
while kill -0 $child 2>/dev/null; do
    now=$(tree_kb $child)
    [ "$now" -gt "$peak" ] && peak=$now
    sleep 2
done
wait $child
status=$?
printf '%s\t%d\t%d\t%d\t%s\n' "$job" $((peak / 1024)) $(($(date +%s) - started)) $status \
    "$(date -u -d @$started +%Y-%m-%dT%H:%M:%SZ)" >> "$table"
exit $status
