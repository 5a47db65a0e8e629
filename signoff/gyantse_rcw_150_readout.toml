# Power and IR of the 150 MHz layout while the Doppler engine reads the cube out: the base
# configuration's files and settings with the workload run's read-back of all 2,048 frames as the
# window, first request accepted at edge 16485 to last response at edge 18536, no sample traffic
include = "signoff/gyantse_rcw_common.toml"
name = "gyantse_rcw_150-readout"
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
workload = "test=workload"
from_ns = 109921
to_ns = 123605
