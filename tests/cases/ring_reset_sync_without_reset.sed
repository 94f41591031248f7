# ties RESETN of both ring reset synchronizer flops high in the top's netlist
# (check_reset_x.py --edit dir_top=FILE), so that the ring logic never sees a
# reset and ring_out_valid must be found unknown
/^ *DFFASRHQN[A-Za-z0-9_]* *\\u_ring_reset_sync\.stage[12]/,/;$/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
