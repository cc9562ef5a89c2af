# drift-size placement: the base netlist with the drift revision's growth padded into its units
set drift_growth 0.08
