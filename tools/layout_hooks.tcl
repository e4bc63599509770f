# laypnr options for the layout stages

# Build the latency set on a clock pin as skew, which puts the SRAM clock pins ahead of the registers
set clock_tree_options {-latency_as_skew}
