# CUTS
# Sign-off sets these cut resistances (ohm) in the database before it
# extracts, ten times the platform's values. Without a corner they go into
# the database, where the extraction reads them. The values below are in
# kohm, pF and um as the Liberty files give them, so the script must come
# after read_liberty, or the cuts are taken a thousand times too small.
foreach {cut ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
}

# LAYERS AND WIRES
# The platform's values per um, with TopMetal1 and TopMetal2 from the
# technology LEF, which the platform leaves at zero. Sign-off times the slow
# corner with the nominal capacitance times 1.12 and the fast one times 0.88,
# and the estimates of each corner follow it.
set layer_rc {
  Metal1    8.54576e-03 1.0e-10
  Metal2    2.53519e-03 1.69121e-04
  Metal3    1.54329e-03 1.82832e-04
  Metal4    6.31424e-04 1.66454e-04
  Metal5    6.84051e-04 8.57431e-05
  TopMetal1 1.28e-05    1.11e-04
  TopMetal2 7.25e-06    9.01e-05
}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

foreach scene [sta::scenes] {
  set corner [$scene name]
  set scale [dict get $capacitance_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}] -corner $corner
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}] -corner $corner
}
