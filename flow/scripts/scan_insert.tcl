# The kit's scan flop SDFHx* has only QN, so a chain inverts at every stage.
# No ASAP7 scan flop has an asynchronous reset, and the design has none.
# SE and SI stay open until the chains are stitched after global placement,
# so that placement builds no tree of its own on scan_en.
set block [ord::get_db_block]
set db [ord::get_db]

# the test access port and everything else on tck stay out of the chains
set unscanned {*u_tap[./]*}
set tck_net "NULL"
set tck_term [$block findBTerm tck]
if {$tck_term != "NULL"} {
  set tck_net [$tck_term getNet]
}

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
    continue
  }
  if {[string match $unscanned [$inst getName]] || [[$inst findITerm CLK] getNet] == $tck_net} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    error "scan flop SDF${edge}x${size}_ASAP7_75t_$vt is not loaded"
  }

  # the pin lists differ, so the flop is rebuilt under its own name
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

# flops that remain without a scan twin would break a chain silently
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && ![string match $unscanned [$inst getName]]
      && [[$inst findITerm CLK] getNet] != $tck_net} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

puts "scan: $swapped flops swapped to scan flops, $skipped left unscanned"
