# Even out the tree with the SRAM clock pins hung on it
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SINK_SLEW)
