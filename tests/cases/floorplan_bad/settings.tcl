set tap_distance 40.0
define_pdn_grid -name core -voltage_domains CORE -pins M6
set_routing_layers -signal M1-M8 -clock M4-M8
tapcell -distance $tap_distance -tapcell_master TAPCELL_WITH_FILLER_ASAP7_75t_R
