# Deliberate test fault: the setup arc of s_axis_tvalid is dropped
/^    pin\("s_axis_tvalid"\) \{$/ { inside = 1 }
inside && /^      timing\(\) \{$/ { group = $0 "\n"; grouping = 1; next }
grouping {
    group = group $0 "\n"
    if ($0 ~ /^      }$/) {
        grouping = 0
        if (group !~ /timing_type : setup_rising;/)
            printf "%s", group
    }
    next
}
inside && /^    }$/ { inside = 0 }
{ print }
