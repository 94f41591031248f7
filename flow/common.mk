export PLATFORM = asap7
# each level works in a build folder of its own, so that levels can run side by side
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# synthesis
# the ASAP7 flow defaults to the fast corner, so synthesis maps against the slow libraries
export CORNER = WC
# LVT first, so flops and clock buffers are LVT and repair picks RVT or SLVT by slack
export ASAP7_USE_VT = LVT RVT SLVT
# SystemVerilog packages and structs need the slang front end
export SYNTH_HDL_FRONTEND = slang
# the stock adder map (FAx1, HAxp5) gives slow carry chains at the slow corner
export ADDER_MAP_FILE =
# no ABC inside the generic synth pass, so the one mapping ABC run sees the whole netlist
export SYNTH_ARGS = -noabc
# the SDC gives its period through a variable, which the flow's own search cannot read
export ABC_CLOCK_PERIOD_IN_PS = 1176
# the delay script of ABC, since ABC_AREA = 1 costs about half again the area and SLVT
export ABC_AREA = 0

# corners
# setup is judged at SS and hold at SS and FF, so the flow repairs against both
export CORNERS = slow fast
# the SRAM Liberty is typical only, so the same view serves both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical view for the top's power and the sign-off typical corner, written in a session of its own
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# parasitics
# clock wires are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# floorplan
# scan flops are swapped in by odb because the flow's scan_replace crashes on asap7
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
# the macro placer only sees macros that the floorplan script has already fixed
export RTLMP_ARGS = -halo_width 2 -halo_height 2
# rows are cut 2 um around every macro, the keep-out that also leaves room for hold buffers at the pins
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
# chains are stitched once global placement has given every flop a location
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# setup is repaired after the slew and capacitance repair, and the detailed placer legalizes both
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# port, tie and repair cells join the supply nets, which the flow leaves to a later stage
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl
# the outline is sized for 53% start, so the placer spreads to a little above that
export PLACE_DENSITY = 0.62
# port buffers are placed at the pins so that partition ports see one known driver
export DONT_BUFFER_PORTS = 0

# clock tree
# sram clock pins leave the net while the tree is built and join it after, where their write data is clocked
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
# repair waits for the hook, which reads the SDC again so that port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
# the flow unsets SDC_FILE before the tree stage, so the hook finds the SDC under a name of its own
export PROJECT_SDC = $(SDC_FILE)
# the tree in LVT, from x4 to x12 buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# global route
# scan_out pins take a buffer at each chain end, so that a port register never drives the scan wire too
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/scan_out_buffers.tcl
# the port budgets are read again on the global routes before a last repair
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
# routed slews reached 13% over the Liberty limit where global route had met it, so slew is repaired with a 20% margin
export SLEW_MARGIN = 20

# timing repair
# The resizer reads both margins in the Liberty time unit, which is ps in ASAP7. Detailed routing and
# extraction took up to 15 ps of setup slack from the global routes, so setup repair aims 15 ps above zero.
# Hold lost up to 5 ps the same way and reads 4 to 6 ps worse again in flat timing than inside the
# partition alone, so hold repair aims 10 ps above zero (specification, section Sizes and margins).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
# every failing endpoint is repaired, not only the worst
export TNS_END_PERCENT = 100

# reports
# the stock reports can run without end on a gated clock, and flow/scripts/report_stage.tcl writes the figures
export SKIP_REPORT_METRICS = 1
