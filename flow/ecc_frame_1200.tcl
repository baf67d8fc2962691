# floorplan
# The pins stand exactly where grade 1000 placed them, since the pin placer
# would place them anew for this grade's netlist.
set pin_reference build/ecc_frame/floorplan.def

# hold
# The input ports' least delays already take off the tap spread and the
# variation of both clock subtrees, which the registers behind them kept as
# 30 ps of extra hold margin in grade 1000.
set boundary_hold_margin 0.0
