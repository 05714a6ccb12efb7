#!/bin/sh
# Removes each stage result that is older than one of its files, so that make
# reruns that stage and every stage after it. A stage without an extension
# names an .odb.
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
    if [ -f "$result" ] && [ -n "$(find $files -newer "$result")" ]; then
        echo "restart from $name"
        rm -f "$result"
    fi
done
