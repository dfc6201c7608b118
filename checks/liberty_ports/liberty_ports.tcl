# Set by the caller: top, libraries, netlists, spef, blocks, sdc, ports (a list of name and direction pairs).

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
