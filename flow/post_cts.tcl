set block [ord::get_db_block]

# long wires of the top of the trees, from the root buffers to the first branch, get repeaters. The bound is the
# resizer's own length beyond which a repeater saves delay on this kit (1,471 um, RSZ-0065): at 600 um it put 8 to 9
# repeaters on the trees' upper wires that only added delay (runs/016-padding-pass.rst)
repair_clock_nets -max_wire_length 1500

proc rtr_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc rtr_loads { net } {
  return [expr { [$net getITermCount] + [$net getBTermCount] - 1 }]
}

# the register nearest to a net in logic levels, through buffers and gates, preferring one whose name starts with
# the prefix; the read address passes a multiplexer behind the bank's registers, where the word 0 read of a fresh
# grant is merged in
proc rtr_nearest_register { net prefix } {
  set frontier [list $net]
  set seen [dict create]
  for { set level 0 } { $level < 8 && [llength $frontier] } { incr level } {
    set found {}
    set next {}
    foreach net $frontier {
      if { [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      set driver [rtr_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    foreach inst $found {
      if { [string first $prefix [$inst getName]] == 0 } {
        return $inst
      }
    }
    if { [llength $found] } {
      return [lindex $found 0]
    }
    set frontier $next
  }
  return "NULL"
}

# Registers that hang on a tree leaf beside clock gates are brought to the gated registers' mean arrival by a
# buffer or delay cell of their own. The gates drive their registers directly, 0.14 to 0.34 ns after the leaf,
# so the ungated registers would be clocked that much earlier. Trees without gates
# (tx_clk) are left as built.
proc rtr_clock_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found {}
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]
      && ([llength $found] == 0 || [sta::time_sta_ui [$path arrival]] > [lindex $found 1]) } {
      set found [list $clock [sta::time_sta_ui [$path arrival]]]
    }
  }
  $paths finish
  return $found
}

