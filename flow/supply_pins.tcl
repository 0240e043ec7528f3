# Supply pins at the block edge

# Make supply pins where the straps meet the block edge. The chip grid joins
# the block only there, so the straps inside carry the whole current.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {2 * $dbu}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {met4 met5}} continue
      set ends {}
      if {$layer eq "met5"} {
        if {[$wire xMin] == [$die xMin]} { lappend ends [list [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $depth}] [$wire yMax]] }
        if {[$wire xMax] == [$die xMax]} { lappend ends [list [expr {[$wire xMax] - $depth}] [$wire yMin] [$wire xMax] [$wire yMax]] }
      } else {
        if {[$wire yMin] == [$die yMin]} { lappend ends [list [$wire xMin] [$wire yMin] [$wire xMax] [expr {[$wire yMin] + $depth}]] }
        if {[$wire yMax] == [$die yMax]} { lappend ends [list [$wire xMin] [expr {[$wire yMax] - $depth}] [$wire xMax] [$wire yMax]] }
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] {*}$end
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "pdn: $pins edge pins on $net_name"
  if {$pins == 0} { error "pdn: no strap of $net_name reaches the block edge" }
}
