# floorplan
# The pins stand exactly where grade 1000 placed them, since the pin placer
# would place them anew for this grade's netlist.
set pin_reference build/ecc_frame/floorplan.def

# hold
# The input ports' least delays already take off the tap spread and the
# variation of both clock subtrees, which the registers behind them kept as
# 30 ps of extra hold margin in grade 1000.
set boundary_hold_margin 0.0

# route
# As in the lane, the frame unit's signals keep out of the clock pin's
# opening in the centre stripe beyond 0.25 um of the pin, where one ran.
set clock_track_clearance 0.25

# eco
# A hold cell left from the clock stage on the syn0_addr output took the port
# 3 ps past its 280 ps share once routed. The routed repair may take such
# cells out, and hold repair puts back those still needed.
set eco_buffer_removal 1
