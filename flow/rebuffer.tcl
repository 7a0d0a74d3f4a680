# HFU rebuffer chains

# Take out every chain of at least this many rebuffer cells, each the only load of the one before
# The setup repair can string rebuffers on a path that is not critical at the time, and a later path then fails
# through them: 21 sg13g2_buf_2 in series between two xor gates of the accumulator's count after the clock tree's
# repair, 2.4 ns of the worst path at global routing (run 16c). The caller reroutes the changed nets.
proc remove_rebuffer_chains {shortest} {
  set next [dict create]
  set follows [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    foreach term [$instance getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        dict set next $name [lindex $loads 0]
        dict set follows [lindex $loads 0] 1
      }
    }
  }

  # Follow each chain from its first cell
  set names {}
  set chains 0
  dict for {first -} $next {
    if {[dict exists $follows $first]} {
      continue
    }
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      lappend names {*}$chain
      incr chains
    }
  }

  # Never call remove_buffers without names, since it then removes every buffer
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  report_line [format "rebuffer chains removed: %d, %d cells" $chains [llength $names]]
}
