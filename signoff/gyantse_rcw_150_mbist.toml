# Power and IR of the 150 MHz layout in a whole MBIST run: the base configuration's files and
# settings with the bench's MBIST run as the workload, windowed on the run itself
include = "signoff/gyantse_rcw_common.toml"
name = "gyantse_rcw_150-mbist"
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
