# the bank's clock alone, which leaves every port path unconstrained
create_clock -name core_clk -period 1176 [get_ports core_clk]
