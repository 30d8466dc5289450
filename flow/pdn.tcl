# Power grid: rails on M1 and M2, straps on M7, mesh on M8 and M9
source flow/settings.tcl
load_stage $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps cross every rail and every macro, so one strap set feeds both. At a
# pitch of 5.4 um each 8 um row piece in a macro channel still gets a strap of each
# net. Their vias pass V6, whose cuts need 0.078 um of pitch, and the M8 to M9 arrays
# need 0.114. The M9 straps, which carry the block pins, stand 21.6 um apart, well
# under the 60 um at which the static drop stays below 3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $mesh_offset_m8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $mesh_offset_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The fakeram supply pins run east-west on M4 across the whole macro, and the core
# grid's M7 straps pass over it, so vias from M4 to M7 are all that it needs.
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch 0.078

file delete -force $build/reports/pdn_failed_vias.txt
pdngen -failed_via_report $build/reports/pdn_failed_vias.txt

stage_done 2_2_pdn
