# Tree builder options of the clock trial (fragment for the project Makefile)

# Those that only the router's own tree builder takes are the slew and skew
# bounds, no inverters and no gate clones; the rest are OpenROAD's.
CLOCK_TRIAL_TREE_OPTIONS = -buf_list {sg13g2_buf_2 sg13g2_buf_4} -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_size 7 -sink_clustering_max_diameter 120 -distance_between_buffers 500 \
  -no_insertion_delay -repair_clock_nets -max_slew 0.15 -no_inverters -no_gate_clones -max_skew 0 -may_skew 0
