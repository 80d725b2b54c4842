# Clock-tree stage of the release 1.8 speed grade: release 1.6's stage with
# the leaf clusters filled to 28 registers

# On release 1.7's placement the tree's own choice of cluster size took 925
# buffers, 210 more than on release 1.6's, and most of the difference toggles
# on every cycle ahead of the clock gates. Fuller leaf clusters take the
# always-on part of the tree back down at about the same skew.
set_cts_config -sink_clustering_size 28

source [file join [file dirname [info script]] .. compact cts.tcl]
