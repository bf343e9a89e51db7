# Wire model

# Metal1 carries no signal routing here, so the platform's values are kept
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10

# Routing layers and cuts in kohm and pF, fitted to the extracted base revision of f8fa89c
set_layer_rc -layer Metal2 -resistance 4.41E-04 -capacitance 1.71E-04
set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 1.89E-04
set_layer_rc -layer Metal4 -resistance 4.38E-04 -capacitance 1.69E-04
set_layer_rc -layer Metal5 -resistance 4.39E-04 -capacitance 1.90E-04
set_layer_rc -via Via1 -resistance 2.00E-02
set_layer_rc -via Via2 -resistance 2.01E-02
set_layer_rc -via Via3 -resistance 2.01E-02
set_layer_rc -via Via4 -resistance 2.01E-02

# Supply vias
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# Placement estimate per Steiner micron. The signal values are the extracted totals of nets
# longer than 100 um over their Steiner length, so they include the routed detour and the vias.
set_wire_rc -signal -resistance 1.74E-03 -capacitance 2.16E-04
set_wire_rc -clock -resistance 2.85E-03 -capacitance 1.63E-04
