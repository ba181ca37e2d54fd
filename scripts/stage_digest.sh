#!/bin/sh
# ----------------------------------------------------------------------------
# stage_digest.sh  Content digest of one flow stage's inputs
# ----------------------------------------------------------------------------

# Arguments: the block's config.mk, its comma-separated section titles, then
# the stage's own files.
config=$1
sections=$2
shift 2

{
    awk -v wanted="$sections" '
        BEGIN { count = split(wanted, list, ",") }
        /^# (Setup|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$/ {
            on = 0
            for (i = 1; i <= count; i++) if (substr($0, 3) == list[i]) on = 1
        }
        on' "$config"
    cat "$@" /dev/null
} | sha256sum
