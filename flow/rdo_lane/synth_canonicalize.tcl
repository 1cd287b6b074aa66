# Lane memories

# Map the register arrays to flip-flops before synthesis widens them.
# Widening packs several words into one row (current_level by 8, the queue entries by 8), and the flip-flops then
# take the names of other words, so the final netlist no longer pairs with the RTL by register name.
memory_collect
memory_map
