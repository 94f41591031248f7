source /opt/signoff/sdc.tcl

# external delay from the mean clock arrival, never below 0
proc port_budget {outside delay ports} {
  foreach direction {input output} {
    set bits [get_ports -filter "direction == $direction" $ports]
    if {[llength $bits]} {
      set_${direction}_delay {*}$outside -max $delay $bits
      set_${direction}_delay {*}$outside -min 0 $bits
    }
  }
}
