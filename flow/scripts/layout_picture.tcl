# Picture of a final layout, without the supply nets, from its DEF. With PICTURE_CLOCK set, only the
# wires of the clock nets are drawn.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_CLOCK)]} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [regexp {^(clk|tck)} [$net getName]]} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$kept == 0} {
    error "no clock net in $::env(PICTURE_DEF)"
  }
  puts "picture: $kept clock nets"
}
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
