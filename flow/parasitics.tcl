# PARASITICS
# A routed stage is extracted once with the platform's rules and the SPEF is
# kept beside its database; an earlier stage is estimated from placement.
set spef $build/$stage.spef
# A SPEF older than its database is extracted again.
if {[file exists $spef] && [file mtime $spef] < [file mtime $build/$stage.odb]} { file delete $spef }
if {[regexp {^[56]_} $stage] && ![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef $spef
}
if {[file exists $spef]} {
  foreach corner $::corners { read_spef -corner $corner $spef }
} else {
  estimate_parasitics -placement
}
