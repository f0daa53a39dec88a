# Spoiled copy of a database for the SLVT check's failing case: every cell
# with an SLVT twin takes it
read_db $::env(SLVT_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "spoil: $swapped cells made SLVT"
write_db $::env(SLVT_SPOILED_DB)
