# Top power grid

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
source flow/common/setup.tcl
read_db $build/floorplan.odb

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and a mesh on M8 and M9, whose straps are the pins. The M9
# pairs stand at half the bump pitch of 50.4 um, so every bump pad lands on a strap of its own rail.
# The M6 and M7 pads of the via stacks from M5 to M8 are as tall as the M8 straps above them, and
# the kit's deck allows no M6 shape taller than 640 nm. The M8 straps are therefore 0.64 um wide in
# pairs every 3.6 um, where 8 rows of cuts make pads of 0.60 um and the cuts per area are nearly
# those of 2.0 um straps every 10.8 um.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.64 -spacing 1.16 -pitch 3.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 1.6 -pitch 25.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the stacks 0.078 um apart, which meets the cut spacing of V5 to V7 and keeps
# every pad width and height off the even multiples of 64 nm that the deck bars on M6 and M7
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the tiles' M5 straps from the M8 mesh
define_pdn_grid -name tiles -macro -cells kva_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

# Cross the SRAMs' M4 supply pins with M5 straps and reach them from the M8 mesh. The halo above
# and below an SRAM is one row, less than the 0.54 um by which the floorplan cuts the rows there,
# so the core's straps still reach the rails of the rows next to it.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {2.16 0.27 2.16 0.27}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}
pdngen

# Save the grid
write_db $build/pdn.odb
write_def $build/pdn.def
progress "pdn: wrote $build/pdn.odb"
