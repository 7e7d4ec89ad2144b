# Scan flip-flops

# Swap every flip-flop for its scan twin. This runs before the power grid,
# because scan_replace crashes once the grid is built.
scan_replace
