# Power intent of gyantse_rcw: an always-on domain at the top and a switched core.
# VDD_CUBE is switched by the chip's power manager outside the block, so the
# block contains no power switch and takes both supplies as ports. The isolation
# cells already exist in the RTL as the rcw_clamp instances of u_iso, those of
# the scan outputs included, and layout adds none.

upf_version 2.1

# Supplies
create_supply_port VDD_AO -direction in
create_supply_port VDD_CUBE -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_CUBE
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_CUBE -ports VDD_CUBE
connect_supply_net VSS -ports VSS

create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_CUBE -function {power VDD_CUBE} -function {ground VSS}

# Domains: the top scope with u_ao and u_iso always on, u_cube with its banks switched.
# Spare cells stand at the top level, so the switched ones (spare_cube_*) are named
# by pattern, and the always-on ones (spare_ao_*) fall in the top scope.
create_power_domain PD_AO -include_scope -supply {primary SS_AO}
create_power_domain PD_CUBE \
  -elements [concat u_cube [find_objects . -pattern spare_cube_* -object_type inst]] \
  -supply {primary SS_CUBE}

# Supply and domain states
add_power_state SS_AO \
  -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}

add_power_state SS_CUBE \
  -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_AO \
  -state RUN {-logic_expr {SS_AO == ON}}

add_power_state PD_CUBE \
  -state RUN {-logic_expr {SS_CUBE == ON}} \
  -state PARKED {-logic_expr {SS_CUBE == OFF}}

# Existing clamps, one AND gate on VDD_AO for each output bit of u_cube
set cube_clamps {}

foreach port {rfft_ready dop_req_ready dop_rsp_valid cube_idle} {
  lappend cube_clamps [list u_iso/u_clamp_$port/gen_low/u_cell u_cube/$port]
}

for {set bit_index 0} {$bit_index < 192} {incr bit_index} {
  lappend cube_clamps [list u_iso/gen_dop_rsp_data\[$bit_index\]/u_clamp/gen_low/u_cell u_cube/dop_rsp_data\[$bit_index\]]
}

# Two bits for each of the TRUNC_STEPS + 3 event classes, at TRUNC_STEPS = 4
set event_bits 14

for {set bit_index 0} {$bit_index < $event_bits} {incr bit_index} {
  lappend cube_clamps [list u_iso/gen_event_increment\[$bit_index\]/u_clamp/gen_low/u_cell u_cube/event_increment\[$bit_index\]]
}

# Memory self-test status and results: single bits, then the first failure's row, bank
# and element and the failure count
foreach port {mbist_ready mbist_busy mbist_done mbist_first_background mbist_first_valid} {
  lappend cube_clamps [list u_iso/u_clamp_$port/gen_low/u_cell u_cube/$port]
}

foreach {port width} {mbist_first_row 9 mbist_first_bank 4 mbist_first_element 3 mbist_fail_count 16} {
  for {set bit_index 0} {$bit_index < $width} {incr bit_index} {
    lappend cube_clamps [list u_iso/gen_$port\[$bit_index\]/u_clamp/gen_low/u_cell u_cube/$port\[$bit_index\]]
  }
}

# Scan outputs of the PD_CUBE chains 1 to 15, at SCAN_CHAINS = 16
set scan_chains 16

for {set chain 1} {$chain < $scan_chains} {incr chain} {
  lappend cube_clamps [list u_iso/gen_scan_out\[$chain\]/u_clamp/gen_low/u_cell u_cube/scan_out\[$chain\]]
}

# Isolation: clamp 0 on VDD_AO while u_ao's isolate is high
set_isolation iso_cube_outputs \
  -domain PD_CUBE \
  -applies_to outputs \
  -isolation_supply_set SS_AO \
  -isolation_signal u_ao/isolate \
  -isolation_sense high \
  -clamp_value 0 \
  -location parent \
  -instance $cube_clamps

# Inputs of PD_CUBE come from VDD_AO, which is on whenever VDD_CUBE is
set_isolation iso_cube_inputs \
  -domain PD_CUBE \
  -applies_to inputs \
  -no_isolation

# Both supplies have the same voltage
set_level_shifter ls_cube \
  -domain PD_CUBE \
  -applies_to both \
  -no_shift
