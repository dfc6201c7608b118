# Set by the caller: top, sdc, lefs, libraries, netlists, spef, blocks (a list of instance and parasitics pairs)
# and clocks, and for the test clock's tree test_clock and test_paths.

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top
read_spef $spef
foreach {instance parasitics} $blocks {
  read_spef -path $instance $parasitics
}

# functional clocks, propagated, without the derates of the variation model
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Latencies count from the arrival at the clk port, so that the port's driver model is left out.
set origin [get_property [get_ports clk] arrival_max_rise]

# bank clock pins, at the top
foreach pin [get_pins -quiet u_bank*/clk] {
  if {[get_property [$pin instance] is_hierarchical]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "NA"} {
      puts [format "BANK_PIN %s %.2f" [get_full_name $pin] [expr {$arrival - $origin}]]
    }
  }
}

foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set count 0
  set low ""
  set high ""
  set first ""
  set last ""
  set own_count 0
  set own_low ""
  set own_high ""
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "NA"} {
      continue
    }
    set latency [expr {$arrival - $origin}]
    if {$low eq "" || $latency < $low} {
      set low $latency
      set first [get_full_name $pin]
    }
    if {$high eq "" || $latency > $high} {
      set high $latency
      set last [get_full_name $pin]
    }
    incr count
    if {![string match u_bank* [get_full_name $pin]]} {
      incr own_count
      if {$own_low eq "" || $latency < $own_low} {
        set own_low $latency
      }
      if {$own_high eq "" || $latency > $own_high} {
        set own_high $latency
      }
    }
  }
  if {$count > 0} {
    puts [format "CLOCK %s %d %.2f %.2f %s %s" $clock $count $low $high $first $last]
  }
  if {$own_count > 0} {
    puts [format "OWN %s %d %.2f %.2f" $clock $own_count $own_low $own_high]
  }
}

# test clock tree, registers on either edge
# The port's arrival property leaves out the delay of its driver model, which every arrival behind the port
# includes. So the arrivals are printed from the clock edge, and the port's is read from a path report's clock path.
if {[info exists test_clock] && [llength [get_clocks -quiet $test_clock]]} {
  set port [get_ports $test_clock]
  puts [format "TEST_PORT %s %.3f %.3f" $test_clock [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
  report_checks -from [all_registers -rise_clock $test_clock -edge_triggered] -path_delay max -unconstrained \
    -format json -digits 6 > $test_paths

  set count 0
  set total 0.0
  set low ""
  set high ""
  foreach pin [all_registers -clock $test_clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    # a rising edge at the port reaches a pin behind an inversion as a fall, so the earlier arrival is its delay
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value ne "NA"} {
        lappend arrivals $value
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrival [tcl::mathfunc::min {*}$arrivals]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set first [get_full_name $pin]
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set last [get_full_name $pin]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count > 0} {
    puts [format "TEST_CLOCK %s %d %.3f %.3f %.3f %s %s" $test_clock $count $low $high [expr {$total / $count}] $first $last]
  }
}
puts "CLOCK_DONE"
