# release 2.0's entry moved east, onto the flip-flop beside the cell
set route_eco_moves {{_24557_ sg13g2_a22oi_1 net8809 B1 1067.52 1311.66 4}}
