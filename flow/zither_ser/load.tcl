# libraries and corners for the top's OpenROAD stages

source flow/common/util.tcl
source flow/common/scan.tcl
set build $::env(TOP_BUILD)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [cell_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner slow $::env(BANK_LIB_SLOW)
read_liberty -corner fast $::env(BANK_LIB_FAST)
