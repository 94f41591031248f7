# drops the all-ones default of mbist_pass in dir_bank.sv, so the bank bench at WAYS = 6 must fail on it
s/^    mbist_pass            = '1;$/    ;/
