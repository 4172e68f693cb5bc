#!/bin/sh
set -eu

[ $# -gt 0 ] || { echo "usage: stage.sh STAMP [-k KEY].. [-i INPUT].. [-o OUTPUT].. -- COMMAND.." >&2; exit 2; }
stamp=$1
shift
keys=""
inputs=""
outputs=""
while [ $# -gt 0 ]; do
    case $1 in
        -k) keys="$keys
$2"; shift 2 ;;
        -i) inputs="$inputs $2"; shift 2 ;;
        -o) outputs="$outputs $2"; shift 2 ;;
        --) shift; break ;;
        *) echo "stage.sh: unknown word $1" >&2; exit 2 ;;
    esac
done
[ $# -gt 0 ] || { echo "usage: stage.sh STAMP [-k KEY].. [-i INPUT].. [-o OUTPUT].. -- COMMAND.." >&2; exit 2; }

# A stage is keyed by its command, its extra keys and the content of every input, never by dates.
for input in $inputs; do
    [ -f "$input" ] || { echo "stage.sh: missing input $input" >&2; exit 1; }
done
digest=$( { printf '%s\n' "$*" "$keys"; for input in $inputs; do sha256sum "$input"; done; } | sha256sum | cut -d' ' -f1)

current=yes
for output in $outputs; do
    [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $(basename "$stamp") is up to date"
    exit 0
fi

# An output that comes out the same keeps its old date, so that rules downstream which go by dates don't run again.
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
saved=$(mktemp -d)
trap 'rm -rf "$saved"' EXIT
index=0
for output in $outputs; do
    index=$((index + 1))
    if [ -f "$output" ]; then
        sha256sum < "$output" > "$saved/$index.sum"
        touch -r "$output" "$saved/$index.date"
    fi
done

"$@"

index=0
for output in $outputs; do
    index=$((index + 1))
    [ -e "$output" ] || { echo "stage.sh: $output was not written" >&2; exit 1; }
    if [ -f "$saved/$index.sum" ] && [ "$(sha256sum < "$output")" = "$(cat "$saved/$index.sum")" ]; then
        touch -r "$saved/$index.date" "$output"
    fi
done
echo "$digest" > "$stamp"
