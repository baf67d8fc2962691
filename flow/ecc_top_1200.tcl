# clock
# Each partition's own tree at this grade, from its clock pin to the mean of
# its registers, midway between early and late: the partitions' own reports
# with the offsets that flat timing found against them in grade 1000 (lane
# +2.8 ps at SS and +1.8 ps at FF, frame unit -21.6 ps and -7.3 ps).
set partition_insertion {
  ecc_lane {ss 285.3 ff 150.5}
  ecc_frame {ss 289.9 ff 159.3}
}
