source [file join $sdc_dir .. partition.tcl]

# host requests and responses
port_budget $core $crossing {req_valid req_data req_credit}
port_budget $core $crossing {rsp_valid rsp_data rsp_credit}

# tracker
port_budget $core $crossing {msg_valid msg_data}
port_budget $core $crossing {token_valid token_entry fill_valid fill_data}

# counters and status
port_budget $core $crossing {ecc_inject ecc_corrected ecc_uncorrectable idle clearing}

# memory test
port_budget $core $crossing {mbist_start mbist_done mbist_pass}
