#!/bin/sh
# Content stamp

# Hash files by content, FILE@Section by that section and the shared lines, and other words as written.
# The stamp is replaced only when the hash moves, so make sees a new date only then.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for item in "$@"; do
    case $item in
        *@*)
            file=${item%@*}
            section=${item#*@}
            printf '%s ' "$item"
            awk -v section="# $section" '
                BEGIN { keep = 1 }
                /^# (Synthesis|Floorplan|Placement|Clock tree|Routing|Global route|Detailed route|ECO|Finishing|Views)$/ { keep = ($0 == section) }
                /^# (Macros|Corners)$/ { keep = 1 }
                keep' "$file" | sha256sum
            ;;
        *)
            if [ -f "$item" ]; then
                sha256sum "$item"
            else
                printf '%s\n' "$item"
            fi
            ;;
    esac
done | sha256sum > "$stamp.new"
if cmp -s "$stamp" "$stamp.new"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "inputs of $(basename "$stamp" .stamp) changed"
fi
