# Bad case of flow/check_net_connect.py: the tie cell of the BIST tie net of
# SRAM a0_s0 moves 50 um to the right, off the wire that joins it to the
# SRAM's four pins. The check must fail with the tie's pin in a group of its
# own. Run on the loaded database, with odb and block given.
tie = block.findInst("u_core/u_pass/u_cube/u_sram_a0_s0/_3__17")
if tie is None:
    raise SystemExit("net_tie_moved: no tie cell u_core/u_pass/u_cube/u_sram_a0_s0/_3__17")
x, y = tie.getLocation()
tie.setLocation(x + 50000, y)
