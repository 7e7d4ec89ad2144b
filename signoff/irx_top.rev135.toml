# 135 MHz revision, the frozen database
[files]
synth = "build/irx_top/synth.v"
odb = "build/irx_top/final.odb"
gds = "build/irx_top/final.gds"
