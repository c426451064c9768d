upf_version 2.1

# supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# The chip's power manager switches VDD_SW outside the block, so the node has
# no switch cell of its own.
create_supply_set SS_ALWAYS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_BANKS -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_ALWAYS_ON}
create_power_domain PD_BANKS -elements {u_bank0 u_bank1 u_bank2 u_bank3} -supply {primary SS_BANKS}

add_power_state SS_BANKS -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state SS_BANKS -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}
add_power_state SS_ALWAYS_ON -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}

# Isolation of every bank output is already in the RTL: the hnsf_bank_clamp
# instances u_clamp0 to u_clamp3, in the always-on domain, AND each output with
# the inverted clamp enable that each wrapper holds in a flop of its own, and
# scan_en also opens them for shift with the banks powered. The strategies
# describe those clamps, and no tool is to insert isolation cells for them.
set_isolation ISO_BANK0 -domain PD_BANKS -elements {u_bank0} -applies_to outputs \
  -isolation_supply SS_ALWAYS_ON -clamp_value 0 \
  -isolation_signal u_clamp0/clamp_en -isolation_sense high \
  -location parent
set_isolation ISO_BANK1 -domain PD_BANKS -elements {u_bank1} -applies_to outputs \
  -isolation_supply SS_ALWAYS_ON -clamp_value 0 \
  -isolation_signal u_clamp1/clamp_en -isolation_sense high \
  -location parent
set_isolation ISO_BANK2 -domain PD_BANKS -elements {u_bank2} -applies_to outputs \
  -isolation_supply SS_ALWAYS_ON -clamp_value 0 \
  -isolation_signal u_clamp2/clamp_en -isolation_sense high \
  -location parent
set_isolation ISO_BANK3 -domain PD_BANKS -elements {u_bank3} -applies_to outputs \
  -isolation_supply SS_ALWAYS_ON -clamp_value 0 \
  -isolation_signal u_clamp3/clamp_en -isolation_sense high \
  -location parent

# Inputs of the banks need no isolation, since the always-on side drives them.
# The banks come out of power-up held in reset by bank_rst_n.