proc rtr_is_register { iterm } {
  set inst [$iterm getInst]
  return [expr { [$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
    && ![string match u_tx_divider/* [$inst getName]] }]
}

# arrivals are searched only once slack is asked for
estimate_parasitics -placement
sta::worst_slack_cmd max
set gated_sum [dict create]
set gated_count [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [rtr_is_register $iterm] } {
      lassign [rtr_clock_arrival $iterm] clock arrival
      if { $clock ne "" } {
        dict incr gated_count $clock
        if { ![dict exists $gated_sum $clock] } {
          dict set gated_sum $clock 0.0
        }
        dict set gated_sum $clock [expr { [dict get $gated_sum $clock] + $arrival }]
      }
    }
  }
}

# delay cells with their delay at the slow corner (ns) into a few registers
# sg13g2_dlygate4sd1_1, listed at 0.27 ns, gave 0.64 ns into three registers at the slow corner and made the latest
# core_clk register of trial t1 in run 014 (3.12 ns). Only buffers serve (trial t3: 2.84 ns, skew 0.32 ns)
set delay_cells {sg13g2_buf_8 0.11 sg13g2_buf_2 0.14}
set leaves {}
foreach net [$block getNets] {
  set driver [rtr_driver $net]
  if { [$net getSigType] ne "CLOCK" || $driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if { [rtr_is_register $iterm] } {
      lappend registers $iterm
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  lassign [rtr_clock_arrival [lindex $registers 0]] clock arrival
  if { [dict exists $gated_count $clock] } {
    lappend leaves [list $net $registers [expr { [dict get $gated_sum $clock] / [dict get $gated_count $clock] - $arrival }]]
  }
}

set delayed 0
foreach leaf_entry $leaves {
  lassign $leaf_entry net registers gap
  set best ""
  set best_error [expr { abs($gap) }]
  foreach {master delay} $delay_cells {
    if { abs($gap - $delay) < $best_error } {
      set best $master
      set best_error [expr { abs($gap - $delay) }]
    }
  }
  if { $best eq "" } {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best] "clock_register_delay_$delayed"]
  set leaf [odb::dbNet_create $block "clock_register_delay_$delayed"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set x [expr { $x + $register_x }]
    set y [expr { $y + $register_y }]
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr { $x / [llength $registers] }] [expr { $y / [llength $registers] }]
  $buffer setPlacementStatus PLACED
  incr delayed
}
utl::info FLW 758 "$delayed leaves' registers delayed to the gated registers' arrival"

# SRAM clock pins: each joins the tree at the leaf of the nearest bank register on its first address bit. It takes a
# place on that leaf net if the net has room under the fanout limit of 8, or else a buffer of its own beside the leaf
# buffer, fed from the same branch or the one above it, so that the macro and its registers see the same insertion delay
set added 0
set direct 0
foreach entry $::rtr_sram_clocks {
  lassign $entry name pin
  set sram [$block findInst $name]
  set address [$sram findITerm [expr { $pin eq "A_CLK" ? "A_ADDR\[0\]" : "B_ADDR\[0\]" }]]
  set prefix [string range $name 0 [expr { [string first ".bank/" $name] + 5 }]]
  set register [rtr_nearest_register [$address getNet] $prefix]
  if { $register == "NULL" } {
    utl::error FLW 742 "$name/$pin: no register drives its address"
  }
  set leaf [[$register findITerm CLK] getNet]
  if { [rtr_loads $leaf] < 8 } {
    [$sram findITerm $pin] connect $leaf
    utl::info FLW 743 "$name/$pin on leaf [$leaf getName]"
    incr direct
    continue
  }
  set leaf_buffer [[rtr_driver $leaf] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  while { [rtr_loads $branch] >= 8 } {
    set upper [rtr_driver $branch]
    if { $upper == "NULL" || [$upper getInst] == "NULL" || [[$upper getInst] findITerm A] == "NULL" } {
      utl::error FLW 746 "$name/$pin: no branch above [$leaf getName] has room for another buffer"
    }
    set branch [[[$upper getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "rtr_sram_clock_buffer_$added"]
  set clock_net [odb::dbNet_create $block "rtr_sram_clock_$added"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $clock_net
  [$sram findITerm $pin] connect $clock_net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 743 "$name/$pin on a new buffer from branch [$branch getName] beside [$leaf_buffer getName]"
  incr added
}
utl::info FLW 747 "SRAM clock pins: $direct on their registers' leaves, $added on buffers of their own"

# the tx_clk divider takes the clock at the root, ahead of the balanced tree, so that the transmit tree starts level
# with the core tree's leaves
set divider [$block findInst [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {u_tx_divider/divided}] 0]]
if { $divider == "NULL" } {
  utl::error FLW 744 "the tx_clk divider register is missing"
}
set root [$block findNet core_clk]
set clock_pin [$divider findITerm CLK]
$clock_pin disconnect
$clock_pin connect $root
utl::info FLW 745 "[$divider getName] clocked from the root"
global_connect
detailed_placement

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
# the flow's slew limit (post_resize.tcl), also written into the tree step's SDC for the later stages
set_max_transition $::env(RTR_FLOW_MAX_SLEW) [current_design]
estimate_parasitics -placement
report_clock_skew
# RTR_SKIP_REPAIR gives a quick pass through the later stages, for trying flow changes
if { ![info exists ::env(RTR_SKIP_REPAIR)] } {
  # Clock gates are not cloned by the repair. In run 010 it cloned 73 of them to split their enable loads, and the
  # clones drove leaf registers with no tree below them (core_clk arrivals up to 10 ns). Holding the gates as
  # dont_touch instead stopped the repair with ODB-0370 once the gates were split, since buffering an enable net
  # that reaches several copies disconnects their GATE pins.
  set ::env(SKIP_GATE_CLONING) 1
  repair_timing_helper
  # strings of rebuffer cells are removed and timing repaired again (flow/unchain_buffers.tcl)
  source $::env(RTR_FLOW_DIR)/unchain_buffers.tcl
  if { [rtr_unchain_buffers 4] } {
    estimate_parasitics -placement
    repair_timing_helper
  }
  source $::env(RTR_FLOW_DIR)/lift_off_macros.tcl
  rtr_lift_off_macros
  detailed_placement
  rtr_release_channels
}
check_placement -verbose
global_connect
