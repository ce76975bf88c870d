# Power grid for alwar_rx

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Power is carried on TopMetal2 from the ring, which the core supply pads feed. TopMetal1
# straps are kept narrow because the top's signals route on that layer too.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
# The VDD ring goes inside the VSS ring. pdngen stops a strap 2 um short of any pad connection
# that it overlaps only in part, even on its own net, and the inner ring's pad connections cross
# the outer ring. So at the west and east pads the inner net's straps reach their ring far more
# often, and VDD, which feeds the partitions, needs that more. The rings are 5 um apart, since
# the kit wants that much beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 6.0 -connect_to_pads -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
# TopMetal2 carries no signal. Its straps are 12 um at 40 um rather than wider and fewer, because
# a strap reaches the ring only where it clears the pad connections, and 20 um straps at 60 um
# reached it at 9 of 66 VDD ends. The straps cover 60% of TopMetal2, against 67% before.
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 40.0 -offset 14.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories
# Their supply pins run upright on Metal4 along the pin edge. Metal5 straps cross them and
# meet the core's TopMetal1 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Partitions
# A partition's supply pins are its own TopMetal1 straps, which the top's TopMetal2 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rx_channel} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
