# PARASITICS
# A routed stage is extracted once for each loaded corner with the kit's own
# rules (max at ss, nom at tt, min at ff) and the kit's cut resistances, and
# the SPEF is kept beside its database; an earlier stage is estimated from
# placement. The platform's single rule file read the routed flag nets about
# 1.5 ns faster at ss than these rules do (run B6), so the repairs missed them.
set corner_rules {slow max typical nom fast min}
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

if {[regexp {^[56]_} $stage]} {
  set missing 0
  foreach corner $::corners {
    if {![file exists $build/${stage}_$corner.spef] || [file mtime $build/${stage}_$corner.spef] < [file mtime $build/$stage.odb]} { incr missing }
  }
  # The extractor keeps one process corner a session.
  if {$missing > 1} { error "parasitics: $missing corners of $stage to extract, one a session" }
  foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach corner $::corners {
    set spef $build/${stage}_$corner.spef
    # A SPEF older than its database is extracted again.
    if {[file exists $spef] && [file mtime $spef] < [file mtime $build/$stage.odb]} { file delete $spef }
    if {![file exists $spef]} {
      set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      # Written under a name of this session first, so that two sessions on
      # one stage never read a half-written file.
      write_spef $spef.[pid]
      file rename -force $spef.[pid] $spef
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
