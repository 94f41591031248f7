set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# core_rst_n reaches only the clear pins of its own two-stage synchronizer,
# which retimes the release, so one core period bounds it
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n likewise reaches only its own synchronizer, bounded by one ring period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# no hold check on the asynchronous ring reset
set_false_path -hold -from [get_ports ring_rst_n]

# every path between the asynchronous ring and core clocks is a handshake
# request or acknowledge into a dir_sync, or a word held still until the
# synchronized request or acknowledge arrives. one core period bounds them all
# and keeps each held word settled before its qualifier can sample it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# ring and core edges keep no fixed phase, so hold between them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core to ring crossings, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# no hold check from core to ring, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
