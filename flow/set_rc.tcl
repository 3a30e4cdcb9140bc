# =============================================================================
# set_rc.tcl : wire and via RC for parasitic estimates
# =============================================================================
# Fitted to the extraction of run 24's routed block (scripts/rc_layer_fit.py
# on 6_final.def and 6_final.spef; runs/27_route_correlation.rst). Units are
# kohm/um, fF/um and kohm a via. M1 keeps the platform's values, since its
# wires are pin stubs that the fit does not see.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.970E-02 -capacitance 1.761E-01
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 1.640E-01
set_layer_rc -layer M4 -resistance 1.801E-02 -capacitance 2.007E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.836E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 2.137E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.837E-01

set_layer_rc -via V1 -resistance 1.759E-02
set_layer_rc -via V2 -resistance 1.774E-02
set_layer_rc -via V3 -resistance 1.770E-02
set_layer_rc -via V4 -resistance 1.221E-02
set_layer_rc -via V5 -resistance 1.223E-02
set_layer_rc -via V6 -resistance 8.65E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimates: the layer values weighted by the routed length on
# each layer. The clock tree script sets its own layer.
set_wire_rc -signal -resistance 2.12E-02 -capacitance 1.880E-01
set_wire_rc -clock -resistance 1.898E-02 -capacitance 1.836E-01
