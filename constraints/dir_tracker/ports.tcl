source [file join $sdc_dir .. partition.tcl]

# banks
foreach bank {0 1 2 3} {
  crossing_budget $core "bank${bank}_msg_valid bank${bank}_msg_data"
  crossing_budget $core "bank${bank}_token_valid bank${bank}_token_entry"
  crossing_budget $core "bank${bank}_fill_valid bank${bank}_fill_data"
}

# responses to the merge
crossing_budget $core {rsp_valid rsp_data rsp_bank rsp_credit}

# the cxl ports are wired straight through the top, whose budget is 590 ps at
# its pins. the top's port buffer and the wire across the strip margin add
# 50 ps, so the outside takes 640 ps here.
port_budget $core 640 {cxl_m2s_req_valid cxl_m2s_req_data cxl_m2s_req_credit}
port_budget $core 640 {cxl_s2m_ndr_valid cxl_s2m_ndr_data cxl_s2m_drs_valid cxl_s2m_drs_data}

# configuration and status
crossing_budget $core {window_base s2m_dropped idle}

# memory test
crossing_budget $core {mbist_start mbist_done mbist_pass}
