# Sign-off configuration of gyantse_rcw as built from the frozen design (release 1.1's layout)
include = "signoff/gyantse_rcw_common.toml"
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
