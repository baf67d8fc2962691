# hold
# The input ports' least delays already take off the tap spread and the
# variation of both clock subtrees, which the registers behind them kept as
# 30 ps of extra hold margin in grade 1000.
set boundary_hold_margin 0.0
