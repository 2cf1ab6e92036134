# CLOCK TREE OF THE LOW-POWER BUILD
# The tree builder takes the leaves' cells, the slew aim at the registers and
# the skew limit as options that the flow's variables do not reach. CTS_ARGS
# replaces the flow's arguments, so the cluster size and buffer list are
# given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {$(CTS_BUF_LIST)} \
    -sink_clustering_buffer {$(CTS_LEAF_BUF_LIST)} -max_slew $(CLOCK_SLEW_AIM) -max_skew $(CLOCK_SKEW_AIM)
