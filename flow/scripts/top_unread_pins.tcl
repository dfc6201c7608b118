# unread input pins
# No wire reaches a port that no cell reads, and the stream writes a pin shape without metal under it,
# so the port would be a label in the air for the chip's extraction. Each such pin gets a special wire
# of exactly its shape on its own layer.
set block [ord::get_db_block]
set drawn 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 0} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    utl::error FLW 820 "output [$bterm getName] has no driver"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
  }
  $net setSpecial
  $net setDoNotTouch 1
  incr drawn
  utl::info FLW 821 "drew the pin of unread input [$bterm getName]"
}
utl::info FLW 822 "$drawn unread input pins drawn"
