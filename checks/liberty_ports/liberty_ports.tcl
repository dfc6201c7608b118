# Set by the caller: name, top, libraries, netlists, spef, blocks, sdc, ports (a list of name and direction pairs)
# and, for the model, block_instance, insertion (per clock pin the index, min and max of its clock tree path) and
# model_reference (per port and clock the early and late arrival of the register that the flat run's delays count from);
# groups (all, clock or other) names the path groups that are timed.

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

set written [file join [pwd] ${name}_written.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle

# A delay without a reference pin counts from the clock's edge plus its source latency, one with a reference pin from
# that pin's arrival, which holds the source latency already. The moves below do not allow for that: refuse it.
foreach line $lines {
  if {[regexp {^set_clock_latency .*-source} $line]} {
    error "the constraints set a clock source latency, which the check does not take into account: $line"
  }
}

# The budget reference of the flat run: a port's delays count from a register's clock pin (-reference_pin), early for
# input minimum and output maximum delays and late for the other two, or from the clock's edge where no pin is named.
# Each pin's arrivals and each port's reference are printed for the model's run.
proc delay_lines {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> command value clock rest]} {
      regexp {(\[get_ports .*\])$} $rest -> target
      lappend found [list $command $value $clock $rest $target]
    }
  }
  return $found
}

if {![info exists model_reference]} {
  set pins {}
  set seen {}
  foreach entry [delay_lines $lines] {
    lassign $entry command value clock rest target
    set pin -
    if {[regexp {\-reference_pin (\[get_pins \{[^\}]*\}\])} $rest -> words]} {
      set object [subst $words]
      set pin [get_full_name $object]
      if {![dict exists $pins $pin]} {
        dict set pins $pin [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
        puts [format "REFERENCE %s %.3f %.3f" $pin {*}[dict get $pins $pin]]
      }
    }
    foreach port [subst $target] {
      set key "[get_name $port] $clock"
      if {[dict exists $seen $key] && [dict get $seen $key] ne $pin} {
        error "port [get_name $port] has delays on $clock from [dict get $seen $key] and from $pin"
      }
      dict set seen $key $pin
    }
  }
  dict for {key pin} $seen {
    if {$pin ne "-"} {
      puts "PORTREF $key $pin"
    }
  }
}

# The model's run: the wrapper has no register, so its port delays count from the clock's edge. A port whose flat
# delays count from a register is moved by that register's arrivals, so that both runs launch and capture port data
# at the same times and only the model's arcs differ. The insertion that the model states is printed beside them.
if {[info exists model_reference]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pin [get_full_name $source]
      if {![info exists insertion] || ![dict exists $insertion $pin]} {
        continue
      }
      set model_pin [get_pins $block_instance/$pin]
      set index [dict get $insertion $pin index]
      set early [table_value $index [dict get $insertion $pin min] [get_property $model_pin slew_min_rise]]
      set late [table_value $index [dict get $insertion $pin max] [get_property $model_pin slew_max_rise]]
      puts [format "INSERTION %s pin %.1f %.1f stated %.1f %.1f" [get_name $clock] \
        [get_property $model_pin arrival_min_rise] [get_property $model_pin arrival_max_rise] $early $late]
    }
  }

  # With -add_delay the timer keeps the larger max and the smaller min of a clock, so a moved port's delays are set
  # again without it, and a moved port delayed on several clocks is refused because that would drop the others.
  # A delay written without -min or -max is set once for each, since the two move apart.
  set delays {}
  foreach entry [delay_lines $lines] {
    lassign $entry command value clock rest target
    if {[string match *-reference_pin* $rest]} {
      error "the model's run has a delay with a reference pin: $command $value $rest"
    }
    foreach port [subst $target] {
      if {[dict exists $model_reference [get_name $port] $clock]} {
        dict lappend delays [list $command [get_name $port]] [list $value $clock $rest]
      }
    }
  }
  dict for {key entries} $delays {
    lassign $key command port
    set clocks [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    if {[llength $clocks] > 1} {
      error "$port has $command on [join $clocks {, }]: the check moves the delays of one clock only"
    }
    foreach entry $entries {
      lassign $entry value clock rest
      lassign [dict get $model_reference $port $clock] first last
      regsub {\[get_ports .*\]$} [string map {"-add_delay " ""} $rest] "" rest
      set sides [regexp -all -inline -- {-max|-min} $rest]
      if {![llength $sides]} {
        set sides {-max -min}
      }
      foreach side $sides {
        set options [string map {"-max " "" "-min " ""} $rest]
        if {$command eq "set_input_delay"} {
          set moved [expr {$value + ($side eq "-max" ? $last : $first)}]
        } else {
          set moved [expr {$value - ($side eq "-max" ? $first : $last)}]
        }
        eval [list $command $moved -clock [get_clocks $clock] $side] $options [list [get_ports $port]]
        puts [format "MOVED %s %s %s %.3f" $command $port $side $moved]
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

# The worst path of each port and side in each path group. Clocked groups bear the clock's name; the others ("path delay",
# "asynchronous") hold the bounds that ignore clock latency, which the model's run times without moving any delay.
# groups: all, clock (only the clocks' groups) or other (only the rest).
if {![info exists groups]} {
  set groups all
}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach {port direction} $ports {
  foreach side {max min} {
    foreach group [sta::path_group_names] {
      set clocked [expr {$group in $clock_names}]
      if {$group eq "unconstrained" || ($groups eq "clock" && !$clocked) || ($groups eq "other" && $clocked)} {
        continue
      }
      if {$direction eq "in"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -path_group [list $group]]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -path_group [list $group]]
      }
      foreach path $paths {
        puts [format "PATH %s %s %s %s" $port $side [string map {" " _} $group] [get_property $path slack]]
      }
    }
  }
}
puts "PORTS_DONE"
