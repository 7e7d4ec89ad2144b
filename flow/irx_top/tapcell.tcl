# Rows around the strips

# Cut the rows around the strips with 2.5 um to spare above and below. The
# SRAM's N-well reaches 0.225 um past its pin edge, and a flipped row's N-well
# 0.39 um below the row, so a row closer than 1.8 + 0.225 + 0.39 um can bring
# the two N-wells within the kit's 1.8 um to another net (NW.b1).
cut_rows -halo_width_x 2.4 -halo_width_y 2.5
