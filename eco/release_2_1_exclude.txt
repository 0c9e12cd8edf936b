# Spares that the plan leaves alone, each with the reason.
spare_c49_flop_0 the router finds no access point to its Q pin while the start's wires are held (trial route, DRT-0073)
