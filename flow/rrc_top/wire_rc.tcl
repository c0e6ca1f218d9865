# wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# layer values of the trial routes
# Fitted, net by net, to sign-off's extraction of release 1.3 (run
# route_correlation_01). The platform's values put the estimate's signal
# capacitance 10% and its resistance 7% above the extraction, the clock nets'
# capacitance 31% above. With these, signals read within 0.5% on both, and
# clock capacitance 18% above, which the balance's leads carry. Resistance
# takes the vias that the estimate leaves out, so the upper layers rise. They
# are set after the wire values above, so placement keeps its estimate.
set_layer_rc -layer M2 -resistance 2.97844e-02 -capacitance 1.52792e-01
set_layer_rc -layer M3 -resistance 2.42383e-02 -capacitance 1.45164e-01
set_layer_rc -layer M4 -resistance 2.60818e-02 -capacitance 1.77353e-01
set_layer_rc -layer M5 -resistance 2.12271e-02 -capacitance 1.58588e-01
set_layer_rc -layer M6 -resistance 1.45433e-02 -capacitance 1.45112e-01
set_layer_rc -layer M7 -resistance 1.67671e-02 -capacitance 1.42898e-01
