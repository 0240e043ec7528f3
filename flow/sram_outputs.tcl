# SRAM read registers

# Move every register that an SRAM output drives directly to the macro edge
# by its pin. The read is launched on the falling edge, so these registers
# have half a cycle, and a long wire into them needs a chain of buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {$::env(PCC_SRAM_INPUT_OFFSET) * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Take the registers on the pin's net, and those behind a load-enable
    # mux whose other input is the register's own output
    set registers {}
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || [$cell isFixed]} continue
      if {[[$cell getMaster] isSequential]} {
        if {[[$load getMTerm] getName] eq "D"} { lappend registers $cell }
        continue
      }
      if {![string match *__mux2_* [[$cell getMaster] getName]]} continue
      set output [$cell findITerm X]
      if {[$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        set register [$next getInst]
        if {![[$register getMaster] isSequential] || [[$next getMTerm] getName] ne "D" || [$register isFixed]} continue
        set held [$register findITerm Q]
        if {$held eq "NULL" || [$held getNet] eq "NULL"} continue
        foreach input {A0 A1} {
          if {[[$cell findITerm $input] getNet] eq [$held getNet]} { lappend registers $register $cell }
        }
      }
    }
    foreach register $registers {

      # Put the register just off the macro edge nearest the pin
      set edges [lsort -integer -index 0 [list \
        [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $offset}] $pin_y] \
        [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $offset}] $pin_y] \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $offset}]]]]
      lassign [lindex $edges 0] distance x y
      $register setLocation [expr {round($x)}] [expr {round($y)}]
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "sram_outputs: $moved registers moved to the SRAM read pins that drive them"
