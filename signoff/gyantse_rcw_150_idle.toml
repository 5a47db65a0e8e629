# Power and IR of the 150 MHz layout while idle: clocks running, port enabled, no sample, read or
# MBIST traffic. The window is the longest such stretch of the bench, edges 543 to 1199 of the axi
# run up to its end, which holds 94 AXI accesses (7 counter clears, 12 CONFIG writes, 75 reads)
include = "signoff/gyantse_rcw_common.toml"
name = "gyantse_rcw_150-idle"
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
workload = "test=axi"
from_ns = 3620
to_ns = 8001
