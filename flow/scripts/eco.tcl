# Metal-only change on a routed database (floorplan manual, Metal-only changes). The patch takes spare
# cells off their tie nets and wires them in. Only the nets that it touches lose their wiring, the router
# then routes them again around the rest, and no cell is added, moved or resized.
#
# Patch lines:
#   net NAME              a new net
#   connect INST PIN NET  the pin leaves its net, if any, for NET
#   cut INST PIN          the pin leaves its net and stays open
read_db $::env(ECO_START)
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {step} {
  puts [format "eco: %-16s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# cells and their places before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# incremental global routing from the guides of the routed wires
set_routing_layers -clock $::env(ECO_CLOCK_LAYERS) -signal $::env(ECO_SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental
elapsed "start"

# the patch
set touched {}
set used {}
set handle [open $::env(ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
        utl::error FLW 960 "patch line $number: a new net needs a free name: $line"
      }
      set net [odb::dbNet_create $block [lindex $words 1]]
      dict set touched [$net getName] $net
    }
    connect - cut {
      set count [expr {[lindex $words 0] eq "connect" ? 4 : 3}]
      if {[llength $words] != $count} {
        utl::error FLW 961 "patch line $number: wrong number of words: $line"
      }
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 962 "patch line $number: no instance [lindex $words 1]"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} {
        utl::error FLW 963 "patch line $number: [lindex $words 1] has no pin [lindex $words 2]"
      }
      # a used spare and its tie net are released from dont_touch before their pins move
      if {[string match spare_g* [$inst getName]]} {
        dict set used [$inst getName] [[$inst getMaster] getName]
        $inst setDoNotTouch 0
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      if {[lindex $words 0] eq "connect"} {
        set net [$block findNet [lindex $words 3]]
        if {$net eq "NULL"} {
          utl::error FLW 964 "patch line $number: no net [lindex $words 3]"
        }
        $iterm connect $net
        dict set touched [$net getName] $net
      }
    }
    default {
      utl::error FLW 965 "patch line $number: unknown directive: $line"
    }
  }
}
close $handle

# a used spare may keep an input on its tie net, for example a NAND used as an inverter
dict for {name master} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} {
      puts "eco: $name/[[$iterm getMTerm] getName] stays on [$net getName]"
    }
  }
}

# the touched nets lose their wiring and are routed again
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: touched net $name ([llength [$net getITerms]] pins)"
}
dict for {name master} $used {
  puts "eco: spare used $name ($master)"
}
global_route -end_incremental
elapsed "global route"

detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1
elapsed "detailed route"

# Fill goes back where the change left gaps. A metal-only change leaves none, so any new cell fails it.
filler_placement $::env(ECO_FILL_CELLS)
global_connect
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 967 "the change moved, resized, added or removed cells: [lrange $changed 0 9]"
}
elapsed "fill"

write_db $::env(ECO_OUT)/6_1_fill.odb
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched, cells unchanged"
