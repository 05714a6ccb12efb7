#!/bin/sh
# Each stage result keeps a hash of the files that shape it beside it. A stage
# whose files have changed in content loses its result, so that make reruns it
# and every stage after it, whatever the files' dates. A stage without an
# extension names an .odb. Where STAGE_SETTINGS is set, its text (a stage's
# make variables) counts as one more input.
set -eu
results=$1
shift
for stage in "$@"; do
    name=${stage%%:*}
    files=$(echo "${stage#*:}" | tr , ' ')
    case $name in
        *.*) result=$results/$name ;;
        *) result=$results/$name.odb ;;
    esac
    stamp=$result.inputs
    hash=$( { cat $files; printf '%s' "${STAGE_SETTINGS:-}"; } | sha1sum | cut -d' ' -f1)
    if [ -f "$result" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" != "$hash" ]; then
        echo "restart from $name"
        rm -f "$result"
    fi
    mkdir -p "$results"
    echo "$hash" > "$stamp"
done
