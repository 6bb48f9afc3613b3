# Synthesis hook: map the RTL's register arrays to word registers
# The flow's synthesis merges the words of an array that is read and written
# whole (a delay line, say) into one wide word before mapping it, so its
# flops are named after that word (stage[0][0] to stage[0][111]) and lose the
# RTL's element names (stage[7][13]). Mapping the arrays here, before any
# memory optimisation, names every flop after its element and bit.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
