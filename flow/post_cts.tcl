set block [ord::get_db_block]

# Long wires of the top of the trees, from the root buffers to the first branch, get repeaters. The root wires from
# the south edge to the trees' centres run about 1,450 um, just short of the resizer's own break-even length
# (1,471 um, RSZ-0065), yet a repeater on each took 0.09 ns off core_clk and tx_clk. The bound stays above the
# upper tree's wires, of up to about 1,100 um: at 600 um it put 8 to 9 repeaters on them that only added delay
# (runs/016-padding-pass.rst).
repair_clock_nets -max_wire_length 1300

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

# Registers that hang on a tree leaf of a clock with gates get a buffer of their own, sized once the tree is
# complete to bring them to the gated registers' mean arrival. The gates drive their registers directly, 0.14 to
# 0.34 ns after the leaf, so the ungated registers would be clocked that much earlier. Trees without gates (tx_clk)
# are left as built.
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
proc rtr_gated_means {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [rtr_is_register $iterm] } {
        lassign [rtr_clock_arrival $iterm] clock arrival
        if { $clock ne "" } {
          dict lappend sums $clock $arrival
        }
      }
    }
  }
  set means [dict create]
  dict for {clock arrivals} $sums {
    dict set means $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  return $means
}

set gated_means [rtr_gated_means]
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
  if { [llength $registers] && [dict exists $gated_means [lindex [rtr_clock_arrival [lindex $registers 0]] 0]] } {
    lappend leaves [list $net $registers]
  }
}

# a clock buffer of the given master on the input net, driving the given loads on a net of its own (named after the
# cell with _clk, since Verilog gives cells and nets one name space), at the loads' centroid
proc rtr_new_clock_buffer { block master name input loads } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr { $x + $load_x }]
    set y [expr { $y + $load_y }]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set delayed 0
foreach leaf_entry $leaves {
  lassign $leaf_entry net registers
  rtr_new_clock_buffer $block sg13g2_buf_2 "clock_register_delay_$delayed" $net $registers
  incr delayed
}
utl::info FLW 758 "$delayed leaves' registers on buffers of their own"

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

# The tree builder gave the root buffer of each rx_clk tree 16 loads (pass p9 of run 018, and trial t1 of run 019),
# over the kit's fanout limit of 8, which sign-off holds clock nets to as well. A clock buffer with more than 8 loads
# gets twins of its own size on its input net, each taking a part of its loads split along the wider side of their
# box, so that the branches stay level.
proc rtr_split_clock_fanout { block limit } {
  set split 0
  foreach net [$block getNets] {
    set driver [rtr_driver $net]
    if { [$net getSigType] ne "CLOCK" || $driver == "NULL" || [$net getBTermCount] } {
      continue
    }
    set buffer [$driver getInst]
    if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set loads [lsort -integer -index $axis $loads]
    set parts [expr { ([llength $loads] + $limit - 1) / $limit }]
    set size [expr { ([llength $loads] + $parts - 1) / $parts }]
    set input [[$buffer findITerm A] getNet]
    for { set part 1 } { $part < $parts } { incr part } {
      set group [lrange $loads [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
      rtr_new_clock_buffer $block [[$buffer getMaster] getName] "[$buffer getName]_twin$part" $input \
        [lmap load $group { lindex $load 0 }]
    }
    incr split
  }
  return $split
}
proc rtr_check_clock_fanout { block limit } {
  set over {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && [rtr_driver $net] != "NULL" && [rtr_loads $net] > $limit } {
      lappend over "[$net getName] ([rtr_loads $net])"
    }
  }
  if { [llength $over] } {
    utl::error FLW 917 "[llength $over] clock nets drive more than $limit loads: [lrange $over 0 4]"
  }
}
set split [rtr_split_clock_fanout $block 8]
utl::info FLW 918 "$split clock buffers over the fanout limit of 8 split into twins"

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

# Register buffers are sized on the finished tree, after the SRAM clock pins have joined and the cells are legal,
# since a choice made before then did not hold (run 016, trials t14 and t15). Each takes the size that brings its
# registers nearest the gated mean, or is bypassed, or gets a sg13g2_buf_1 ahead of it (about 0.12 ns) where even
# sg13g2_buf_1 is early. Delay cells are left out: sg13g2_dlygate4sd1_1 gave 0.494 ns of slew at an SRAM clock pin.
proc rtr_load_timing { buffer } {
  set found {}
  set slew 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
    if { [rtr_is_register $iterm] } {
      lassign [rtr_clock_arrival $iterm] clock arrival
      if { [llength $found] == 0 || $arrival > [lindex $found 1] } {
        set found [list $clock $arrival]
      }
    }
  }
  return [list {*}$found $slew]
}

