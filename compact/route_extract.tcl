read_db $::env(ROUTE_ODB)

# The technology LEF gives the cuts no resistance, so they take the kit's figures from its
# estimate settings, as the sign-off extraction does.
set tech [ord::get_db_tech]
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rules] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rules

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_SPEF)
