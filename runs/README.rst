Runs
====

Each row is a run that decided something, and its record is the file of the same name. Slack is in ps at the SS corner with 5% OCV in the functional mode, hold at the FF corner. Cell area counts standard cells and taps, not SRAMs.

==================  ======  ========  ========  ====  ========  ===  ==============
record              stage   WNS (ps)  TNS (ps)  hold  overflow  DRC  cell area um2
==================  ======  ========  ========  ====  ========  ===  ==============
ecc_lane_place_1    place   +125.9    0                              2,024
ecc_frame_place_1   place   +67.2     0                              6,726
==================  ======  ========  ========  ====  ========  ===  ==============
