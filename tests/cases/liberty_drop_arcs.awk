# ----------------------------------------------------------------------------
# liberty_drop_arcs.awk    Copy of a timing model with one pin's arcs dropped
# ----------------------------------------------------------------------------

# awk -v pin='scan_out[3]' -f tests/cases/liberty_drop_arcs.awk MODEL.lib
BEGIN { name = "pin(\"" pin "\")" }

index($0, name) && $1 ~ /^pin\(/ { inside = 1; level = 0 }

inside && !skip && $1 ~ /^timing\(\)/ { skip = 1; depth = 0 }

skip {
    depth += gsub(/\{/, "{")
    depth -= gsub(/\}/, "}")
    if (depth == 0) { skip = 0; dropped++ }
    next
}

inside {
    level += gsub(/\{/, "{")
    level -= gsub(/\}/, "}")
    if (level == 0) inside = 0
}

{ print }

END { if (!dropped) exit 1 }
