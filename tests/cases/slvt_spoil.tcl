# Half the logic cells of a copy of the database turn SLVT
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem] } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { [incr index] % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "slvt_spoil: $swapped cells turned SLVT"
write_db $::env(BAD_ODB)
