# Strings of buffers that the setup repair leaves on a path are removed, so that the repair can buffer the wire again.
# repair_timing's buffer move can string dozens of sg13g2_buf_1 (named rebuffer*) one after another, each driving the
# next over 20 to 30 um. In run 012's clean placement the worst path (slot_table/age_enabled to route_valid[9]) ran
# through 32 of them, about 3.2 ns. Removing the two strings of 4 or more (36 cells) and repairing again took placed
# setup from -0.268 to -0.066 ns (TNS -2.2 to -0.7 ns) in a trial on that database.

# remove every string of at least min_length rebuffer cells, each the only load of the one before; returns the count
proc rtr_unchain_buffers { min_length } {
  set block [ord::get_db_block]
  set is_rebuffer { { inst } { string match {*rebuffer*} [$inst getName] } }
  set names {}
  set strings 0
  foreach inst [$block getInsts] {
    if { ![apply $is_rebuffer $inst] } {
      continue
    }
    # start only at the head of a string: the input is not driven by a rebuffer cell that has no other load
    set input [[$inst findITerm A] getNet]
    set head 1
    if { [llength [$input getITerms]] == 2 } {
      foreach iterm [$input getITerms] {
        if { [$iterm isOutputSignal] && [apply $is_rebuffer [$iterm getInst]] } {
          set head 0
        }
      }
    }
    if { !$head } {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [$iterm getInst]
        }
      }
      if { [llength $loads] != 1 || ![apply $is_rebuffer [lindex $loads 0]] } {
        break
      }
      set current [lindex $loads 0]
      lappend chain $current
    }
    if { [llength $chain] >= $min_length } {
      incr strings
      foreach cell $chain {
        lappend names [$cell getName]
      }
    }
  }
  # remove_buffers with no cells strips every buffer, so the cells go by object and the count is held. In pass p22 the
  # names of 22 cells under g_fabric[2] matched nothing, and the call removed 19,219 buffers, the reset trees among them.
  set cells {}
  foreach name $names {
    set cell [sta::find_instance $name]
    if { $cell eq "NULL" || $cell eq "" || [sta::sta_to_db_inst $cell] ne [$block findInst $name] } {
      utl::warn FLW 774 "rebuffer cell $name not found in the timing network, left in place"
      continue
    }
    lappend cells $cell
  }
  if { [llength $cells] } {
    set before [llength [$block getInsts]]
    remove_buffers {*}$cells
    set removed [expr { $before - [llength [$block getInsts]] }]
    if { $removed != [llength $cells] } {
      utl::error FLW 775 "remove_buffers took $removed cells for [llength $cells] rebuffer cells"
    }
  }
  utl::info FLW 768 "[llength $cells] rebuffer cells removed in $strings strings of $min_length or more"
  return [llength $cells]
}
