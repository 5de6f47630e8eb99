# NPRACH final revision wire parasitics

# Estimate wires with the capacitance that extraction gives at every stage. The layers take the figures
# fitted on the routed nets of a trial layout, and placement estimates their mean over the routed length
# of each layer (23% Metal2, 39% Metal3, 14% Metal4, 24% Metal5). The platform's figures put Metal5 at
# half its extracted value, and a post-route repair timed on them left a buf_1 driving 0.098 pF.
set wire_capacitance {Metal2 1.12E-04 Metal3 1.52E-04 Metal4 1.78E-04 Metal5 1.81E-04}
set wire_capacitance_mean 1.532E-04
set wire_resistance_signal 2.07259E-03
foreach corner $corners {
  set spread $corner_capacitance($corner)
  foreach {layer nominal} $wire_capacitance {
    set_layer_rc -layer $layer -capacitance [expr {$nominal * $spread}] -corner $corner
  }
  set_wire_rc -signal -resistance $wire_resistance_signal -capacitance [expr {$wire_capacitance_mean * $spread}] -corner $corner
}
