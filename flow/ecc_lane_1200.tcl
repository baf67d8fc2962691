# floorplan
# The pins stand exactly where grade 1000 placed them, since the pin placer
# would place them anew for this grade's netlist.
set pin_reference build/ecc_lane/floorplan.def

# hold
# The input ports' least delays already take off the tap spread and the
# variation of both clock subtrees, which the registers behind them kept as
# 30 ps of extra hold margin in grade 1000.
set boundary_hold_margin 0.0

# clock
# The lane pads its tree to the frame unit's, which flat timing read at
# 357.0 ps at SS on this grade's layout, and which a lane's own report gives
# 5.3 ps more than flat timing does.
set clock_pad_target 362.0

# power
# At this grade's power the syndrome memories took the worst drop, 0.68% on
# VDD at u_col_syn1 against the 0.6% allowed, while no standard cell passed
# 0.46%. Their own M5 straps stand at two thirds of the pitch.
set memory_straps {fakeram7_64x28 0.312 1.2}

# route
# The router ran a signal jog along the clock pin's track 0.6 um east of the
# pin, inside the opening that the reserved stripe leaves for the top. The
# lane's own signals keep out of the opening beyond 0.25 um of the pin.
set clock_track_clearance 0.25
