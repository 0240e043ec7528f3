# SRAM input buffers

# Drive every SRAM input from a buffer beside its pin where the driver is far
# away. The SRAM pins are on met4 and their gate area is small, so a long
# route into them breaks the met4 antenna rule even with diodes (route-e:
# ratio 20,844 against 11,842), while a buffer at the pin leaves only a stub.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(PCC_SRAM_INPUT_BUFFER)]
set reach [expr {$::env(PCC_SRAM_INPUT_REACH) * $dbu}]
set halo [expr {$::env(PCC_SRAM_INPUT_OFFSET) * $dbu}]
set count 0
set skipped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Measure the way from the driver to the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getAvgXY] }
    }
    if {$driver eq {}} { incr skipped; continue }
    lassign $driver found driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $reach} continue

    # Place the buffer off the macro edge nearest the pin
    set edges [lsort -integer -index 0 [list \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $halo}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $halo}] $pin_y] \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $halo}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $halo}]]]]
    lassign [lindex $edges 0] distance x y
    # Name the buffer without the pin's bus brackets, since a bracket inside
    # a name reads as a bus index in the netlist
    set pin_name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_${pin_name}_buffer"]
    set buffered [odb::dbNet_create $block "[$inst getName]_${pin_name}_buffered"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $iterm connect $buffered
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "sram_inputs: $count SRAM inputs buffered at their pins, $skipped without a driver"
