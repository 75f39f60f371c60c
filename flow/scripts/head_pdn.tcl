# Head power grid: M1/M2 rails, M5 and M6 straps, pins on M6

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M6 straps are the block's supply pins. The top reaches them from M7 with
# add_pdn_connect only, so they run across the full core width.
define_pdn_grid -name head_grid -pins M6
add_pdn_stripe -grid head_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid head_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid head_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid head_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Vias
add_pdn_connect -grid head_grid -layers {M1 M2}
add_pdn_connect -grid head_grid -layers {M2 M5}
add_pdn_connect -grid head_grid -layers {M5 M6}
