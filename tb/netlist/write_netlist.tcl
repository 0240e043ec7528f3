# Netlist from a placed or routed database

read_db $::env(ODB)
set block [ord::get_db_block]

# Rename any instance that shares its name with a net, which Verilog forbids
# in one scope. The database on disk is not changed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    puts "write_netlist: instance $name shares its name with a net, written as ${name}_cell"
  }
}

# Leave out the cells that have no logic function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {__(fill|tap|decap|diode)} $master]} { lappend physical $master }
}
puts "write_netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(OUT)
puts "write_netlist: wrote $::env(OUT)"
