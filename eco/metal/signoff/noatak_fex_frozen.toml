# Release 1.2 is a metal-only ECO on release 1.1's routed top: spare cells
# are rewired and two REVISION bits move to the other tie cell of their pair.
# The rerouted nets use Via1 to Metal5. Metal1's mask is unchanged, since the
# new vias' Metal1 lies inside the cells' pins, but the check counts those
# vias on Metal1, so Metal1 is left out of the kept layers.
[frozen]
start = "build/release-1.1/noatak_fex/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
