# outputs whose cone the change alters besides the new registers' own: ID reads 0x5242_0101
# (bit 0) and STATUS gains IDLE (bit 3); equivalence with the resynthesized netlist proves the list
ahb_hrdata[0]
ahb_hrdata[3]
# register inputs that the change drives anew: the snapshot owed is cleared only in the first
# cycle of the crossing's hold
u_ctu.snap_pending$_SDFFE_PP0P_/D
