# ============================================================================
# scan_faults.awk : netlist copy with one faulty scan flip-flop
# ============================================================================

# The first scan flip-flop of the netlist gets the fault named by -v fault:
# cut_link ties its scan input low, enable_low ties its scan enable low and
# enable_open leaves its scan enable unconnected.

BEGIN {
  if (fault !~ /^(cut_link|enable_low|enable_open)$/) {
    print "scan_faults.awk: unknown fault " fault > "/dev/stderr"
    unknown = 1
    exit 1
  }
}

!done && /^ SDFH[A-Za-z0-9]*_ASAP7_75t_/ {
  inside = 1
}

inside {
  if (fault == "cut_link")
    changed += sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  else if (fault == "enable_low")
    changed += sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  else
    changed += sub(/\.SE\([^)]*\)/, ".SE()")
  if (/\);/) {
    inside = 0
    done = 1
  }
}

{
  print
}

END {
  if (unknown)
    exit 1
  if (!changed) {
    print "scan_faults.awk: no scan flip-flop found for " fault > "/dev/stderr"
    exit 1
  }
}
