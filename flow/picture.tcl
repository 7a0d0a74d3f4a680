# Instance boxes of a database for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then every instance by kind
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $micron"
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$instance getName]]} {
    set kind spare
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match "sg13g2_fill*" $name] || [string match "sg13g2_decap*" $name]} {
    continue
  } else {
    set kind logic
  }
  set box [$instance getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "picture: wrote [llength [$block getInsts]] instance boxes"
