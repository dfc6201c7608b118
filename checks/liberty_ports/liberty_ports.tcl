# Set by the caller: name, top, libraries, netlists, spef, blocks, sdc, ports (a list of name and direction pairs)
# and, for the model, block_instance and insertion (per clock pin the index, min and max of its clock tree path).

foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top

if {$spef ne ""} {
  read_spef $spef
}
foreach {instance parasitics} $blocks {
  read_spef -path $instance $parasitics
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set point 1} {$point <= $last} {incr point} {
    set upper [lindex $index $point]
    if {$slew <= $upper} {
      set lower [lindex $index $point-1]
      set low [lindex $values $point-1]
      set high [lindex $values $point]
      return [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
    }
  }
  return [lindex $values $last]
}

# port budgets from the insertion that the model states
# The budgets count from the mean clock arrival at the block's registers, and the timer leaves the model's
# clock_tree_path arcs out, so the wrapper moves every budget by the clock pin's arrival plus their mean.
# The flat run derates the clock path to its reference register like any other, so the insertion is made late
# for input max and output min delays and early for the other two, by the design's own clock derate.
if {[info exists insertion] && [dict size $insertion]} {
  set written [file join [pwd] ${name}_delays.sdc]
  write_sdc -no_timestamp $written
  set handle [open $written]
  set lines [split [read $handle] "\n"]
  close $handle

  # design-wide clock derate
  set derate {early 1.0 late 1.0}
  set seen {}
  foreach line $lines {
    if {![regexp {^set_timing_derate (.*) ([0-9.]+)$} $line -> options factor] || [string match {*\[*} $options]
        || [regexp -- {-data|-cell_check} $options]} {
      continue
    }
    set side [expr {[string match *-early* $options] ? "early" : "late"}]
    if {[dict exists $seen $side] && [dict get $seen $side] != $factor} {
      error "the design has $side clock derates of [dict get $seen $side] and $factor: the check applies one"
    }
    dict set seen $side $factor
    dict set derate $side $factor
  }

  set shift {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pin [get_full_name $source]
      if {![dict exists $insertion $pin]} {
        continue
      }
      set model_pin [get_pins $block_instance/$pin]
      set index [dict get $insertion $pin index]
      set early [table_value $index [dict get $insertion $pin min] [get_property $model_pin slew_min_rise]]
      set late [table_value $index [dict get $insertion $pin max] [get_property $model_pin slew_max_rise]]
      set tree [expr {($early + $late) / 2}]
      set first [expr {[get_property $model_pin arrival_min_rise] + [dict get $derate early] * $tree}]
      set last [expr {[get_property $model_pin arrival_max_rise] + [dict get $derate late] * $tree}]
      dict set shift [get_name $clock] [dict create early $first late $last]
      puts [format "INSERTION %s pin %.1f %.1f tree %.1f early %.1f late %.1f derate %.3f %.3f shift %.1f %.1f" \
        [get_name $clock] [get_property $model_pin arrival_min_rise] [get_property $model_pin arrival_max_rise] \
        $tree $early $late [dict get $derate early] [dict get $derate late] $first $last]
    }
  }

  set delays {}
  foreach line $lines {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> command value clock rest]
        && ![string match *-reference_pin* $rest]} {
      regexp {(\[get_ports .*\])$} $rest -> target
      dict lappend delays [list $command $target] [list $value $clock $rest]
    }
  }

  # With -add_delay the timer keeps the larger max and the smaller min of a clock, so the shifted delays are set
  # without it, and a port delayed on several clocks is refused because that would drop the others.
  # A delay written without -min or -max is set once for each, since the two move apart.
  dict for {key entries} $delays {
    lassign $key command target
    set clocks [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    if {[llength $clocks] > 1} {
      error "$target has $command on [join $clocks {, }]: the check moves the delays of one clock only"
    }
    foreach entry $entries {
      lassign $entry value clock rest
      if {![dict exists $shift $clock]} {
        continue
      }
      set rest [string map {"-add_delay " ""} $rest]
      set sides [regexp -all -inline -- {-max|-min} $rest]
      if {![llength $sides]} {
        set sides {-max -min}
      }
      foreach side $sides {
        set options [string map {"-max " "" "-min " ""} $rest]
        if {$command eq "set_input_delay"} {
          set moved [expr {$value + [dict get $shift $clock [expr {$side eq "-max" ? "late" : "early"}]]}]
        } else {
          set moved [expr {$value - [dict get $shift $clock [expr {$side eq "-max" ? "early" : "late"}]]}]
        }
        eval [list $command $moved -clock [get_clocks $clock] $side] $options
      }
    }
  }
}

# mean arrival at the registers, where there are any
foreach clock [all_clocks] {
  if {[catch {mean_clock_arrival $clock} mean] == 0} {
    puts [format "MEAN %s %.1f" [get_name $clock] $mean]
  }
}

# input ports end at a register, output ports start at one
foreach {port direction} $ports {
  set line "PORT $port"
  foreach side {max min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    }
    set slack NA
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "NA" || $value < $slack} {
        set slack $value
      }
    }
    append line " $side $slack"
  }
  puts $line
}
puts "PORTS_DONE"
