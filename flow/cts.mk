# SLVT tree buffers, and clock gates sixteen to a leaf of their own tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 16 \
	-macro_clustering_max_diameter 60 \
	-buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
