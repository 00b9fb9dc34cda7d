# Options of the router's own for the metal-only route
# Antennas are cured by bridging on a higher layer, since a diode would be a new cell, and the
# route is not timing-driven, because only a few short nets are routed against held wires.
set ::metal_route_options {-no_timing -bridge_antennas}
