# zither_ser of the ECO revision: the base top's final DEF read again with the
# ECO partition's abstract in place of the base's, and written as the ECO
# top's database. The ECO keeps the partition's outline, pins and pin order,
# so every placement and wire of the top stays as the base has it.
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(ECO_BANK_LEF)]] {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)
write_db $::env(ECO_TOP_ODB)
