# sourced after global placement (post_global_place.tcl), so that chains
# follow the placement. ORFS sources hooks inside a proc, so the procs below
# share state through ::scan.

set ::scan(block) [ord::get_db_block]
set ::scan(db) [ord::get_db]
set ::scan(chains) 10
set ::scan(clock_ports) {core_clk pclk fab*_clk_in}
set ::scan(test_clock) core_clk
set ::scan(sync_names) [list {(^|[./])stage1(\[[0-9]+\])?\$}]
foreach variable {SCAN_CHAINS SCAN_CLOCK_PORTS SCAN_TEST_CLOCK SCAN_SYNC_NAMES} key {chains clock_ports test_clock sync_names} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    set ::scan($key) $::env($variable)
  }
}

proc scan_master { name } {
  set master [$::scan(db) findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 720 "cell $name is not in the loaded libraries"
  }
  return $master
}

proc scan_is_flop { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# clock roots of a net: clock ports, or a flop whose output is a clock
# (the divider). Enable inputs of clock gates and mux selects are not
# followed. A latch output is an enable, never a root.
proc scan_clock_roots { net } {
  if { [info exists ::scan(roots,$net)] } {
    return $::scan(roots,$net)
  }
  set ::scan(roots,$net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    foreach pattern $::scan(clock_ports) {
      if { [string match $pattern [$bterm getName]] } {
        lappend roots [$bterm getName]
      }
    }
  }
  set driver [scan_driver $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [scan_is_flop $inst] } {
      lappend roots [$inst getName]
    } elseif { [regexp {^sg13g2_dl[hl]} $master] } {
      # latch output
    } else {
      if { [regexp {^sg13g2_s?lgcp} $master] } {
        set followed {CLK}
      } elseif { [regexp {^sg13g2_mux2} $master] } {
        set followed {A0 A1}
      } elseif { [regexp {^sg13g2_mux4} $master] } {
        set followed {A0 A1 A2 A3}
      } else {
        set followed {}
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            lappend followed [[$iterm getMTerm] getName]
          }
        }
      }
      foreach pin $followed {
        set input [scan_pin_net $inst $pin]
        if { $input != "NULL" } {
          lappend roots {*}[scan_clock_roots $input]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  set ::scan(roots,$net) $roots
  return $roots
}

# in shift every mux selects the test clock, so a flop belongs to the
# other root it reaches; the test clock is its domain only when alone.
proc scan_domain { inst } {
  set net [scan_pin_net $inst CLK]
  if { $net == "NULL" } {
    utl::error FLW 721 "[$inst getName] has no clock"
  }
  set roots [scan_clock_roots $net]
  set functional [lsearch -all -inline -not -exact $roots $::scan(test_clock)]
  if { [llength $functional] > 0 } {
    return [join $functional +]
  }
  if { [llength $roots] == 0 } {
    utl::error FLW 722 "[$inst getName]: clock net [$net getName] reaches no clock root"
  }
  return $::scan(test_clock)
}

# D through buffers, back to its source instance
proc scan_data_source { inst } {
  set net [scan_pin_net $inst D]
  while { $net != "NULL" } {
    if { [$net getBTermCount] > 0 } {
      return "port"
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return "none"
    }
    set source [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]] } {
      return $source
    }
    set net [scan_pin_net $source A]
  }
  return "none"
}

# a synchroniser's first stage: D tied (reset synchroniser), D straight
# from a flop of another domain, or a name that SCAN_SYNC_NAMES matches
# (regular expressions; stage1 of rtr_sync and rtr_reset_sync by default)
proc scan_is_first_stage { inst } {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::scan(sync_names) {
    if { [regexp -- $pattern $name] } {
      return 1
    }
  }
  set source [scan_data_source $inst]
  if { $source eq "port" || $source eq "none" } {
    return 0
  }
  set master [[$source getMaster] getName]
  if { [regexp {^sg13g2_tie} $master] } {
    return 1
  }
  if { [scan_is_flop $source] && $::scan(domain,$source) ne $::scan(domain,$inst) } {
    return 1
  }
  return 0
}

