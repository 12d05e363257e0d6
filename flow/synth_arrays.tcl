# Arrays become registers under their RTL names

# Left as memories, the ring's delay lines are packed into one wide word
# (opt_mem_widen) and read-address registers move into the read ports
# (memory_dff). About 2,800 registers on each side then lose their names, and
# the sign-off rtl check can no longer pair them with the RTL.
memory_collect
memory_map
