# Signal capacitance for the global-route estimate, scaled from the platform's by the ratio of
# extracted to estimated wire capacitance on the nets of the worst clk_core paths of r19. The
# resistance stays the platform's, since on those nets over 20 um the extracted resistance to
# the sinks came within 4% of the estimate.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.175
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.162
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.205
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.204
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.196
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.196
