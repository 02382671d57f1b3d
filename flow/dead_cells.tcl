# Removal of unused copies
#
# A copied cell (clone_*) to which no load was moved drives nothing, and one
# of its inputs may be left open. The tree builder left such a copy of the
# host clock mux. Each copy whose outputs reach no pin and no port goes,
# with its output nets.

proc remove_dead_copies {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clone_* [$inst getName]]} continue
    set used 0
    set dead_nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      } else {
        lappend dead_nets $net
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach net $dead_nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "unused copies removed: $removed"
  return $removed
}
