# the bank's functional constraints with one port name that matches nothing
source [file join [file dirname [file normalize [info script]]] .. .. constraints dir_bank func.sdc]
set_input_delay -max 100 -clock core_clk [get_ports req_vaild]
