#!/bin/sh
set -eu

expand() {
    while read -r word path; do
        case $word in
            -f) expand < "$path" ;;
            ""|//*|"#"*) ;;
            *) echo "$word" ;;
        esac
    done
}

# A file that two lists name is read once, where it first appears.
for list in "$@"; do
    expand < "$list"
done | awk '!seen[$0]++'
