# release 2.0's entry with the marker's place, rounded, instead of the cell's origin
set route_eco_moves {{_24557_ sg13g2_a22oi_1 net8809 B1 1068.8 1313.5 -4}}
