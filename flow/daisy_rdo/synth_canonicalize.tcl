# Top canonicalization

# Drop the queue depth from the hardened lane instances, which are built with the default.
# The netlist reader of the later stages takes no parameters on a macro instance.
setparam -unset SE_QUEUE_DEPTH t:rdo_lane

# Map the register arrays to flip-flops before synthesis widens them, so that every register keeps its RTL name
memory_collect
memory_map
