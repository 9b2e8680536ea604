#!/bin/sh
# Writes the patched copies of rtl/ and tb/ into the folder given ($1), replacing a file only
# where its content changes. make runs it under a lock on "$1.lock", so that the two revised
# levels' targets, started side by side, do not write the same copies at once.
set -e
dst=$1
rm -rf "$dst.new"
mkdir -p "$dst.new" "$dst"
cp -r rtl tb "$dst.new/"
patch -s -p1 -d "$dst.new" < eco/idle/rtl.patch
if [ -s eco/idle/tb.patch ]; then
	patch -s -p1 -d "$dst.new" < eco/idle/tb.patch
fi
(
	cd "$dst.new"
	for file in $(find rtl tb -type f); do
		mkdir -p "../$(basename "$dst")/$(dirname "$file")"
		cmp -s "$file" "../$(basename "$dst")/$file" || cp "$file" "../$(basename "$dst")/$file"
	done
)
rm -rf "$dst.new"
