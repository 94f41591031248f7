source [file join $sdc_dir .. partition.tcl]

# host requests and responses
crossing_budget $core {req_valid req_data req_credit}
crossing_budget $core {rsp_valid rsp_data rsp_credit}

# tracker
crossing_budget $core {msg_valid msg_data}
crossing_budget $core {token_valid token_entry fill_valid fill_data}

# counters and status
crossing_budget $core {ecc_inject ecc_corrected ecc_uncorrectable idle clearing}

# memory test and directory clear
crossing_budget $core {mbist_start mbist_done mbist_pass clear_start}
