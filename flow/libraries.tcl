# technology, cells and SRAMs, slow corner
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach library $env(SLOW_LIBS) { read_liberty $library }
