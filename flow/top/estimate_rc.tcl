# ESTIMATE RC
# The platform's setRC.tcl figures come from a correlation on other designs and miss the top's
# extraction on its long nets. Metal5, which carries much of the long east-west wiring, is
# estimated at 0.086 fF/um against 0.215 extracted at the slow corner, so global-route timing read
# a stage of 0.18 pF as 0.10 pF. The capacitances below are fitted per layer to the slow SPEF of
# the routed top (flow/extract.tcl on the clean checkout at commit ac5354b, 6,247 nets over
# 100 um), and the resistances are the kit's as extraction uses them. Capacitance is in pF/um and
# resistance in kohm/um.
set estimate_layer_rc {
  Metal2    0.440e-3 0.200e-3
  Metal3    0.440e-3 0.215e-3
  Metal4    0.440e-3 0.209e-3
  Metal5    0.440e-3 0.215e-3
  TopMetal1 0.011e-3 0.137e-3
}
set estimate_via_rc {
  Via1 20e-3
  Via2 20e-3
  Via3 20e-3
  Via4 20e-3
  TopVia1 4e-3
}
# Placement sees no layers. Against its Steiner length the same nets extract at 0.226 fF/um,
# short and long alike.
set estimate_wire_rc {0.440e-3 0.226e-3}

# The fast corner's SPEF has 0.88 of the typical capacitance and the slow one 1.12.
proc apply_estimate_rc {{corner ""}} {
  set scale 1.0
  set corner_args {}
  if {$corner ne ""} {
    set corner_args [list -corner $corner]
    if {$corner eq "fast"} { set scale [expr {0.88 / 1.12}] }
  }
  foreach {layer resistance capacitance} $::estimate_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_args
  }
  foreach {via resistance} $::estimate_via_rc {
    set_layer_rc -via $via -resistance $resistance {*}$corner_args
  }
  lassign $::estimate_wire_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_args
  set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_args
}
