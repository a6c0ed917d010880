# OpenROAD's netlist reader takes no parameters on an instance, and the
# partitions' abstracts have none, so the black boxes lose theirs. The
# partitions are instantiated with their defaults, which their own runs use.
setparam -unset CMAC_ENGINES t:eq_lane
