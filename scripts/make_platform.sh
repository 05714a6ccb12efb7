#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn 256x128 frame macro.
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn=fakeram_256x128

# COPY
rm -rf "$target_dir.new" "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir.new"
chmod -R u+w "$target_dir.new"

# REMOVE THE MACRO'S VIEWS
find "$target_dir.new" -name "*$withdrawn*" -exec rm -f {} +

# REMOVE IT FROM EVERY LIST
# Each mention is one line (a list entry or a comment), so the line goes.
grep -rIl "$withdrawn" "$target_dir.new" | while read -r file; do
    sed -i "/$withdrawn/d" "$file"
done

mv "$target_dir.new" "$target_dir"
echo "platform: $target_dir without $withdrawn"
