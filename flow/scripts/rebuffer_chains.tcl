# REBUFFER CHAINS
# Setup repair strings rebuffer cells one behind another on side paths, up to 33 in a row, and
# then gives up on them. Removing each rebuffer driven by another gets past them.
proc chained_rebuffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
          lappend names [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc remove_chained_rebuffers {round} {
  set chained [chained_rebuffers]
  puts "rebuffer_chains: $round removes [llength $chained] chained rebuffers"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
