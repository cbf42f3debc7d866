#!/bin/sh
# ==============================================================================
# hub_pictures.sh
# Hub crops of placed top pictures, three to a row
# ==============================================================================
# scripts/hub_pictures.sh OUTPUT PICTURE...
# Each picture is the flow's picture of a placed top (flow/picture.tcl); the
# west 27% of it, which holds the hub, is kept and scaled to 560 pixels.
set -e
output=$1
shift
work=$(mktemp -d)
index=0
for picture in "$@"; do
    convert "$picture" -crop 27%x100%+0+0 +repage -resize 560x "$work/$(printf %02d $index).png"
    index=$((index + 1))
done

# Rows of three
rows=""
row=0
set -- "$work"/[0-9]*.png
while [ $# -gt 0 ]; do
    group=""
    for count in 1 2 3; do
        [ $# -gt 0 ] || break
        group="$group $1"
        shift
    done
    convert $group +append "$work/row$row.png"
    rows="$rows $work/row$row.png"
    row=$((row + 1))
done
convert $rows -append -colors 128 "$output"
rm -rf "$work"
