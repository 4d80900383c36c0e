foreach library [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(LANE_LEVEL_DB)
read_spef $::env(LANE_LEVEL_SPEF)

# NETLIST AND DELAYS

set out $::env(LANE_OUT)
write_verilog $out/layout.v
write_sdf -no_timestamp -no_version -digits 4 $out/layout.sdf
puts "views written to $out"
