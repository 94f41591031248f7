# The specification's slew limit of 320 ps holds at every pin. The libraries set it on the standard cells'
# pins, but the partitions' timing views carry none on their inputs, so without a limit on the design the
# top's repair left partition input pins at up to 1.28 ns on the global routes (u_bank0/fill_data[11], a
# 340 um wire from the tracker's corner), which neither the repair nor the top's slew check saw; flat
# timing met it as 838 ps through one bank input.
set_max_transition 320 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {ring_out_valid ring_out_data}]

source [file join $sdc_dir .. budget.tcl]
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# home agent
port_budget $core 470 {ha_req_valid ha_req_ready ha_req_data}
port_budget $core 470 {ha_rsp_valid ha_rsp_data ha_rsp_credit}

# cxl controller
port_budget $core 590 {cxl_m2s_req_valid cxl_m2s_req_data cxl_m2s_req_credit}
port_budget $core 590 {cxl_s2m_ndr_valid cxl_s2m_ndr_data cxl_s2m_drs_valid cxl_s2m_drs_data}

# register ring
port_budget $ring 2500 {ring_in_valid ring_in_data ring_out_valid ring_out_data}

# scan ports take half the period of their chain's clock. chain 63 holds the
# ring_clk flops and follows two banks of 14 chains, the tracker's 27 and the
# top's 8 core chains.
set ring_chain 63
set core_half [expr {round(0.5 * [get_property [get_clocks core_clk] period])}]
set ring_half [expr {round(0.5 * [get_property [get_clocks ring_clk] period])}]
set core_scan scan_en
for {set chain 0} {$chain < [llength [get_ports scan_in]]} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
port_budget $core $core_half $core_scan
port_budget $ring $ring_half "scan_in\[$ring_chain\] scan_out\[$ring_chain\]"

# tied partition outputs
# The partitions drive the status bits of their responses and the fixed M2S header fields from tie cells,
# and their timing views have no arc to those pins, so the registers and ports behind them would be left
# unconstrained. A tracker response has status 1 and a bank response status 0, and every fixed header
# field is 0.
set_case_analysis 1 [get_pins -quiet {u_tracker/rsp_data[0]}]
set tied_low [get_pins -quiet {u_bank*/rsp_data[0] u_bank*/rsp_data[1] u_bank*/rsp_data[2] u_bank*/rsp_data[3]
  u_tracker/rsp_data[1] u_tracker/rsp_data[2] u_tracker/rsp_data[3]}]
foreach bit {0 1 2 3 4 5 6 58 59 60 61 62 63 64 65 66 67 68 71 72 73 74 75 77 78 79} {
  lappend tied_low {*}[get_pins -quiet "u_tracker/cxl_m2s_req_data\[$bit\]"]
}
set_case_analysis 0 $tied_low
