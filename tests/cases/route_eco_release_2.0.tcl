# Release 2.0's entry. Sign-off's routing check found a Metal2 spacing fault in the wiring of net8809 at
# (1068.787, 1313.463) um, where it reaches pin B1 of _24557_, which the router's own check had passed.
# Four sites of fill lay west of the cell. A new netlist renumbers the cells, so on a later layout the stage must
# stop on this entry.
set route_eco_moves {{_24557_ sg13g2_a22oi_1 net8809 B1 1067.52 1311.66 -4}}
