# Lane instance parameters

# Drop the queue depth from the hardened lane instances, which are built with the default.
# The netlist reader of the later stages takes no parameters on a macro instance.
setparam -unset SE_QUEUE_DEPTH t:rdo_lane
