# Chains are stitched in placement order after global placement. SDFH has
# only QN, so every stage inverts, which the chain description records.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# a port that synthesis tied low is freed, and its tie cell removed once unread
proc free_port {term} {
  set net [$term getNet]
  if {$net == "NULL"} {
    return
  }
  $term disconnect
  if {[llength [$net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term == "NULL"} {
    error "scan port $name is missing"
  }
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Hooks are sourced inside a procedure, so what the procedures share is global.
set ::scan_lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set ::scan_lockup_count 0
# lockup latch, transparent while its clock is low, clocked like the stage before it
proc add_lockup {from_net clock location} {
  set block [ord::get_db_block]
  set name "scan_lockup_$::scan_lockup_count"
  incr ::scan_lockup_count
  set latch [odb::dbInst_create $block $::scan_lockup_master $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $from_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# A chain's last stage would drive its output port straight from a flop with other loads,
# so each scan output gets a buffer of its own at the pin.
set ::scan_port_buffer_cell BUFx4f_ASAP7_75t_R
proc drive_port {term net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer_cell] $name]
  set box [$term getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $out
  $term connect $out
}

# flops of one clock branch are kept together, in their placement order, so
# that a lockup is needed only where the chain changes branch
proc group_by_clock {flops} {
  set order {}
  set groups [dict create]
  foreach flop $flops {
    set clock [clock_net $flop]
    if {![dict exists $groups $clock]} {
      lappend order $clock
    }
    dict lappend groups $clock $flop
  }
  set grouped {}
  foreach clock $order {
    set grouped [concat $grouped [dict get $groups $clock]]
  }
  return $grouped
}

# joins a list of flops into one chain and returns the net after the last one
proc link_flops {flops first_net} {
  set net $first_net
  set previous ""
  foreach flop $flops {
    if {$previous != "" && [clock_net $previous] != [clock_net $flop]} {
      set net [add_lockup $net [clock_net $previous] [center $previous]]
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    set previous $flop
  }
  return [list $net $previous]
}

# serpentine over upright stripes, from the pin edge and back to it
proc serpentine {flops stripes from_top} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set width [expr {double($x_max - $x_min) / $stripes}]
  set columns [lrepeat $stripes {}]
  foreach flop $flops x $xs {
    set column [expr {int(($x - $x_min) / $width)}]
    lset columns $column [concat [lindex $columns $column] [list $flop]]
  }
  set order {}
  for {set i 0} {$i < $stripes} {incr i} {
    set column [lsort -command compare_y [lindex $columns $i]]
    if {($i % 2 == 1) != $from_top} {
      set column [lreverse $column]
    }
    set order [concat $order $column]
  }
  return $order
}

proc compare_y {a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}

proc compare_x {a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}

# the flops to stitch: every scan flop whose SI is still open
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL"} {
    lappend flops $inst
  }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "dsu_bank"} {
    lappend banks $inst
  }
}
if {[llength $flops] == 0} {
  error "scan: no scan flops to stitch"
}

# a synchronizer's first stage must not end a chain
proc ends_clean {chain} {
  if {[llength $chain] > 1 && [string match *first* [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  return $chain
}

set die [$block getDieArea]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set chains {}

if {[llength $banks] == 0} {
  # bank: two chains of equal length, west and east halves, each from the pin edge and back
  set scan_in_y [lindex [[[$block findBTerm {scan_in[0]}] getBBox] yMin] 0]
  set from_top [expr {$scan_in_y > $die_mid_y}]
  set by_x [lsort -command compare_x $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set groups [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
  set stripe_pitch [expr {6 * $dbu}]
  for {set c 0} {$c < 2} {incr c} {
    set group [lindex $groups $c]
    set xs [lmap flop $group {lindex [center $flop] 0}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set stripes [expr {max(2, 2 * int(round($span / (2.0 * $stripe_pitch))))}]
    set chain [ends_clean [group_by_clock [serpentine $group $stripes $from_top]]]
    lassign [link_flops $chain [port_net "scan_in\[$c\]"]] tail last
    set out_term [$block findBTerm "scan_out\[$c\]"]
    free_port $out_term
    drive_port $out_term $tail scan_out_buffer_$c
    lappend chains $chain
  }
} else {
  # top: spine flops west to east in 16 runs of equal count, each ahead of one bank chain
  set by_x [lsort -command compare_x $flops]
  set count [llength $by_x]
  set runs {}
  for {set k 0} {$k < 16} {incr k} {
    set first [expr {($k * $count) / 16}]
    set last [expr {(($k + 1) * $count) / 16 - 1}]
    lappend runs [lrange $by_x $first $last]
  }

  # bank chains in west to east order of their banks, so each run joins a bank beside it
  set bank_chains {}
  foreach bank $banks {
    regexp {(\d+)$} [$bank getName] -> b
    lassign [center $bank] x y
    lappend bank_chains [list $x $y $b 0 $bank] [list $x $y $b 1 $bank]
  }
  set bank_chains [lsort -integer -index 0 [lsort -integer -index 1 -decreasing [lsort -integer -index 3 $bank_chains]]]

  foreach run $runs bank_chain $bank_chains {
    lassign $bank_chain x y b c bank
    set k [expr {2 * $b + $c}]
    set run [ends_clean [group_by_clock [lsort -command compare_x [lsort -command compare_y $run]]]]
    set in_net [port_net "scan_in\[$k\]"]
    lassign [link_flops $run $in_net] tail last

    # lockup at the bank crossing
    if {$last != ""} {
      set tail [add_lockup $tail [clock_net $last] [center $last]]
    }
    set bank_in [$bank findITerm "scan_in\[$c\]"]
    set old [$bank_in getNet]
    if {$old != "NULL"} {
      $bank_in disconnect
    }
    $bank_in connect $tail

    set bank_out [$bank findITerm "scan_out\[$c\]"]
    set out_term [$block findBTerm "scan_out\[$k\]"]
    free_port $out_term
    set out_net [$bank_out getNet]
    if {$out_net == "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_$k"]
      $bank_out connect $out_net
    }
    drive_port $out_term $out_net scan_out_buffer_$k
    lappend chains $run
  }
}

# scan_en buffer tree: leaves of 24 loads, branches of 12 leaves, grouped in bands across the die
set ::scan_buffer_cell BUFx4f_ASAP7_75t_R
proc buffer_level {net group_size level} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set bands [expr {max(1, int(sqrt(double([llength $loads]) / $group_size)))}]
  set per_band [expr {([llength $loads] + $bands - 1) / $bands}]
  set loads [lsort -integer -index 1 $loads]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set row [lsort -integer -index 0 [lrange $loads [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
    if {$band % 2 == 1} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
  }

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_cell]
  set buffers 0
  for {set i 0} {$i < [llength $ordered]} {incr i $group_size} {
    set group [lrange $ordered $i [expr {$i + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set n [llength $group]
    set name scan_en_l${level}_$buffers
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
    $buffer setPlacementStatus PLACED
    # a net named like its buffer breaks the netlist, where cells and wires share one namespace
    set branch [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    incr buffers
  }
  return $buffers
}

# buffers that placement put on scan_en are taken out, so the tree is built once
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out != "NULL"} {
        set sinks [concat $sinks [enable_sinks $out]]
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set scan_en_net [port_net scan_en]
foreach flop $flops {
  [$flop findITerm SE] connect $scan_en_net
}
foreach iterm [enable_sinks $scan_en_net] {
  $iterm disconnect
  $iterm connect $scan_en_net
}
set leaves [buffer_level $scan_en_net 24 0]
set branches 0
if {$leaves > 12} {
  set branches [buffer_level $scan_en_net 12 1]
}

# the new latches and buffers join the supply nets by the grid's rules
global_connect

set lengths [lmap chain $chains {llength $chain}]
puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $::scan_lockup_count lockup latches, $leaves + $branches scan_en buffers"
