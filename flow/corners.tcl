# technology, cells and SRAMs at the slow and fast corners
define_corners slow fast
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach library $env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $env(FAST_LIBS) { read_liberty -corner fast $library }
source flow/parasitics.tcl
