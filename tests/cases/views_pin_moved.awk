# ============================================================================
# views_pin_moved.awk : a bad abstract, one pin moved 0.144 um north
# ============================================================================
#
# Usage: awk -v port=NAME -f tests/cases/views_pin_moved.awk qpe.lef

$1 == "PIN" && $2 == port {
  inside = 1
}
$1 == "END" && $2 == port {
  inside = 0
}

# Each rectangle of the pin one M4 track up
inside && $1 == "RECT" {
  printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.144, $4, $5 + 0.144
  next
}

{
  print
}
