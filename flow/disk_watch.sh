#!/usr/bin/env bash
# Disk and memory use while make signoff runs
#
#   disk_watch.sh check BUILD NEED_GB    fails unless the file systems of BUILD
#                                        and of the temporary folder have NEED_GB
#                                        free, and memory has MEM_GB (default 40)
#   disk_watch.sh watch BUILD CSV        samples every SECONDS (default 20) s
#                                        until killed: time, disk used and free,
#                                        the sign-off command's project copies in
#                                        the temporary folder, BUILD, memory used
#   disk_watch.sh peak CSV               prints the peaks of a CSV
#
# The sign-off command plants each fault in a copy of the project and its
# build under the temporary folder (TMPDIR, else /var/tmp), on this machine
# the same file system as the build.

set -u

tmp_dir=${TMPDIR:-/var/tmp}

gb() {
    awk -v b="$1" 'BEGIN { printf "%.1f", b / 1e9 }'
}

free_bytes() {
    df -B1 --output=avail "$1" | tail -1 | tr -d ' '
}

used_bytes() {
    df -B1 --output=used "$1" | tail -1 | tr -d ' '
}

mem_used_bytes() {
    awk '/^MemTotal:/ { t = $2 } /^MemAvailable:/ { a = $2 } END { printf "%d", (t - a) * 1024 }' /proc/meminfo
}

mem_free_bytes() {
    awk '/^MemAvailable:/ { printf "%d", $2 * 1024 }' /proc/meminfo
}

case "${1:-}" in
    check)
        build=$2
        need=$3
        mem_need=${MEM_GB:-40}
        mkdir -p "$build"
        status=0
        for folder in "$build" "$tmp_dir"; do
            free=$(free_bytes "$folder")
            if [ "$free" -lt $((need * 1000000000)) ]; then
                echo "signoff: $(gb "$free") GB free on the file system of $folder, $need GB needed (one make signoff at its peak, with a margin); free space, or set SIGNOFF_DISK_GB" >&2
                status=1
            else
                echo "signoff: $(gb "$free") GB free on the file system of $folder ($need GB needed)"
            fi
        done
        mem=$(mem_free_bytes)
        if [ "$mem" -lt $((mem_need * 1000000000)) ]; then
            echo "signoff: $(gb "$mem") GB of memory available, $mem_need GB needed by two sign-off runs side by side; stop other work, or set MEM_GB" >&2
            status=1
        else
            echo "signoff: $(gb "$mem") GB of memory available ($mem_need GB needed)"
        fi
        exit $status
        ;;
    watch)
        build=$2
        csv=$3
        every=${SECONDS_BETWEEN:-20}
        echo "time,disk_used_gb,disk_free_gb,copies_gb,copies,build_gb,memory_used_gb" > "$csv"
        while true; do
            copies=0
            copies_bytes=0
            for copy in "$tmp_dir"/signoff-*; do
                [ -d "$copy" ] || continue
                copies=$((copies + 1))
                copies_bytes=$((copies_bytes + $(du -sb "$copy" 2>/dev/null | cut -f1 || echo 0)))
            done
            build_bytes=$(du -sb "$build/" 2>/dev/null | cut -f1)
            echo "$(date -u +%H:%M:%S),$(gb "$(used_bytes "$build")"),$(gb "$(free_bytes "$build")"),$(gb "$copies_bytes"),$copies,$(gb "${build_bytes:-0}"),$(gb "$(mem_used_bytes)")" >> "$csv"
            sleep "$every"
        done
        ;;
    peak)
        csv=$2
        [ -s "$csv" ] || { echo "disk_watch: no samples in $csv" >&2; exit 1; }
        awk -F, 'NR == 1 { next }
            NR == 2 { used0 = $2; first = $1 }
            { n++; last = $1
              if ($2 > used) { used = $2; used_at = $1 }
              if ($3 < free || free == "") { free = $3 }
              if ($4 > copies) { copies = $4; copies_at = $1; count = $5 }
              if ($6 > build) { build = $6 }
              if ($7 > mem) { mem = $7; mem_at = $1 } }
            END {
              if (n == 0) { print "disk_watch: no samples"; exit 1 }
              printf "disk_watch: %d samples from %s to %s\n", n, first, last
              printf "disk_watch: peak disk use %.1f GB at %s, %.1f GB above the start; least free %.1f GB\n", used, used_at, used - used0, free
              printf "disk_watch: peak of the project copies %.1f GB (%d copies) at %s; build at most %.1f GB\n", copies, count, copies_at, build
              printf "disk_watch: peak memory use %.1f GB at %s\n", mem, mem_at }' "$csv"
        ;;
    *)
        echo "usage: disk_watch.sh check BUILD NEED_GB | watch BUILD CSV | peak CSV" >&2
        exit 2
        ;;
esac
