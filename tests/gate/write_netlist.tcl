read_db $::env(GATE_ODB)

# fill, decap, tap and antenna cells have no function
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {[string match CORE_SPACER $type] || [string match CORE_ANTENNACELL $type]
        || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(GATE_OUTPUT)
