# ties the scan enable of the first scan flop in a netlist low, so that
# check_scan_shift.py must see its chain take functional data
/^ SDFH/,/;$/ {
  /\.SE(/ {
    x
    /tied/ {
      x
      b
    }
    s/.*/tied/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
