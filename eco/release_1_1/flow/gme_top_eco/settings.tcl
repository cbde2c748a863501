# An ECO route may give new wires to at most this many times the nets whose
# pins changed. The trial routes on the released top gave 1.25 for a local
# change and 1.58 with resized cells spread over the die (runs V3 and V4).
set eco_reroute_factor 2