proc rtr_size_register_buffers { masters slew_limit stage_delay penalty } {
  set block [ord::get_db_block]
  set means [rtr_gated_means]
  set buffers {}
  foreach inst [$block getInsts] {
    if { [string match clock_register_delay_* [$inst getName]] } {
      lappend buffers $inst
    }
  }
  set timing [dict create]
  foreach master $masters {
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    sta::worst_slack_cmd max
    foreach buffer $buffers {
      dict set timing [$buffer getName] $master [rtr_load_timing $buffer]
    }
  }

  set actions [dict create size 0 bypass 0 stage 0 unstage 0]
  set errors {}
  foreach buffer $buffers {
    set name [$buffer getName]
    set clock [lindex [dict get $timing $name [lindex $masters 0]] 0]
    if { ![dict exists $means $clock] } {
      continue
    }
    set target [dict get $means $clock]
    set leaf [[$buffer findITerm A] getNet]
    set stage [[rtr_driver $leaf] getInst]
    if { ![string match clock_register_stage_* [$stage getName]] } {
      set stage "NULL"
    }
    set input [lindex [rtr_clock_arrival [$buffer findITerm A]] 1]
    if { $stage != "NULL" } {
      set stage_input [lindex [rtr_clock_arrival [$stage findITerm A]] 1]
    }
    set options {}
    foreach master $masters {
      lassign [dict get $timing $name $master] clock arrival slew
      if { $slew > $slew_limit } {
        continue
      }
      lappend options [list $arrival size $master]
      if { $stage == "NULL" } {
        lappend options [list [expr { $arrival + $stage_delay }] stage $master]
      } else {
        lappend options [list [expr { $arrival - $input + $stage_input }] unstage $master]
      }
    }
    set net [[$buffer findITerm X] getNet]
    set upper $leaf
    set upper_input $input
    if { $stage != "NULL" } {
      set upper [[$stage findITerm A] getNet]
      set upper_input $stage_input
    }
    if { [rtr_loads $upper] - 1 + [rtr_loads $net] <= 8 } {
      lappend options [list $upper_input bypass ""]
    }
    # a cell more must save more than the penalty
    set best {}
    foreach option $options {
      set cells [dict get {size 0 stage 1 bypass -1 unstage -1} [lindex $option 1]]
      set score [expr { abs([lindex $option 0] - $target) + $penalty * $cells }]
      if { [llength $best] == 0 || $score < $best_score } {
        set best $option
        set best_score $score
      }
    }
    # the strongest size where every size exceeds the slew limit
    if { [llength $best] == 0 } {
      set best [list $target size [lindex $masters end]]
    }
    lassign $best arrival action master
    dict incr actions $action
    lappend errors [expr { $arrival - $target }]
    switch $action {
      bypass {
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm disconnect
            $iterm connect $upper
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if { $stage != "NULL" } {
          odb::dbInst_destroy $stage
          odb::dbNet_destroy $leaf
        }
        continue
      }
      stage {
        set number [string range $name [string length clock_register_delay_] end]
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "clock_register_stage_$number"]
        set stage_net [odb::dbNet_create $block "clock_register_stage_${number}_clk"]
        $stage_net setSigType CLOCK
        [$stage findITerm A] connect $leaf
        [$stage findITerm X] connect $stage_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $stage_net
        $stage setLocation {*}[$buffer getLocation]
        $stage setPlacementStatus PLACED
      }
      unstage {
        set upper [[$stage findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $leaf
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  detailed_placement
  set errors [lsort -real $errors]
  utl::info FLW 759 [format "register buffers: %s, expected error %.3f to %.3f ns" \
    [join [lmap {action count} $actions { string cat "$count $action" }] ", "] [lindex $errors 0] [lindex $errors end]]
}

# register buffer sizes, the clock slew limit at their loads, the delay of a stage ahead of one and the error that a
# cell more or less is worth (ns)
set register_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The slew limit is the clock slew limit of 0.15 ns at the typical corner carried to the slow corner of this session
# (the kit's tables give 1.54 times the typical slew there) with a margin for the routed wires: 0.2 ns. At 0.3 ns,
# 65 register buffers (sg13g2_buf_1) of pass p9 drove 498 clock pins at up to 0.185 ns at the typical corner (run 018).
rtr_size_register_buffers $register_buffer_masters 0.2 0.12 0.05
rtr_size_register_buffers $register_buffer_masters 0.2 0.12 0.05

# every clock net within the fanout limit, the SRAM clock pins and register buffers included
rtr_check_clock_fanout $block 8

# The tree's buffers, dummy loads and gates are held where they stand now, since the later steps moved them after
# their sizes were chosen. The pin channels' clearing (flow/lift_off_macros.tcl) took leaf buffers that drive bank
# registers to the channel mouths, up to 460 um from their registers, and the legalization after the repair below
# moved 299 of them by up to 235 um inside the crowded channels.
set held 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_(buf|inv|slgcp)} [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
utl::info FLW 755 "$held clock tree cells held in place"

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
  # The split of the clock gates (flow/pre_cts.tcl) comes after the repair at placement and gives each gate's
  # enable and scan enable net the copies' pins too. On pass p12's tree (run 020), 1,890 pins broke even the kit's
  # 2.5 ns slew limit (scan enables of the copies up to 5.68 ns) and 478 the fanout limit, and the worst setup path
  # after the tree's repair ran through an enable net of 21 gate copies at 4.29 ns of slew (-1.414 ns, TNS -156.1).
  # The repair of timing does not mend slew, so the design is repaired first: on the same placement (trial t6) the
  # tree's repair then ended at -0.314 ns (TNS -105.6), global routing's repair found 706 slew and no fanout
  # violations (p12: 1,120 and 478) and inserted 583 buffers (p12: 2,035). Setup after global routing's repair was
  # the same (-0.583 ns against -0.579, TNS -157.8 against -139.6 ns, in the slot table), and so was the fast
  # corner's hold session after it (-0.121 ns against -0.131 left).
  repair_design_helper
  estimate_parasitics -placement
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

# setup-critical nets for the hold session of the fast corner
source $::env(RTR_FLOW_DIR)/setup_critical.tcl
rtr_write_setup_critical $::env(RESULTS_DIR)/4_1_cts.critical

# Verilog gives instances and nets of a module one name space. Pass p6 made nets named after the cells that drive
# them here and in pre_cts.tcl, and its final netlist could not be read (Yosys: "Cannot add cell clock_gate_copy_0
# because a signal with the same name was already created"), nor its parasitics matched. Stop on any such pair.
set clashes {}
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    lappend clashes [$inst getName]
  }
}
if { [llength $clashes] } {
  utl::error FLW 911 "[llength $clashes] cells share their name with a net, e.g. [lrange $clashes 0 4]"
}
