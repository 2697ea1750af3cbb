# ============================================================================
# wire_rc.tcl : wire RC for estimates, measured against extraction
# ============================================================================

# Signal wires, in kohm and fF per um of Steiner length. The platform's
# figures are per um of drawn wire and leave out the vias, which carry half
# of a routed net's resistance here, and the router's detours, so placement
# read the worst paths about 110 ps faster than extraction. These were fitted
# to the worst core_clk paths of a routed block.
set_wire_rc -signal -resistance 0.0523 -capacitance 0.2100

# Clock wires, on the M5 and M6 trunks that carry the tree
set_wire_rc -clock -h_resistance 0.0120 -h_capacitance 0.1800 -v_resistance 0.0191 -v_capacitance 0.1700
