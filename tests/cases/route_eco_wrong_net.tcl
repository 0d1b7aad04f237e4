# release 2.0's entry with the net of another pin of the cell
set route_eco_moves {{_24557_ sg13g2_a22oi_1 net7629 B1 1067.52 1311.66 -4}}
