# CRC partition clock tree

# Cluster the 32 result flops in two leaves by the south pins. The top balances its own registers to
# this insertion delay, so the tree stays shallow.
lappend cts_options -sink_clustering_size 16 -sink_clustering_max_diameter 30
