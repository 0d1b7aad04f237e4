# release 2.0's entry with another pin of the cell
set route_eco_moves {{_24557_ sg13g2_a22oi_1 net8809 A2 1067.52 1311.66 -4}}
