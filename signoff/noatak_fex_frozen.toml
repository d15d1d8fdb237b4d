# Release 1.2 is a metal-only ECO on release 1.1's routed top: spare cells
# are rewired and two REVISION bits move to the other tie cell of their pair.
[frozen]
start = "build/release-1.1/noatak_fex/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
