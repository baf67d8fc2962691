# Spurfowl-ECC

## Tests

`make test` runs what CI runs and ends with a count of passed and failed parts:

- the lock, design, bench, coverage and mutant checks of the sign-off command on the top,
- the lane through synthesis, floorplan, power grid and placement, with the checks of the placed design (no unconstrained endpoint, no constraint that matches nothing, legal macros and connected supplies),
- the equivalence of the placed lane netlist with its RTL,
- the frame unit through placement, with the same checks, and the partitions' timing views,
- the early sign-off of every level, on the placed partitions and on the synthesized top with the partitions' views,
- the project's own checks of synthesized size and of the floorplan.

The sign-off command `signoff` is a tool the project needs, beside the synthesis, layout, simulation and equivalence tools named in tools/README.rst. `.ci/run` installs the remaining packages and runs `make test`. A run takes about 10 minutes with 4 threads a tool.
