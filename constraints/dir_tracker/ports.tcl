source [file join $sdc_dir .. partition.tcl]

# banks
foreach bank {0 1 2 3} {
  port_budget $core $crossing "bank${bank}_msg_valid bank${bank}_msg_data"
  port_budget $core $crossing "bank${bank}_token_valid bank${bank}_token_entry"
  port_budget $core $crossing "bank${bank}_fill_valid bank${bank}_fill_data"
}

# responses to the merge
port_budget $core $crossing {rsp_valid rsp_data rsp_bank rsp_credit}

# the cxl ports are wired straight through the top, whose budget is 590 ps at
# its pins. the top's port buffer and the wire across the strip margin add
# 50 ps, so the outside takes 640 ps here.
port_budget $core 640 {cxl_m2s_req_valid cxl_m2s_req_data cxl_m2s_req_credit}
port_budget $core 640 {cxl_s2m_ndr_valid cxl_s2m_ndr_data cxl_s2m_drs_valid cxl_s2m_drs_data}

# configuration and status
port_budget $core $crossing {window_base s2m_dropped idle}

# memory test
port_budget $core $crossing {mbist_start mbist_done mbist_pass}
