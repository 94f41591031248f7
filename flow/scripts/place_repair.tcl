# setup repair before legalization
# The stock place stage only repairs slew and capacitance, and a placed partition is judged on setup at SS.
# Hold is left to the clock tree stage, where clock arrivals are known.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
global_connect
