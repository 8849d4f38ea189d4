# Power intent of granadilla_rab: always-on ports and control around a switched datapath

# Domains
create_power_domain PD_AO -elements {.}
create_power_domain PD_SW -elements {u_switched}

# Supplies
# VDD_SW is switched by the chip outside the block, so it enters as a supply port and the block holds no switch.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD -domain PD_AO
create_supply_net VSS -domain PD_AO
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AO -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Isolation of the switched outputs
# The clamps are kit AND cells instantiated in the always-on RTL (instances u_iso_*), placed at the parent and
# supplied by VDD, so this strategy records them and no tool inserts more. switched_isolate_n is low while the
# domain is isolated, and every clamp then gives 0.
set_isolation iso_switched_outputs \
    -domain PD_SW \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_signal switched_isolate_n \
    -isolation_sense low \
    -location parent

use_interface_cell iso_switched_clamp \
    -domain PD_SW \
    -strategy iso_switched_outputs \
    -lib_cells {AND2x2_ASAP7_75t_R}
