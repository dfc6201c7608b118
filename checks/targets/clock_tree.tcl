# Set by the caller: top, sdc, lefs, libraries, netlists, spef and blocks
# (a list of instance and parasitics pairs).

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

foreach clock {clk axi_clk} {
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
puts "CLOCK_DONE"
