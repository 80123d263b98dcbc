# ============================================================================
# views_arc_off.awk : a bad timing view, one setup arc 20 ps off
# ============================================================================
#
# Usage: awk -v port=NAME -f tests/cases/views_arc_off.awk qpe_SS.lib

/^ *pin\(/ {
  inside = index($0, "pin(\"" port "\")") > 0
}
inside && /timing_type : setup_rising/ {
  setup = 1
}

# First entry (ideal slews) of the rise and fall tables, 20 ps later
inside && setup && tables < 2 && /values\("/ {
  match($0, /values\("-?[0-9.]+/)
  first = substr($0, RSTART + 8, RLENGTH - 8)
  sub(/values\("-?[0-9.]+/, "values(\"" (first + 20))
  tables++
}

{
  print
}
