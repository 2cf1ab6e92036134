# LOW-POWER BUILD
# The lockstep runs of the low-power build simulate on CHECK_THREADS threads.
four_state_sim_threads = $(call four_state_sim,$(1),$(2),$(3) --threads $(CHECK_THREADS))
