# HOLD_CORRECTION on spare cells
# Each line joins one pin to a net: instance, pin, net, function. A net that the base lacks is
# made. A pin leaves the net that it was on, a spare's tie net or a base net, so every net that a
# line names or leaves is routed again. Cluster 13 lies beside the register unit's write and read
# logic, and cluster 7 between start_seen and its loads at the west edge. The mux in cluster 7
# keeps A1 on its tie, so it gives 0 while the hold is set.
set metal_connections {
  spare_13_168 CLK     clknet_leaf_0__00374_                   "register: clock, a leaf of the register unit's gated core clock"
  spare_13_168 RESET_B net47542                                "register: core reset, a branch of the configuration registers'"
  spare_13_168 Q       u_registers.hold_correction_register    "register: HOLD_CORRECTION"

  spare_13_175 A       _02224_                                 "write: CONTROL write enable, inverted"
  spare_13_175 Y       metal_write_enable_n                    "write: CONTROL write enable, inverted"
  spare_13_173 A       _02224_                                 "write: write term"
  spare_13_173 B       u_registers.hold_data[3]                "write: write term"
  spare_13_173 Y       metal_write_term_n                      "write: write term"
  spare_13_174 A       metal_write_enable_n                    "write: keep term"
  spare_13_174 B       u_registers.hold_correction_register    "write: keep term"
  spare_13_174 Y       metal_keep_term_n                       "write: keep term"
  spare_13_178 A       metal_write_term_n                      "write: next state, the terms never low together"
  spare_13_178 B       metal_keep_term_n                       "write: next state, the terms never low together"
  spare_13_178 X       metal_hold_next                         "write: next state, the terms never low together"

  spare_13_171 A0      metal_hold_next                         "scan: functional data"
  spare_13_171 A1      u_registers.start_dark_register[2]      "scan: chain 7 after start_dark_register[2]"
  spare_13_171 S       net44749                                "scan: scan enable"
  spare_13_171 X       metal_hold_d                            "scan: register data"
  spare_13_168 D       metal_hold_d                            "scan: register data"
  {u_registers.start_dark_register[0]$_DFFE_PN0P_} SCD u_registers.hold_correction_register "scan: chain 7 goes on to start_dark_register[0]"

  spare_13_179 A1      _01721_                                 "read: CONTROL selected"
  spare_13_179 A2      u_registers.hold_correction_register    "read: bit 3 of CONTROL"
  spare_13_179 B1      _01787_                                 "read: bit 3 of the other registers"
  spare_13_179 Y       metal_read_bit3_n                       "read: bit 3, inverted"
  spare_13_180 A       metal_read_bit3_n                       "read: bit 3"
  spare_13_180 Y       metal_read_bit3                         "read: bit 3"
  _30839_      A1      metal_read_bit3                         "read: bit 3 into core_read_data[3]"

  spare_7_87   A0      u_ingest.start_seen                     "hold: captured frame start"
  spare_7_87   S       u_registers.hold_correction_register    "hold: captured frame start, zero while held"
  spare_7_87   X       metal_start_send                        "hold: captured frame start, zero while held"
  _58367_      A1      metal_start_send                        "hold: pending cleared only when sent"
  _31247_      B       metal_start_send                        "hold: correction sent only when not held"
}
