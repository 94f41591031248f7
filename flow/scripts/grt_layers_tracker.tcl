# global-route capacity of the tracker
# With the platform's flat adjustment of 0.25, global routing used 55% of M2, 47% of M3, 38% of M4 and 14%
# of M5, and detailed routing of run 4 still had 3,306 markers after two and a half iterations (75 minutes
# on 4 threads). M2 holds the pin access of the queue multiplexers, so global routes are moved up: less of
# M2 and M3 is offered to them and more of M4 and M5. The adjustment is set before global routing, not in
# FASTROUTE_TCL, because the floorplan stage stores that one in the database and placement reads it too.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
