# Register array names

# Map register arrays to flip-flops before synthesis widens them. Each word
# then keeps its RTL name (tap_i[3][5], not tap_i[0][29]), as the comparison
# with the RTL expects.
memory_collect
memory_map