proc scan_all_first { flops } {
  foreach inst $flops {
    if { !$::scan(first,$inst) } {
      return 0
    }
  }
  return 1
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port_center { name } {
  set bterm [$::scan(block) findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 723 "port $name is missing"
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 736 "port $name is not placed"
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# nearest neighbour walk through flops from a start point
proc scan_walk { flops start } {
  set order {}
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}$::scan(xy,$inst)]
  }
  lassign $start x y
  while { [llength $left] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# a new cell next to a fenced flop joins its fence
proc scan_new_inst { master name near {companion ""} } {
  set inst [odb::dbInst_create $::scan(block) [scan_master $master] $name]
  if { $inst == "NULL" } {
    utl::error FLW 724 "could not create $name"
  }
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  if { $companion ne "" && [$companion getGroup] != "NULL" } {
    [$companion getGroup] addInst $inst
  }
  return $inst
}

proc scan_new_net { name } {
  set net [odb::dbNet_create $::scan(block) $name]
  if { $net == "NULL" } {
    utl::error FLW 725 "could not create net $name"
  }
  return $net
}

proc scan_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [scan_new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# net behind an input port's buffer; the buffer is added if missing
proc scan_port_input { name } {
  set bterm [$::scan(block) findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 726 "port $name is missing"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    if { [regexp {^sg13g2_buf} [[[$load getInst] getMaster] getName]] } {
      return [[[$load getInst] findITerm X] getNet]
    }
  }
  set buffer [scan_new_inst sg13g2_buf_2 "scan_port_buffer_[scan_clean $name]" [scan_port_center $name]]
  set inner [scan_new_net "scan_port_net_[scan_clean $name]"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  return $inner
}

proc scan_clean { name } {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc scan_remove_if_unused { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      if { [$net getITermCount] > 1 || [$net getBTermCount] > 0 } {
        return
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# flops and their domains
set flops {}
foreach inst [$::scan(block) getInsts] {
  if { ![scan_is_flop $inst] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_sdf} $master] } {
    utl::error FLW 727 "[$inst getName] ($master) is not a scan flip-flop; scan_replace.tcl must run first"
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 728 "[$inst getName] is not placed; stitching needs global placement"
  }
  lappend flops $inst
  set ::scan(xy,$inst) [scan_center $inst]
  set ::scan(domain,$inst) [scan_domain $inst]
}
if { [llength $flops] < $::scan(chains) } {
  utl::error FLW 729 "only [llength $flops] scan flip-flops for $::scan(chains) chains"
}
set first_stages 0
foreach inst $flops {
  set ::scan(first,$inst) [scan_is_first_stage $inst]
  incr first_stages $::scan(first,$inst)
}

set domain_count [dict create]
foreach inst $flops {
  dict incr domain_count $::scan(domain,$inst)
}
dict for {domain count} $domain_count {
  utl::info FLW 730 "scan domain $domain: $count flip-flops"
}
utl::info FLW 731 "synchroniser first stages: $first_stages"

# chain regions: strips across the edge that holds scan_in, in the pin order
set pins {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  lappend pins [list $chain {*}[scan_port_center "scan_in\[$chain\]"]]
}
set xs [lmap pin $pins { lindex $pin 1 }]
set ys [lmap pin $pins { lindex $pin 2 }]
set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
set axis [expr { $spread_x >= $spread_y ? 0 : 1 }]
set pins [lsort -integer -index [expr { $axis + 1 }] $pins]
set sorted [lsort -command [list apply {{axis a b} {
  set u [lindex $::scan(xy,$a) $axis]
  set v [lindex $::scan(xy,$b) $axis]
  expr { $u < $v ? -1 : ($u > $v ? 1 : 0) }
}} $axis] $flops]

set total [llength $sorted]
set start 0
for {set strip 0} {$strip < $::scan(chains)} {incr strip} {
  set end [expr { ($strip + 1) * $total / $::scan(chains) }]
  set chain [lindex $pins $strip 0]
  set region($chain) [lrange $sorted $start [expr { $end - 1 }]]
  set start $end
}

# a domain whose part in a region is nothing but first stages joins the
# nearest region that has other flops of that domain
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set groups($chain) [dict create]
  foreach inst $region($chain) {
    dict lappend groups($chain) $::scan(domain,$inst) $inst
  }
}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  dict for {domain members} $groups($chain) {
    if { ![scan_all_first $members] } {
      continue
    }
    lassign $::scan(xy,[lindex $members 0]) x y
    set target -1
    set best_distance inf
    for {set other 0} {$other < $::scan(chains)} {incr other} {
      if { $other == $chain || ![dict exists $groups($other) $domain] } {
        continue
      }
      foreach inst [dict get $groups($other) $domain] {
        if { $::scan(first,$inst) } {
          continue
        }
        lassign $::scan(xy,$inst) u v
        set distance [expr { abs($u - $x) + abs($v - $y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set target $other
        }
      }
    }
    if { $target < 0 } {
      utl::error FLW 732 "domain $domain holds only synchroniser first stages ([llength $members]), so no chain can end it"
    }
    dict lappend groups($target) $domain {*}$members
    dict unset groups($chain) $domain
    utl::info FLW 737 "[llength $members] first stages of $domain moved from chain $chain to chain $target"
  }
}

# Moving first stages unbalances the chains: in variant div of run 010, 28 first stages of pclk went to chain 7,
# which left chains of 1,468 to 1,520 flip-flops. The longest chain then hands one flip-flop at a time to the
# shortest: of a domain that both hold, the one nearest to the shortest chain's part of that domain, never a first
# stage and never the last flop of its domain that is not one
proc scan_chain_size { chain } {
  set size 0
  dict for {domain members} $::scan(groups,$chain) {
    incr size [llength $members]
  }
  return $size
}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set ::scan(groups,$chain) $groups($chain)
}
set rebalanced 0
while { 1 } {
  set sizes {}
  for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    lappend sizes [list $chain [scan_chain_size $chain]]
  }
  set sizes [lsort -integer -index 1 $sizes]
  lassign [lindex $sizes 0] short short_size
  lassign [lindex $sizes end] long long_size
  if { $long_size - $short_size <= 1 } {
    break
  }
  set best ""
  set best_domain ""
  set best_distance inf
  dict for {domain members} $::scan(groups,$long) {
    if { ![dict exists $::scan(groups,$short) $domain] } {
      continue
    }
    set others 0
    foreach inst $members {
      incr others [expr { !$::scan(first,$inst) }]
    }
    if { $others < 2 } {
      continue
    }
    set sx 0.0
    set sy 0.0
    set targets [dict get $::scan(groups,$short) $domain]
    foreach inst $targets {
      lassign $::scan(xy,$inst) x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set sx [expr { $sx / [llength $targets] }]
    set sy [expr { $sy / [llength $targets] }]
    foreach inst $members {
      if { $::scan(first,$inst) } {
        continue
      }
      lassign $::scan(xy,$inst) x y
      set distance [expr { abs($x - $sx) + abs($y - $sy) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $inst
        set best_domain $domain
      }
    }
  }
  if { $best eq "" } {
    utl::warn FLW 739 "chains $long ($long_size) and $short ($short_size) share no domain that can give a flip-flop"
    break
  }
  set members [dict get $::scan(groups,$long) $best_domain]
  set index [lsearch -exact $members $best]
  dict set ::scan(groups,$long) $best_domain [lreplace $members $index $index]
  dict lappend ::scan(groups,$short) $best_domain $best
  incr rebalanced
}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set groups($chain) $::scan(groups,$chain)
}
utl::info FLW 754 "$rebalanced flip-flops moved between chains to balance their lengths"

# order: one segment per domain, nearest neighbour within it; a segment
# must not end on a first stage, since the lockup latch or scan_out that
# follows would load the synchroniser
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set by_domain $groups($chain)
  set point [scan_port_center "scan_in\[$chain\]"]
  set order {}
  while { [dict size $by_domain] > 0 } {
    set best_domain ""
    set best_distance inf
    dict for {domain members} $by_domain {
      foreach inst $members {
        lassign $::scan(xy,$inst) x y
        set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best_domain $domain
        }
      }
    }
    set segment [scan_walk [dict get $by_domain $best_domain] $point]
    dict unset by_domain $best_domain
    if { $::scan(first,[lindex $segment end]) } {
      for {set keep [expr { [llength $segment] - 2 }]} {$::scan(first,[lindex $segment $keep])} {incr keep -1} {}
      set moved [lindex $segment $keep]
      set segment [concat [lreplace $segment $keep $keep] [list $moved]]
    }
    lappend order {*}$segment
    set point $::scan(xy,[lindex $segment end])
  }
  set ::scan(order,$chain) $order
}

# stitch
set enable_net [scan_port_input scan_en]
set latches 0
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set previous ""
  set source_net [scan_port_input "scan_in\[$chain\]"]
  foreach inst $::scan(order,$chain) {
    if { $previous ne "" && $::scan(domain,$previous) ne $::scan(domain,$inst) } {
      # latch open while the launching clock is low: half a cycle of hold
      # margin into the next domain
      set name "scan_lockup_${chain}_$latches"
      set latch [scan_new_inst sg13g2_dllrq_1 $name $::scan(xy,$previous) $previous]
      set tie [scan_new_inst sg13g2_tiehi "${name}_tie" $::scan(xy,$previous) $previous]
      set tie_net [scan_new_net "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [scan_pin_net $previous CLK]
      set source_net [scan_new_net "${name}_q"]
      [$latch findITerm Q] connect $source_net
      incr latches
    }
    foreach pin {SCD SCE} net [list $source_net $enable_net] {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set source_net [scan_output_net $inst Q]
    puts $stream "$chain [string map {\\ {}} [$inst getName]]"
    set previous $inst
  }

  # scan_out: the RTL's tie gives way to a buffer from the last flop
  set port "scan_out\[$chain\]"
  set bterm [$::scan(block) findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 733 "port $port is missing"
  }
  set port_net [$bterm getNet]
  set driver [scan_driver $port_net]
  if { $driver != "NULL" && [$port_net getITermCount] > 1 } {
    # the tie drives other pins too, so the port gets a net of its own
    $bterm disconnect
    set port_net [scan_new_net "scan_port_net_[scan_clean $port]"]
    $bterm connect $port_net
    set driver "NULL"
  }
  if { $driver != "NULL" && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
  } else {
    set buffer [scan_new_inst sg13g2_buf_2 "scan_port_buffer_[scan_clean $port]" [scan_port_center $port]]
    if { $driver != "NULL" } {
      set old [$driver getInst]
      $driver disconnect
      scan_remove_if_unused $old
    }
    [$buffer findITerm X] connect $port_net
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  if { $old_net != "NULL" } {
    $input disconnect
    set old_driver [scan_driver $old_net]
    if { [$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0 && $old_driver != "NULL" } {
      set old [$old_driver getInst]
      $old_driver disconnect
      odb::dbNet_destroy $old_net
      odb::dbInst_destroy $old
    }
  }
  # scan_en gates the port, so that it holds 0 in function even where the
  # last flop has no reset
  set gate [scan_new_inst sg13g2_and2_1 "scan_out_gate_$chain" $::scan(xy,$previous) $previous]
  set gated_net [scan_new_net "scan_out_gated_$chain"]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated_net
  $input connect $gated_net
  utl::info FLW 734 "scan chain $chain: [llength $::scan(order,$chain)] flip-flops"
}
close $stream

# clock gates: the test enable follows scan_en, so that every gated flop shifts
set gates 0
foreach inst [$::scan(block) getInsts] {
  if { ![regexp {^sg13g2_slgcp} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm SCE]
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    $iterm disconnect
    set old_driver [scan_driver $old_net]
    if { [$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0 && $old_driver != "NULL" } {
      set old [$old_driver getInst]
      $old_driver disconnect
      odb::dbNet_destroy $old_net
      odb::dbInst_destroy $old
    }
  }
  $iterm connect $enable_net
  incr gates
}
utl::info FLW 738 "scan stitch: test enable of $gates clock gates on scan_en"

global_connect
utl::info FLW 735 "scan stitch: [llength $flops] flip-flops in $::scan(chains) chains, $latches lockup latches, order in $chain_file"
