# Result valid register without reset
# Applied to result_regs.sv by the reset X check. Deleting the clear of
# valid_q from the reset branch leaves res_valid unknown from the release of
# rst_n until the first io_clk edge after the io domain leaves reset, which
# the check must report as an X on res_valid.
/if (!rst_n) begin/,/end else/{
  /valid_q <= 1'b0;/d
}
