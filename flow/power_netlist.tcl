if {![file isfile $::env(INPUT)]} {
  puts "idle-power: FAIL no database $::env(INPUT)"
  exit 1
}
read_db $::env(INPUT)

# PHYSICAL CELLS
# Fill, decap and tap cells have no Liberty view, so they are left out of the netlist for simulation
# and power.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "power_netlist: $removed fill, decap and tap cells left out"

write_verilog $::env(OUTPUT)
