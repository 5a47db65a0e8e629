# Sign-off configuration of gyantse_rcw, 150 MHz grade (core_clk 6.667 ns, axi_clk 13.334 ns in func)
include = "signoff/gyantse_rcw_common.toml"
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The workload run (full-rate writes with a read in every free cycle) is the functional peak
[power]
workload = "test=workload"
