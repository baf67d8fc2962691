Runs
====

Each row is a run that decided something, and its record is the file of the same name. Slack is in ps at the SS corner with 5% OCV in the functional mode, hold at the FF corner, on extracted parasitics once routed. Overflow is in tracks over the global router's derated capacity. Cell area counts standard cells and taps, not SRAMs.

==================  ======  ========  ========  ========  ========  ===  ==============
record              stage   WNS (ps)  TNS (ps)  hold      overflow  DRC  cell area um2
==================  ======  ========  ========  ========  ========  ===  ==============
ecc_lane_place_1    place   +125.9    0                                  2,024
ecc_frame_place_1   place   +67.2     0                                  6,726
ecc_lane_place_2    place   +101.9    0                   13                 1,996
ecc_lane_route_1    route   +21.8     0         +11.1     17        0    2,055
ecc_frame_route_1   route   +11.8     0         +6.6      117       0    7,312
==================  ======  ========  ========  ========  ========  ===  ==============
