# Sourced ahead of the cluster's repairs: repeaters and sizes may spend area
# for speed, since the south half of the cluster is mostly free.
set_opt_config -area_per_period 20
